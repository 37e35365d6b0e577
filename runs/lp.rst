Low-power layout at 12.0 ns
===========================

The low-power layout is the function of release 1.1 laid out again at 12.0 ns with a clock
gate at each of the sixteen SRAM port clocks (the specification's Low-power layout section).
It is built by ``lp/lp.mk`` in ``build/lp/`` from ECO 1's copy of the sources with
``lp/lp.patch`` applied, with its own synthesis and the base's stages and settings. Three
layouts were made in the work tree, all from the same patch:

* first (``3211f67``): the outputs of the eight divided ports' gates declared as further
  source pins of ``clk_half`` and ``clk_qtr``. 79.69 mW, sign-off passed 29 checks, and its
  hand-off check failed (below), so it was given up.
* second (work tree at ``aa54679`` with the constraints of the release): every gate output
  left on ``clk_core``. 80.14 mW, and its hand-off check failed on one port by 0.7 ps over
  the tolerance. This is the layout of the release.
* third: the second with the grade's leaf clusters of the tree builder, since the pull
  engine's bus gate was the latest branch by 0.12 ns. 80.42 mW, and not kept.

The figures below are of the first layout unless a table or section names another. The
release run rebuilt the second from a clean checkout, and its figures are under Layout of
the release.

Power by class
--------------

Sign-off's power check runs the workload on the routed netlist at the typical corner and
counts the clock edges that reach each pin. ``scripts/power_classes.py`` splits its
``power/instances.tsv`` by instance name and cell. The base and ECO 1 columns come from the
clean checkout of release 1.2 (``e57ce5e``, ``runs/release_1_2.rst``), and the low-power column
from ``make lp_signoff`` on the layout above. The macro allowance is the 5.0 mW per macro
that the limits add, which the report lists under no instance.

======================================  ==========  ===========  ===============  =======  ========  ============
Class                                   Base cells  ECO 1 cells  Low power cells  Base mW  ECO 1 mW  Low power mW
======================================  ==========  ===========  ===============  =======  ========  ============
SRAM macros, own power                  8           8            8                22.55    22.55     5.31
clock pads                              387         387          181              1.71     1.71      0.87
clock lines and taps                    175         175          176              4.10     4.11      4.58
clock tree leaves                       845         845          809              5.11     5.04      4.64
clock gates                             194         194          210              0.67     0.66      0.73
repair buffers, load_slew               4,324       4,324        3,936            6.26     5.97      5.73
repair buffers, rebuffer                3,419       3,419        3,833            3.63     3.47      3.71
repair buffers, max_cap                 178         178          153              0.28     0.26      0.22
repair buffers, other                   794         794          659              0.32     0.30      0.27
hold buffers                            2,082       2,082        1,989            0.20     0.19      0.31
port buffers                            848         848          897              0.19     0.19      0.18
registers, sdfrtp                       1,080       1,080        1,080            3.68     3.67      3.65
registers, sdfxtp                       6,855       6,855        6,855            3.83     3.66      3.63
registers, sedfxtp                      687         687          687              1.34     1.34      1.33
registers, other                        75          75           75               0.30     0.29      0.29
fill, taps, diodes and spares           364,769     364,769      364,006          0.00     0.00      0.00
logic                                   15,329      15,329       15,579           4.40     4.19      4.24
macro allowance (total less instances)                                            40.00    40.00     40.00
total                                   402,049     402,049      401,133          98.57    97.60     79.69
======================================  ==========  ===========  ===============  =======  ========  ============

The first layout draws 79.69 mW against the goal of 80.0 mW, 17.91 mW below ECO 1. The
macros' own power falls by 17.24 mW. On the workload the pull buffers are never accessed, so
their ports see no edge after the reset, and the push buffers' ports see an edge only for a
word. The sixteen gates cost 0.07 mW among the clock gates. The clock pads fall by 0.84 mW, since
the pad step put 181 pads where the base has 387: in the base the latest tap rose from 3.280
to 3.398 ns in the second padding pass, and every other tap was padded up to it, while here
it stayed at 3.284 ns. The clock lines carry 0.47 mW more and the leaves 0.47 mW less,
because the sixteen macro clock pins moved from leaf trees to gates on the lines' gated taps.

What is left above 1 mW with an idle cause is the 1,080 reset flops (3.65 mW, the 649 of the
core domain about 2.9 mW), which are clocked on every edge while most hold. Gating their
banks was not done (see below).

Macro clock gates
-----------------

``make lp_synth`` gave 24,756 cells with 8,695 registers and 210 clock gates (194 in the
base), and an estimated slack of 0.001 ns at 12.0 ns. Every gate sits beside its macro's
clock pin and drives that pin alone. The tree budget per gate (``make tree_budget_gates``,
the pad step's report at the slow corner with placement parasitics) shows that each gate's
delay came out of its own branch's padding: unpadded, the macro pins arrive at 1.466 to
2.616 ns, against 3.290 ns for the latest branch of the rest of the tree, and the pads in
front of the gates add 0.308 to 1.422 ns. No other branch was padded to a macro branch.

On the routed layout the flow's clock report (``make check_clocks``) gives the latest sink at
3.272 ns in both modes at the slow corner (base 3.380 ns) and the worst register pair at
-0.466 ns, from ``u_pull.pbuf_wr_data[5]`` to target 1's pull buffer ``clk0``: the macro
pins behind their gates arrive about 0.35 ns before the latest flops, since a branch is
padded only in whole pad delays. Sign-off's clock checks pass with port skew 0.345 ns.

Sign-off's timing tables of ECO 1 (release 1.2) and of the low-power layout show what moved
at the macros.

=============================================  ===================  ===================
Paths (sign-off, functional mode)              ECO 1                Low power
=============================================  ===================  ===================
hold at macro inputs, fast corner              +0.150 ns            +0.126 ns
setup at macro inputs, slow corner             +5.212 ns            +6.496 ns
push buffer ``dout1`` to skid entry, slow      +3.714 ns            +3.944 ns
macro gate enables, setup, slow                none                 +4.371 ns
macro gate enables, hold, fast                 none                 +0.301 ns
=============================================  ===================  ===================

The worst hold at a macro input is target 3's push buffer ``addr0[4]`` from
``u_read.written[4]``. The push buffer reads gain 0.23 ns because their launching clock is
early. The worst gate enable is target 1's pull buffer read gate from
``u_write.length_rd_ptr[3]``, timed in one core period.

Repair buffering
----------------

``flow/buffer_chains.tcl`` (``make buffer_chains``) follows every repair buffer back to the
first driver that is not one, and was run on the base's routed layout with its sign-off power
report. It found 4,533 trees with 10,131 buffers and 10.46 mW, of which the buffers' own
internal power is 1.88 mW. The rest is the switching of the wires and pins that they drive,
which stays when a buffer goes.

* ``load_slew`` and ``max_cap``: the placement stage's electrical repair found 2,417 slew and
  1,173 capacitance violations on placement estimates and added 4,892 buffers in 2,968 nets.
  Long trees run from ``u_pull.pbuf_wr_data`` to the four pull buffers (4.5 mm median, 158
  ``load_slew`` and 282 ``rebuffer``, idle on the workload), from ``phase_half`` and
  ``phase_qtr`` (1.9 and 4.2 mm), from the command registers to the coprocessor pins
  (1.3 to 1.9 mm a bit) and from the push bus registers to ``push_data`` (about 0.8 mm
  each). These need repeaters for the 0.75 ns slew limit wherever the floorplan puts the
  macros and the pins: 820 trees with a port or macro at one end and a spread of 600 um or
  more carry 2,581 buffers.
* ``rebuffer``: the tree stage's setup repair started from 70 failing endpoints (-0.923 ns)
  in the base, 107 (-1.624 ns) here, met them by sizing, and went on to size and buffer
  cells on paths that had met. In the low-power layout 3,835 of its buffers drive pins with
  1 ns of setup slack or more, and 3,642 with over 2 ns.

Two recovery layouts were made in separate work trees of ``3376b9e`` and ``67c655f``, with
the flow changed for the low-power layout only, and judged at global route and by sign-off's
power check (``make lp_power``) on the routed result.

=============================================  ===========  ===========  ==========  ========
Layout                                         Setup at     Setup        Cells at    Power
                                               global rte   routed       global rte
=============================================  ===========  ===========  ==========  ========
as signed off (no recovery)                    +0.941 ns    +0.910 ns    37,563      79.69 mW
rebuffers over 2 ns taken out, then the tree   +0.157 ns    +0.079 ns    37,043      79.47 mW
stage's power recovery down to 0.3 ns
rebuffers over 2 ns taken out, nets repaired   +0.621 ns    +0.753 ns    37,080      79.67 mW
=============================================  ===========  ===========  ==========  ========

In both trials the stage took the 3,642 ``rebuffer`` cells with over 2.0 ns of slack out
(``remove_buffers``) and repaired slew and load again (``repair_design``). The first then
ran ``repair_timing -recover_power 100 -setup_margin 0.3``. By class, taking the buffers out
saved 0.84 mW of ``rebuffer`` power and the repair put 0.76 mW back as ``load_slew``, since
the nets' switching stays and long nets need repeaters for slew again. The power recovery
downsized the full adders of the pull engine's free counters (``u_pull.pending`` to
``u_pull.free_ge16[0]``), which left +0.157 ns at global route and +0.079 ns routed, under
the floor of +0.30 ns. Neither change was kept: the first breaks the floor, and the second
saves 0.02 mW, within what a changed placement moves. The signed-off layout keeps the base's
repair, with the slew guard of 0.675 ns in its post-route repair stage, which found no net
over it.

Hand-off of the first layout, and the second and third layouts
-----------------------------------------------------------------

``make lp_handoff`` on the first layout wrote the views and then failed its agreement check.
The timing models were up to 61 ps from the block on the divided ports that the check times
against them (``qdr0_cmd_valid`` setup at the slow corner: 11.6780 ns against the model,
11.6255 ns in the block), against a tolerance of 10 ps, and the hand-off SDC of the fast
corner was 15.9 ps from the flow's constraints on the hash ports, against 3 ps. The divided
clocks then had seven source pins each, and the model writer and the reference register
picks followed them differently from the block. The constraints were changed to leave
``clk_core`` on all sixteen gates (review row R32), which times the divided ports' paths
against the core period, and the layout was made again.

========================================  ============  ============  ============
Figure                                    First         Second        Third
========================================  ============  ============  ============
setup, sign-off, every mode and corner    +0.922 ns     +0.569 ns     not run
hold, sign-off, every mode and corner     +0.104 ns     +0.112 ns     not run
setup, flow, routed                       +0.910 ns     +0.371 ns     +0.250 ns
power, workload, typical corner           79.69 mW      80.14 mW      80.42 mW
clock pads                                181           234           210
latest tap before padding (pad step)      3.290 ns      3.391 ns      3.347 ns
hand-off check                            failed        failed        not run
                                          (61 ps)       (10.7 ps)
========================================  ============  ============  ============

The second layout's own synthesis, timed with the new constraints, placed differently, and
the pull engine's bus gate (``u_pull.u_bus_gate``, registers up to about 1 mm apart) became
the latest branch at 3.391 ns, 0.12 ns after the next. Every other tap was padded up to it:
234 pads for 1.20 mW, against 181 for 0.87 mW in the first layout. Its power rose by 0.45 mW
in all, 0.33 mW of it in pads and the rest spread over repair buffers (load_slew +0.27,
max_cap +0.16, rebuffer -0.25 mW) and logic. The third layout took the grade's leaf clusters
(32 sinks within 300 um) for the same branch, as review row R26 did. That cut the latest tap
to 3.347 ns and the pads to 210, but its repair put 5,612 buffers under ``load_slew`` (9.69
mW against 6.00) and left +0.250 ns routed, so it drew 80.42 mW and was not kept. Between the
three, the repair buffering moved by up to 0.4 mW for changes that do not touch it, which is
as large as any single saving still open.

The second layout's hand-off check agreed on every port but one: ``hash_push_valid`` setup
at the slow corner, where the model gives 26.2898 ns against the block's 26.3005 ns after
the common clock path's credit, 10.7 ps apart against the tolerance of 10 ps. The model is
the more pessimistic one there. The path runs through a repair buffer and two hold buffers
to ``u_read.push_in_valid``. Every other model port agreed within 5.8 ps and every port of
the SDC files within 0.6 ps.

The second layout's figures come from sign-off's slack, electrical, power, IR, clocks, SDC,
constrained and exceptions checks on it (all passed), the flow's reports and the pad step's
report. Its macro branches arrive 1.457 to 2.510 ns unpadded against 3.391 ns for the rest
of the tree, with 0.460 to 1.602 ns of pads in front of the gates (``make
tree_budget_gates``).

Sign-off
--------

On the first layout, ``make lp_signoff`` (work tree at ``3376b9e``) passed 29 checks in
both modes at every corner, with the power goal met at 79.69 mW. It failed only ``record``, since
``runs/signoff.csv`` had no row for ``cbus_lp`` before the release run. Every own check
passed and refused its bad input: the floorplan check placed and routed, the tree budget at
placement and per gate, the clock check in both modes at both corners, the scan shift through
all 16 chains and the four-state reset check on the layout's netlist. ``make lp_equiv``
proved the final netlist equal to the patched RTL, and ``make lp_bench`` passed the twelve
runs, 100% of mutants in the default draw and 100% of lines and branches.
``make lp_bench_bad`` fails all twelve runs when the push buffers' read gates take their
enable one cycle late: in each a pushed word reads 0x0000_0000 on its bus.

===================================  ===============  ===============
Figure                               ECO 1, 12.0 ns   Low power
===================================  ===============  ===============
setup, every mode and corner         +1.029 ns        +0.922 ns
hold, every mode and corner          +0.086 ns        +0.104 ns
power, workload, typical corner      97.60 mW         79.69 mW
IR drop, worst rail                  0.061%           0.052%
latest clock sink, slow corner       3.380 ns         3.272 ns
worst register pair skew             0.378 ns         0.466 ns
port skew                            0.253 ns         0.345 ns
placed cells                         37,785           37,725
utilization at global placement      46.09%           46.12%
cell area                            463,149 um2      460,313 um2
===================================  ===============  ===============

The worst setup path in ``func`` is ``push_ready[10]`` to ``u_csr.err_flags[3]`` (+0.922 ns,
slow corner), and in ``shift`` +10.999 ns. The worst hold is +0.104 ns at the
fast corner in both modes.

Mixed traffic
-------------

The workload reads only, so it shows the pull buffers' saving at its largest. ``make
lp_macro_edges`` counts, in RTL simulation of the random test (40% writes, seeds 1 to 3,
115,398 ns in all), the edges at each macro clock pin, and charges each at the typical
Liberty's energy per edge (rise and fall, 27.62 pJ on the 32x512 and 19.18 pJ on the 32x256,
the same whether the chip select is active or not). It is an estimate of the macros' part
alone.

