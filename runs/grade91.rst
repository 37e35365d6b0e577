Speed grade 91 at 11.0 ns
=========================

Grade 91 is the function of release 1.1 laid out again with ``clk_core`` at 11.0 ns
(90.9 MHz), beside the base grade at 12.0 ns. It is built from ECO 1's patched copy of the
sources, with the base's outline, pins, macro placement, power grid, stages and settings, and
a synthesis and layout of its own in ``build/grade91/`` (``grade/grade91.mk``, the
specification's Speed grades section). The constraints take the period from ``CORE_PERIOD``.

Path classes before the first layout
------------------------------------

The paths that a shorter core period tightens fall into six classes. Their worst slack at
12.0 ns was read from the timing tables of release 1.1's sign-off run of the base (the run
recorded in ``runs/release_1_1.rst``), sorted by the start and end names that ``make
path_classes`` uses. The same report on the base's routed layout with the flow's own
parasitics and ``CORE_PERIOD=11.0`` shows what that layout would have at 11.0 ns.

================  ==================================================================  ==========  ==========
Class             Worst path at 12.0 ns                                               Sign-off,   Base layout
                                                                                      12.0 ns     at 11.0 ns
================  ==================================================================  ==========  ==========
engine ports      ``pull_data_valid[0]`` to ``u_pull.accept_target[1]``               +1.030 ns   +0.024 ns
core reset        ``u_core_rstsync.sync_stage2`` to ``g_port[2].u_port.req_valid``    +1.802 ns   +0.619 ns
                  (recovery)
arbitration       ``g_port[4].u_port.req_data[62]`` to ``u_arb.mask[2][5]``           +1.344 ns   +0.137 ns
push buffer read  ``g_target[1]`` push buffer ``dout1[3]`` to its skid entry          +3.714 ns   +3.234 ns
rate crossings    ``g_target[1].u_queue.read_ptr[3]`` to ``u_tgt.cmd_op[0]``          +2.940 ns   +1.748 ns
                  (``clk_core`` to ``clk_qtr``)
gate enables      ``push_ready[15]`` to ``u_push.g_output[1].u_burst_gate``           +1.159 ns   +0.112 ns
================  ==================================================================  ==========  ==========

Every class but the push buffer reads loses the whole 1.0 ns. The reads start at the macros'
falling edge, so they lose half of it. The flow's figures on the base layout lie within
0.03 ns of sign-off's on the engine ports and gate enables, and up to 0.2 ns under them on the
reset, arbitration and crossing paths, where sign-off's own extraction gives less wire delay.
No class is below zero at 11.0 ns on the base layout, but the engine ports and gate enables
keep only 0.02 to 0.11 ns, within the spread between the flow and sign-off.

Synthesis and placement
-----------------------

