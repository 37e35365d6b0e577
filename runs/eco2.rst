ECO 2: the push arbiter's free bus and the ring handshake's bounds
==================================================================

ECO 2 mends two faults of release 1.1's function, and every layout that carries that function
was laid out again from the patched copy: the base grade, grade 91, the low-power layout and
the compact derivative. ``eco/eco2.patch`` is applied on top of ECO 1's copy of the frozen
sources, and the functional constraints gain the ring handshake's two bounds. A metal change
was not tried. The mend restructures the arbiter's pick logic, which synthesis had flattened
into the surrounding gates, and the new bounds are placement constraints.

Push bus idle cycle
-------------------

A bus that frees while a complete burst waits must start it in the next cycle. In release 1.1
the bus that chooses first claimed its pick whenever it was between bursts, also in a cycle in
which its output register held a word that did not move. It could not load the burst, and the
other bus's search left that target out, so the free bus stayed idle for a cycle. The
bus that chooses first comes from the stall register of the cycle before, so the bus about to
hold its word could be that bus.

The first bus now keeps its pick only if its output register loads in that cycle
(``first_free = ~busy[first_bus] & load[first_bus]``). That first
form brought ``push_ready`` through the pick's priority search into every register of both
buses and into the targets' index FIFOs, and the first layouts missed setup at the clock tree
stage on ``push_ready`` to ``idx_valid``:

=============== ================== ===================================
Layout          Setup after tree   Worst path
=============== ================== ===================================
base grade      -0.133 ns          ``push_ready[2]`` to target 0's ``idx_valid``
grade 91        -0.535 ns          ``push_ready[5]`` to target 2's ``idx_valid``
compact         -0.029 ns          ``push_ready[4]`` to target 0's ``idx_valid``
=============== ================== ===================================

The final RTL forms every result of the picks twice from registers, once for each choice of
the second bus, and selects with ``first_free`` last, in front of each register, pop and
clock gate enable. Yosys's equivalence passes, run by hand on the two RTL forms of the push
arbiter, proved every register and output equal to the first form, leaving only an
internal wire whose bits the two forms number in opposite order. The worst ``push_ready``
path of each synthesized netlist, timed with ideal clocks and no wires:

=================================================== ==================== ==================
Push arbiter                                        Worst ``push_ready`` Endpoint
                                                    slack
=================================================== ==================== ==================
release 1.1                                         +3.08 ns             ``u_csr.err_flags[2]``
first form                                          +1.19 ns             index FIFO read pointer
pops formed twice and selected last                 +1.05 ns             round-robin pointer
every result formed twice and selected last (final) +1.83 ns             ``u_push.remaining[1][2]``
=================================================== ==================== ==================

With the final form the base grade's tree stage ended at +0.625 ns.

The stream test now runs a free-bus case: both shapes of the fault, each bus in turn holding
its last word for 1 to 4 cycles, 16 cases in about 2,500 core cycles. It checks at the ports
that the waiting burst starts in the cycle after the moving bus's last word moved. On ECO 2's
copy with release 1.1's push arbiter put back (``make eco2_bench_before``), 12 of the 16 cases
fail, each one cycle late: shape 1 with bus 0 holding and shape 2 with either bus
holding::

    FAIL  bench        15 of 16 items passed, 88 s
            fail run/test=stream: BENCH FAIL, after: ERROR 30391000 cycle 2532: free bus, shape 1
            (long bursts end together), bus 0 held its last word for 1 cycle: e2 t2 read len 1
            addr 00000720 xfer 10 ctx 3 arg 436 started on bus 1 2 cycles after its last word moved

Ring handshake bounds
---------------------