===============================  =================  ===============
Macros, random test              Release 1.1        Low power
===============================  =================  ===============
edges at the 16 clock pins       110,350            18,960
of which with chip select        18,960             18,960
clock pin power, estimate        22.37 mW           3.77 mW
===============================  =================  ===============

Every port's active edges are the same in both copies, seed by seed. Release 1.1 counts 528
edges before the reset release, 168 of them with an unknown chip select, and both copies
have clock transitions through X before the reset, which are not charged.

Layout of the release
---------------------

The clean checkout of the release commit ``f12d530`` rebuilt the second layout, with the
final DEF's checksum of the work tree's, and signed it off in full (``runs/release_1_3.rst``):
28 checks passed, and the goals failed on power alone::

    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 80.144 (at most 80)
    SIGNOFF FAIL cbus_lp (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on its layout and netlist and refused its bad input.

===================================  ===============  ===============
Figure                               ECO 1, 12.0 ns   Low power
===================================  ===============  ===============
setup, every mode and corner         +1.029 ns        +0.569 ns
hold, every mode and corner          +0.086 ns        +0.112 ns
power, workload, typical corner      97.60 mW         80.14 mW
IR drop, worst rail                  0.061%           0.052%
latest clock sink, slow corner       3.380 ns         3.409 ns
worst register pair skew, slow       0.378 ns         0.582 ns
port skew                            0.254 ns         0.426 ns
placed cells                         37,785           37,463
utilization at global placement      46.09%           46.10%
cell area                            463,149 um2      461,209 um2
===================================  ===============  ===============

The worst setup path in ``func`` runs from ``push_ready[9]`` to
``g_target[3].u_tgt.u_read.idx_valid`` (+0.569 ns, slow corner), and the worst in ``shift``
from ``scan_en`` to a scan enable pin (+11.593 ns). The worst hold is +0.112 ns at the fast
corner in both modes, into a scan input of the pull engine's skid. The worst register pair,
``u_pull.written[1][7]`` to ``u_pull.pbuf_wr_addr[7]``, is 0.018 ns inside the 0.6 ns limit:
the pull engine's bus gate branch is the latest of the tree there as in the third layout.

Sign-off's timing tables show what moved at the macros against ECO 1:

=============================================  ===================  ===================
Paths (sign-off, functional mode)              ECO 1                Low power
=============================================  ===================  ===================
hold at macro inputs, fast corner              +0.150 ns            +0.162 ns
setup at macro inputs, slow corner             +5.212 ns            +5.916 ns
push buffer ``dout1`` to skid entry, slow      +3.714 ns            +3.914 ns
pull buffer ``dout1`` to write data, slow      +15.133 ns           +2.791 ns
macro gate enables, setup, slow                none                 +4.776 ns
macro gate enables, hold, fast                 none                 +0.318 ns
=============================================  ===================  ===================

The pull buffer reads lose 12 ns, since they are timed against the core period with their
gates on ``clk_core``, and keep +2.791 ns. The worst hold at a macro input is target 2's push
buffer ``addr1[1]`` from ``u_read.read_ptr[1]``.

Not done or unchecked
---------------------

* The layout of the release draws 80.14 mW, over the goal of 80.0 mW. Three
  layouts were made: the first met the goal at 79.69 mW and was given up for its hand-off
  models, and the third, with the grade's leaf clusters, drew 80.42 mW.
* The second layout's hand-off check misses one model port by 0.7 ps over its tolerance, on
  the pessimistic side.
* The flow's routed setup slack of the second layout is +0.371 ns and sign-off's +0.569 ns.
  No recovery step spends it.

* The core-domain reset flop banks were not gated, nor was it tried, since the goal was met
  without them. Which banks' branches have a gate's delay to give was not read.
* The flow's recovery floor of +0.30 ns is met with the base's repair (+0.922 ns in sign-off),
  and no recovery step was kept (above).
* The bad copy of the bench delays the read gates of all four push buffers, since the four
  targets share the wrapper.
* The per-gate tree budget reads the pad step's report, at placement parasitics. The routed
  arrivals are in the clock check.
* The spare cell plan is the base's, but its grid rule follows the placement, and gave 20
  groups with 387 gates in the layout of the release (21 with 405 in the first) where the base
  has 18 with 351 (``reports/6_place_detail.spares.txt``).

ECO 2
-----

With ECO 2 the low-power layout is ECO 2's copy of the sources with ``lp/lp.patch``, laid out
anew. Its post-route repair mends only the nets over the 0.675 ns guard, and it pads and2_0
against npc.2 from that stage on (run record of ECO 2). ``make lp_signoff`` gave SIGNOFF PASS
in the work tree at ``9cc0f9e`` (29 passed): setup +0.493 ns, hold +0.102 ns, 78.3 mW against
the goal of 80.0 mW, 36,283 placed cells, and the control mutant of release 1.4 survives
(95%). Its latest clock sink is 3.311 ns and its worst register pair 0.467 ns at the slow
corner. On ECO 2's sources the bank proof and its bad copy, the bench's bad copy, the macro
edges (3.77 mW against 22.37 mW without the port gates), the bank activity and the bank power,
each with its bad input, ran again and passed. ``make lp_handoff`` reported that the views
agree, every model arc within 8.5 ps of the block and the abstract the base grade's in outline
and pins, ``make lp_handoff_bad`` refused its bad inputs, and ``make lp_repair_planted``
mended 70 planted misses. The grid rule gave 18 spare groups with 351 gates.

Ring handshake crossings
~~~~~~~~~~~~~~~~~~~~~~~~

``make ring_bounds`` reported its two crossings of the ring handshake, each data path
against its 4.0 ns bound and each clock arrival difference (launch clock's latest arrival
less the capture clock's earliest) against 3.5 ns:

======= ============ ========== ========== ========== =========== =========
Corner  Crossing     Data path  Launch     Capture    Difference  Apart
======= ============ ========== ========== ========== =========== =========
slow    request      0.848 ns   1.303 ns   2.507 ns   -1.204 ns   16.9 um
slow    acknowledge  0.756 ns   2.771 ns   1.179 ns   +1.592 ns   53.8 um
fast    request      0.264 ns   0.476 ns   0.968 ns   -0.492 ns   16.9 um
fast    acknowledge  0.245 ns   1.070 ns   0.431 ns   +0.639 ns   53.8 um
======= ============ ========== ========== ========== =========== =========

At the slow corner both crossings with their clock differences take 1.992 ns of the
16 ns that the frame delay allows.