The grade's synthesis runs at 11.0 ns with the margins of the base's script. It gave 24,995
cells (ECO 1's copy at 12.0 ns: 25,760) with 8,695 registers, and an estimated slack of
0.03 ns at 11.0 ns. At global placement the grade fills 46.14% of the core, against the
base's 46.09% and the band's upper end of 46.5% (``make check_floorplan`` in the grade's
folder).

After the detailed placement stage, before the clock tree, the worst setup slack was
-0.699 ns against the gate of -0.55 ns (5% of 11.0 ns)::

    6_place_detail: worst setup slack -0.699 ns, total negative slack -4.0 ns, utilization 46.92 %

The one class beyond the gate is the engine ports, from ``pull_data_valid[7]`` to
``u_pull.pull_data_ready[4]`` and ``[5]``. The accept term ORs the eight valid inputs, whose
pins lie along 2.4 mm of the north edge. The pin of engine 7 is at x 2,714 um and one gate of
the term at x 1,725 um, and the gates are still at minimum size before timing repair. The
arbitration, which the base passed at -0.54 ns at placement, met the gate, since synthesis now
aims at 11.0 ns. Nothing was changed for the engine ports. The repair after the clock tree
sizes the long-wire drivers as it does in the base, and the class was judged again after the
tree and at global route.

================================  ===============  ===============  ===============
Stage, ``func`` slow corner       First layout     Second layout    Base grade
================================  ===============  ===============  ===============
detailed placement (gate)         -0.699 ns        -0.699 ns        -0.544 ns
clock tree, before repair         -1.419 ns        -1.266 ns        -0.923 ns
clock tree, after repair          +0.168 ns        +0.612 ns        +1.174 ns
global route                      +0.303 ns        +0.223 ns        +1.059 ns
after detailed route              +0.265 ns        +0.180 ns        +1.026 ns
================================  ===============  ===============  ===============

Clock tree
----------

The first layout met timing but not the insertion limit. Its latest sink was 3.554 ns after
the ``clk_core`` pin at the slow corner in both modes, 0.054 ns over 3.5 ns::

    check_clocks: clk_core reaches u_pull.pbuf_wr_addr[2]$_DFF_P_/CLK 3.554 ns after its pin, over 3.5 ns

That register sits behind the pull engine's bus gate, which clocks 47 registers from the row
between the macro rows to the north band, 1,040 um apart. The gate has a tap of its own, and
the tree builder's leaf clusters of two to seven sinks stacked five levels below it, with a
branch that ran north before it turned south. Every other tap is padded up to the latest
branch, so that branch set the insertion delay of the whole tree. A trial of the clock tree
stage alone with leaf clusters of up to 32 sinks within 300 um brought the branch's placement
estimate from 3.557 to 3.442 ns, and one with 64 sinks within 500 um to 3.439 ns with less
setup slack after repair (+0.485 against +0.612 ns). The grade takes the first as
``clock_leaf_clusters`` in ``flow/settings.tcl``, and the second layout was run from the
floorplan with it. The base keeps the builder's own clusters.

==========================================  ===============  ===============  ===============
Clock figure, flow's clock report           First layout     Second layout    Base grade
==========================================  ===============  ===============  ===============
latest sink, slow corner, both modes        3.554 ns         3.416 ns         3.380 ns
latest sink, fast corner, both modes        1.355 ns         1.325 ns         1.298 ns
worst pair skew, slow corner                0.491 ns         0.456 ns         0.378 ns
worst pair skew, fast corner                0.216 ns         0.220 ns         0.130 ns
==========================================  ===============  ===============  ===============

Path classes at 11.0 ns
-----------------------

``make grade91_run GRADE91_GOALS=path_classes`` on the second layout, with the flow's
parasitics::

    class           slack  startpoint                          endpoint
    port            0.287  pull_req_ready[3]                   u_pull.skid_count[1]$_DFF_PP0_/D
    reset           3.119  u_core_rstsync.sync_stage2/Q        g_target[2].u_tgt.cmd_valid$_DFF_PP0_/RESET_B
    arbitration     0.383  g_port[2].u_port.req_data[62]/Q     u_arb.credit[3][1]$_DFF_PP0_/D
    push_read       3.231  g_target[3] push buffer dout1[16]   g_target[3].u_tgt.u_read.g_skid[1].entry[16]/D
    crossing        1.240  g_target[2].u_queue.read_ptr[9]/Q   g_target[2].u_tgt.u_write.length[5][1]/DE
    gate_enable     0.567  push_ready[13]                      u_push.g_output[1].u_burst_gate.u_gate/GATE

No class needed a change of its own. Synthesis at the grade's period and the base's repair in
both modes after the tree closed all six, and the reset's fan-out gained from the new
buffering of the reset net (+3.1 ns here, +1.8 ns in the base at 12.0 ns).

Sign-off
--------

A full sign-off of the second layout (``make grade91_signoff`` on the tree of ``d94859b``,
47 minutes) failed two items and passed 28 checks, the bench (twelve runs at 11.0 ns),
mutants, coverage, equivalence, DRC and LVS among them::

    FAIL  electrical   17 of 19 items passed, 691 s
            fail slew/func/ss_100C_1v60: 1 pins over; worst g_target[0].u_tgt.u_push_buffer.u_macro/addr0[5] 0.7757 ns (at most 0.75)
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for cbus_grade91: run once with --record, and commit it
    SIGNOFF FAIL cbus_grade91 (not signed off): 28 passed; failed: electrical, record

The flow's extraction read 0.71 ns on that pin, an inv_8 driving 0.18 pF of wire, and only
that one pin was above 0.65 ns. Since the flow's stages repair only what they see over the
limit, the grade's repair stage now holds slews to 0.675 ns (``repair_max_slew``). On the
third layout it found the pin in both modes at the slow corner, mended it and routed 144
nets again in one round, and handed on setup at +0.174 ns and hold at +0.093 ns. Sign-off's
slack, electrical, clock, power and IR checks then passed on that layout (``signoff run
--only slack,electrical,clocks,power,ir`` at ``81e72f7``). The record check passes only once
a ``--record`` run writes the grade's rows.

Worst path of each mode on the third layout, from sign-off's timing tables:

=====  ======  ==========  =============================================================
Mode   Corner  Slack       Path
=====  ======  ==========  =============================================================
func   slow    +0.360 ns   ``pull_req_ready[7]`` to ``u_pull.skid_count[1]``, setup
func   fast    +0.095 ns   ``g_target[0]`` queue entry 11 to entry 10, scan input, hold
shift  slow    +10.922 ns  ``scan_en`` to the enable of ``u_pull``'s capture gate 7, setup
shift  fast    +0.095 ns   the same queue entries as in ``func``, hold
=====  ======  ==========  =============================================================

On the second layout, the repair planted by ``make grade91_repair_planted`` (a buffer of 49
loads sized down to buf_1) left 65 violations per slow scene before the repair and none after, with the clock
check passing on the repaired copy.

The grade beside the base
-------------------------

==========================  ========================  ========================
Figure                      Base grade, 12.0 ns       Grade 91, 11.0 ns
==========================  ========================  ========================
Setup slack                 +1.029 ns                 +0.360 ns
Hold slack                  +0.086 ns                 +0.095 ns
Utilization, global place   46.09%                    46.14%
Placed cells                37,785                    37,744
Power                       97.6 mW                   101.6 mW
IR drop                     0.061%                    0.063%
Port skew                   0.253 ns                  0.327 ns
Latest sink, slow / fast    3.380 / 1.298 ns          3.417 / 1.325 ns
Worst pair skew, slow/fast  0.378 / 0.130 ns          0.457 / 0.220 ns
==========================  ========================  ========================

The base column is that of release 1.1 with ECO 1 (``runs/eco1.rst``). Power rises with the
clock by 4.0 mW, or 4%. The macros take 2.0 mW of it (62.6 to 64.6 mW, of which the 5 mW
each that sign-off adds does not scale) and the cells the other 2.0 mW (35.0 to 37.0 mW, the
clock tree 11.5 to 11.6 mW). The clock figures are those of the flow's clock check and are
the same in both modes. Not run on the third layout in the work tree: DRC, LVS, antenna,
routing, the bench and the logic checks of sign-off, and the hand-off. The full sign-off and
hand-off from a clean checkout of the release commit cover them.

Hand-off
--------

``make grade91_handoff`` on the second layout (``d94859b``) wrote every view and reported
that they agree, with the grade's abstract equal to the base's in outline and in the shapes
of all 1,494 pins (1,687 port shapes), and its functional SDC files at 11.0, 22.0 and 44.0 ns.
``make grade91_handoff_bad`` refused a copy of the abstract with ``cmd_valid[3]`` moved one
track east, and an SDC at the base's core period::

    pin cmd_valid[3] differs from the reference abstract build/handoff/cbus.lef: shape met2 RECT 1071.5 1781.425 1071.64 1783.425, in the reference met2 RECT 1071.04 1781.425 1071.18 1783.425
    cbus_func_slow_base_period.sdc: clk_core has a period of 12 ns, not 11 ns

The integration notes give the views' figures beside those of release 1.1.

ECO 2
-----

With ECO 2 the grade is laid out anew from ECO 2's copy of the sources with the settings of
this record, and ``make grade91_signoff`` gave SIGNOFF PASS in the work tree at ``9cc0f9e``
(29 passed): setup +0.228 ns, hold +0.096 ns, 101.4 mW, 38,160 placed cells. Its latest clock
sink is 3.332 ns and its worst register pair 0.531 ns at the slow corner. The tighter setup
slack against release 1.1's +0.360 ns comes from ``push_ready``, which now also selects the
other bus's pick (run record of ECO 2). ``make grade91_handoff`` reported that the views agree
and that the abstract repeats the base grade's outline and pins, and ``make
grade91_handoff_bad`` refused its bad inputs. ``make grade91_repair_planted`` mended 30
planted misses. The grid rule gave 19 spare groups with 369 gates.


Ring handshake crossings
~~~~~~~~~~~~~~~~~~~~~~~~

``make ring_bounds`` reported its two crossings of the ring handshake, each data path
against its 4.0 ns bound and each clock arrival difference (launch clock's latest arrival
less the capture clock's earliest) against 3.5 ns:

======= ============ ========== ========== ========== =========== =========
Corner  Crossing     Data path  Launch     Capture    Difference  Apart
======= ============ ========== ========== ========== =========== =========
slow    request      0.870 ns   1.353 ns   2.639 ns   -1.286 ns   10.5 um
slow    acknowledge  0.690 ns   2.917 ns   1.225 ns   +1.692 ns   5.9 um
fast    request      0.271 ns   0.498 ns   1.029 ns   -0.531 ns   10.5 um
fast    acknowledge  0.224 ns   1.138 ns   0.451 ns   +0.686 ns   5.9 um
======= ============ ========== ========== ========== =========== =========

At the slow corner both crossings with their clock differences take 1.966 ns of the
16 ns that the frame delay allows.