The functional constraints held every path between ``clk_ring`` and ``clk_core`` to one core
period, 12.0 ns (11.0 ns in grade 91), so nothing held the request and acknowledge crossings
to the 4.0 ns that the frame delay needs. ``constraints/cbus_func.sdc`` now bounds the ring
node's request register to the responder's request synchronizer, and the responder's
acknowledge register to the ring node's acknowledge synchronizer, to 4.0 ns of data path
each, with the library setup time counted. ``make ring_bounds`` reads each final layout at
each corner and fails where a data path exceeds 4.0 ns, a clock difference exceeds 3.5 ns or
the sum of both crossings with their clock differences reaches 16 ns. The clock difference is
the launch clock's latest arrival less the capture clock's earliest. Figures at the slow
corner (the fast corner's are smaller):

============ ======== ========== ======== ======== ========== ======== ========
Layout       dq (ns)  difference apart    da (ns)  difference apart    sum (ns)
============ ======== ========== ======== ======== ========== ======== ========
base grade   1.117    -1.189     15.1 um  0.729    +1.623     23.8 um  2.280
grade 91     0.870    -1.286     10.5 um  0.690    +1.692     5.9 um   1.966
low power    0.848    -1.204     16.9 um  0.756    +1.592     53.8 um  1.992
compact      0.846    -1.405     19.7 um  0.902    +1.815     26.1 um  2.157
============ ======== ========== ======== ======== ========== ======== ========

Apart is the distance between a crossing's two registers. In every layout placement kept the
four registers together beside the CSR, and the worst data path takes 1.117 ns of its 4.0 ns.
The ring node's registers are clocked 1.30 to 1.54 ns after the ``clk_ring`` pin and the
responder's 2.51 to 2.72 ns after the ``clk_core`` pin, so the request crossing gains that
difference and the acknowledge crossing loses it.

Flow changes
------------

The clock tree stage of grade 91 and of the compact derivative then stopped on slews over the
0.75 ns limit (14 and 6 pins, up to 1.14 ns), left by the setup repair after the electrical
repair had run. The stage now runs the electrical repair again between setup and hold repair
(``flow/cts.tcl``).

The low-power layout's post-route repair, with the 20% slew margin of the route stages,
buffered 124 nets where 3 were over its 0.675 ns guard, routed 250 nets again and ended with
slews of up to 3.25 ns on its new buffers. Like the compact derivative's, it now mends only
the nets over the guard (``repair_slew_margin`` in ``flow/settings.tcl``).

The low-power layout's first sign-off then failed DRC alone (28 of 29 checks), on one npc.2
marker where an and2_0 abutted an o21ai_1::

    FAIL  drc          3 of 4 items passed, 1210 s
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less
            than : 0.27um' at (1435.12, 1739.20) in cbus

Padded from the global route on, as in the compact derivative, and2_0 kept that stage's
repair from converging: 26, 43, 11, 4, 3, 1, 2 and 1 misses were left after its rounds, the
last on a port at 0.86 ns. The layout now pads and2_0 only from the post-route repair on
(``final_padded_cells``). That stage first legalizes with the padding, which moved the cells
of 63 nets, routes those nets again and extracts, and then ran one repair round of 37 nets.
A sign-off run of DRC alone on that layout passed (3 of 3). The base grade, grade 91 and the
compact derivative, laid out again with the final settings, wrote the DEFs of their
sign-offs.

Sign-off
--------

Each layout was signed off with ``make signoff``'s target of its own and
``SIGNOFF_ARGS=--record``, which rewrote the rows of the four configurations in
``runs/signoff.csv`` and left those of the frozen base and ECO 1 as they were. The insertion
delay and register pair skew come from the flow's clock report, held to the limits by
``make check_clocks`` in each layout's own checks, which all passed with their bad inputs.

========================== =============== =============== =============== ===============
Figure                     Base grade      Grade 91        Low power       Compact
========================== =============== =============== =============== ===============
Verdict                    PASS            PASS            PASS            PASS
Period of clk_core         12.0 ns         11.0 ns         12.0 ns         12.0 ns
Setup slack                +0.640 ns       +0.228 ns       +0.493 ns       +0.500 ns
Hold slack                 +0.075 ns       +0.096 ns       +0.102 ns       +0.111 ns
Placed cells               38,369          38,160          36,283          35,816
Power                      97.2 mW         101.4 mW        78.3 mW         97.5 mW
IR drop                    0.061%          0.063%          0.052%          0.061%
Port skew                  0.458 ns        0.422 ns        0.361 ns        0.449 ns
DRC, LVS                   0, clean        0, clean        0, clean        0, clean
Latest clock sink, slow    3.442 ns        3.332 ns        3.311 ns        3.491 ns
Worst pair skew            0.500 ns        0.531 ns        0.467 ns        0.507 ns
Mutants, control mutants   100%, 100%      100%, 100%      100%, 95%       100%, 100%
========================== =============== =============== =============== ===============

The base grade's configuration also runs the frozen check on the ports of the frozen design.
Lines of the four reports::

    PASS  frozen       1 of 1 items passed, 24 s
    PASS  slack        42 of 42 items passed, 217 s
    PASS  drc          3 of 3 items passed, 1391 s
    SIGNOFF PASS cbus_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cbus_grade91: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbus_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbus_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The low-power layout draws 78.3 mW on the workload against its goal of 80.0 mW (77.28 mW in
release 1.4), and its surviving control mutant is the one of release 1.4. The base grade's
setup slack fell from release 1.1's +1.029 ns to +0.640 ns and grade 91's from +0.360 ns to
+0.228 ns, on ``push_ready`` paths.

Hand-off and planted faults
---------------------------

Each layout's hand-off views were written and checked in the work tree at ``9cc0f9e`` or
later, with layout inputs unchanged:

===========  ===================================  =============================================
Layout       Model against the block              Abstract
===========  ===================================  =============================================
base grade   within 6.2 ps (``eco2_handoff``)     the reference of the other three
grade 91     within 7.7 ps                        outline and 1,494 pins with 1,687 port shapes
                                                  as the base grade's
low power    within 8.5 ps                        outline and 1,494 pins with 1,687 port shapes
                                                  as the base grade's
compact      within 8.3 ps (timed in OpenROAD)    1,494 pins, 1,492 on three edges in the base
                                                  grade's order
===========  ===================================  =============================================

Every bad input was refused: ``make eco2_handoff_bad`` (the base set of bad copies),
``make grade91_handoff_bad``, ``make lp_handoff_bad`` and ``make compact_handoff_bad``. The
planted-fault repairs mended their planted misses, and the clock check passed after each:
base grade 35 misses (``make eco2_repair_planted``), grade 91 30, low power 70 and compact 59
misses, each to none.

What failed or went unchecked
-----------------------------

* The first sign-off of the base grade failed the frozen check alone, for want of the frozen
  design's synthesis, which ``make eco2_signoff`` did not build. It now does, and the whole
  sign-off ran again and passed.
* The low-power layout needed three more runs (above): its post-route repair's margin, one
  npc.2 marker in its first sign-off, and a padding from the global route on that did not
  converge.
* Hand-run ring checks, made from the top-level make with only the layout's folders set, took
  the frozen RTL as their sources and rebuilt grade 91's, the low-power layout's and the
  compact derivative's databases from it, and wrote the frozen RTL's synthesis over ECO 2's
  while the base grade's first sign-off ran. Every sign-off that this record reports
  rebuilt its layout from ECO 2's copy first, and grade 91's and the compact derivative's came
  out as the DEFs of their first correct runs. Only the sign-offs' own checks give the figures
  here.
* Inner makes of grade 91's hand-off passed the grade's 11.0 ns period to the base grade's
  stages when they built its abstract. Only the top-level make builds it now, and the hand-off
  checks of grade 91, the low-power layout and the compact derivative ran again after the fix.
* The hand-off and planted-fault targets ran once at 4 threads. They rebuilt the base grade's
  and grade 91's stages, which wrote the same DEFs, since their GDS steps kept their outputs.
  Every figure here comes from runs at 8 threads.
* Not run on ECO 2's layouts: the clean-checkout release run, ``make lp_equiv`` (the
  low-power netlist against its RTL with the equivalence checker; sign-off's equiv and rtl
  checks passed), ``make path_classes`` of grade 91, and the standalone timer on the compact
  derivative's hand-off.
* The base grade's latest clock sink is 0.058 ns inside the 3.5 ns limit and the compact
  derivative's 0.009 ns, at the slow corner. The compact derivative's route stage leaves 977
  edges short of tracks against the 435 of release 1.1's function.
