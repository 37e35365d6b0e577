Compact derivative
==================

The compact derivative lays out the function of release 1.1 (ECO 1's patched sources and
their synthesis, ``build/eco1/syn/cbus.v``) at 12.0 ns in the slot of the next chip
floorplan, a 1.6:1 die of at most 4,071,000 um2, 80% of the base's (the specification's
Compact outline section). ``compact/compact.mk`` builds it in ``build/compact/`` with the
base's stages, and its settings in ``flow/settings.tcl`` are keyed by the layout name
``compact``. Every layout below was made from the commit that it names, with ``make
compact_channels`` for the judgement at global route and ``make compact_layout`` for the
routed layouts, at eight threads.

Floor plan against global route
-------------------------------

The plan gave the channels beside the macro rows 206.1 um of width, against the base's
507.4 um, and counted about 485 signals beside row A and 450 beside row B. The base's global
route carries 427 and 495 nets across the middle lines of its rows. Each arrangement was
judged at its first global route, before any repair, with ``scripts/channel_budget.py``,
which counts the nets whose guides cross each channel's middle line and sums the router's
vertical overflow per channel. The route stage's own figures follow where it ran.

==========  =========  ====================================  ==============  ==============  ==================================
Layout      Commit     Change                                Edges short,    Overflow in     Route stage
                                                             first route     channels, A/B
==========  =========  ====================================  ==============  ==============  ==================================
first       a76858f    the plan: margins 52.0 and 51.1 um,   1,096           67 / 955        949 edges short, 10 slew misses,
                       pair gaps 13.8 um, middle 75.4 um                                     stopped
second      5d32b0e    east margin to the middle column      1,002           162 / 440       not run
                       (30.4 and 89.2 um)
third       663f118    push tops level with the pulls,       1,108           131 / 172       1,053 edges short, 1 slew miss,
                       middle 96.1 um, met2 at 95% in the                                    stopped
                       channels
fourth      25109be    columns per row: row B's middle       713             113 / 190       666 edges short, 30 slew misses,
                       109.9 um, row A's gaps 20.7 um                                        stopped
fifth       bbe5bd9    pair gaps 20.7 to 27.6 um             642             1 / 109         516 edges short, routed clean,
                                                                                             3 DRC markers and 2 slews
sixth       585092a    west gaps 27.6 um, channels at        589             0 / 0           646 edges short, 2 slew misses,
                       every track                                                           stopped
seventh     f897d18    bands start 20.7 um from the rows     579             0 / 0           843 edges short, routed clean,
                                                                                             2 nets over the repair guard
eighth      1d888fa    a third of each gap's tracks held     0               (held back)     61 edges short, repair swung
                       back                                                                  -1.15 to +0.37 ns, stopped
ninth       f3d07fc    row B's gaps 34.5 and 27.6 um,        220             0 / 0           222 edges short, routed clean,
                       no tracks held back                                                   no repair needed
tenth       8a9d8c0    the ninth with clkdlybuf4s50_1 kept   435             0 / 0           435 edges short, routed clean,
                       out of the repairs                                                    no repair needed
==========  =========  ====================================  ==============  ==============  ==================================

Before the first layout, one global route of the base's clock tree database at four threads
was run by hand for each way of setting the channels apart, to read how the router combines a
region's adjustment with the layer's (review row R47). It derated met2 by 39.26% with the
layer at 35%, by 14.24% with the layer at 10%, and by 41.84% with the layer at 10% and a 28%
region over the whole die, so a region's adjustment multiplies the layer's.

An edge short of tracks is a routing cell edge whose wires outnumber its tracks. The
router's overflow in the congestion report is counted against the capacity after the
adjustments, so it is larger. The overflow columns sum that report's vertical overflow
over the routing cells inside each row's channels (outside the macro rows' ends).

The first arrangement overflowed where the plan said it might. Beside row B the middle column
carried 208 nets over 241 tracks with 560 tracks of vertical overflow, and the west margin 133
over 165, while the east margin carried 22 over 162. The row A signals start and end at the
logic in the middle of the north band, so the router takes them down the middle column and
the pair gaps and seldom round a 683 um pull buffer to the east margin. The second gave the
middle column most of the east margin. Its overflow beside row B fell to 440, and the rest
sat in the middle column, whose met4 carried 94 nets over 91 tracks, and horizontally in the
14 um notch over each shorter push buffer, where the column's wires turn. The third put the
push buffers' tops level with the pulls' and gave met2 95% of its tracks in the channels.
Beside row B its overflow fell to 172, but row A's pair gaps overflowed beside their side
pins while row A's middle column was 41% used, and row B's east margin carried 14 nets over
94 tracks. The fourth therefore gave each row its own columns, row B's middle column taking
most of row B's east margin and row A's gaps taking part of row A's middle column. Its first
route left 713 edges short, most in the pair gaps, which the fifth widened.

The fifth arrangement routed with no violation, and its first sign-off (``bbe5bd9``) passed
27 checks with +0.194 ns of setup and +0.097 ns of hold. It failed on three npc.2 spacing
errors, where an and2_0 abutted a clkbuf_1 hold buffer, and on two slews of 0.760 and
0.757 ns at repair buffer inputs against 0.75 ns. ``0138242`` pads and2_0 in the
legalizations after the clock tree and holds post-route repair to 0.675 ns, as grade 91 and
the low-power layout do. The repair stage then diverged (10, 25, 16 and 20 slew misses, setup
down to 0.000 ns). The nets over the guard were 2-pin nets from a repair buffer at one end of
a west pair gap to one at the other, 440 um apart, which detailed routing had taken round on
detours of 1,582 to 1,778 um where global route had left those gaps at 90 to 93% of their
tracks. Each round's new buffers were routed round again.

The sixth arrangement widened the west gaps and gave global routing every track of the
channels, which hold no cells. No channel overflowed inside the rows any more, but the
channels' wires overflowed where they entered the bands, whose adjustment took 35% of met2
off at the macro rows' ends, and the route stage stopped on two slews. The seventh started
the bands' adjustment 20.7 um from the rows. It routed clean, and post-route repair, which
with the route stages' 20% margin took 177 nets and routed 375 again, ended with six nets
over its guard. ``713b486`` has the derivative's repair mend only the nets over the guard.
Two were left (0.73 and 0.72 ns), both 2-pin nets across row B's 20.7 um east gap on detours
of 1,640 and 1,714 um for 470 um, where global route had put 76 nets over 67 tracks and 93
over 88 in row B's west gap, while row B's middle column carried 202 over 329. Holding back
a third of the gaps' tracks in global routing (the eighth) removed every edge short of tracks
at the first route, but the route stage's repair rounds then swung between -1.15 and +0.37 ns
of setup with 25 to 93 slew misses, and it was dropped. The ninth widened row B's gaps to
34.5 and 27.6 um from its middle column. Its placed timing at the slow corner was -0.384 ns
after detailed placement, within the placement gate of -0.60 ns (5% of 12.0 ns), its route
stage passed with +1.157 ns of setup, the detailed router left no violation, and post-route
repair found nothing over its guard. The placed timing of the others lay between -0.229 and
-0.590 ns, within the gate as well.

The ninth arrangement gave SIGNOFF PASS (29 checks, +1.423 ns setup, +0.100 ns hold,
95.98 mW), but its hand-off check failed on one model arc: ``qdr0_cmd_valid`` setup at the
slow corner was 11.1 ps more pessimistic in the model than in the block, over the check's
10 ps. The path runs from the port register through a clkdlybuf4s50_1 hold buffer (0.88 ns)
into the port buffer, a chain of weak stages like the one of review row R42. The model's
table of that arc has four loads (1.8, 18.3, 201.8 and 669.9 fF) and four clock slews (0,
0.224, 0.630 and 0.745 ns), and the check's 15 fF falls between the first two loads. Timing
the block at each load by hand, without derates, gave slacks of 12.4104, 12.3538 and
12.3352 ns at 1.8, 15 and 18.3 fF, so linear interpolation over the loads alone is 3.6 ps
pessimistic; the rest was not traced. The tenth keeps clkdlybuf4s50_1 out of the repairs,
tried first in a separate work tree, where every model arc agreed within 6.4 ps. Its placement
is the ninth's, its route stage passed with +0.766 ns of setup, and it is the layout of the
derivative.

Sign-off
--------

The recorded run on the layout of ``8a9d8c0`` took 29 minutes::

    PASS  electrical   19 of 19 items passed, 477 s
    PASS  slack        42 of 42 items passed, 482 s
    PASS  lvs          11 of 11 items passed, 1169 s
    PASS  drc          3 of 3 items passed, 1755 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS cbus_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

It rewrote the derivative's rows of ``runs/signoff.csv``, which the recorded run of the ninth
arrangement (``f3d07fc``, also SIGNOFF PASS with 29 checks) had written first. The other
configurations' rows are unchanged. The own checks passed on the same layout (``make
compact_checks``): the floorplan check placed (57.38%) and routed, with
``tests/cases/floorplan_compact_bad.def`` refused for a die over the slot, a gap open to cells,
a turned push buffer and a pin on the wrong edge, the tree budget, the clock check in both
modes at both corners, the scan shift check through every chain and the four-state reset
check, each with its bad input. ``make compact_repair_planted`` found 28 slew misses in
``shift`` at the slow corner on a planted weak driver and left none, with the clock check
passing. ``make compact_handoff`` passed, every model arc within 6.4 ps of the block and the
SDC files equal to the flow's constraints, and ``make compact_handoff_bad`` refused both bad
abstracts. The base, grade 91 and the low-power layout were rebuilt with the final settings
(``39ab465``) and wrote the DEFs of release 1.4 again (checksums ``fc2a6289``, ``e48ba17d`` and
``61a48172``), and ECO 1's layout, rebuilt with the settings of ``f3d07fc``, is unchanged
(``fb23be1a``).

Channels of the layout
----------------------

The plan's budget against the first global route of the tenth arrangement (``make
compact_channels`` at ``8a9d8c0``), counted across the middle line of each row. Offered
tracks are the met2 and met4 tracks inside the channel, less the met4 tracks under a strap.
The plan's figures are those of its first arrangement, whose channels had other widths.

================  ======  =========  =========  =========  ======  =========  =========  =========
Channel           Row A   Offered    Planned    Used       Row B   Offered    Planned    Used
================  ======  =========  =========  =========  ======  =========  =========  =========
west margin       52.0    165        about 130  109        38.2    119        about 50   97
west pair gap     27.6    90         15         69         34.5    110        15         103
middle column     68.5    219        about 200  94         89.2    285        about 330  180
east pair gap     27.6    87         15         74         27.6    89         15         81
east margin       30.4    97         about 125  34         16.6    52         about 40   4
**All**           206.1   658        about 485  380        206.1   655        about 450  465
================  ======  =========  =========  =========  ======  =========  =========  =========

Widths are in um. The plan put the row B coprocessor ports in the outer margins and the
row A signals in the middle column, and expected the pair gaps to carry their side pins
alone. The router instead takes through wires down the pair gaps, the shortest way between
the bands beside a target's two macros, so the gaps carry 69 to 103 nets where the plan
counted 15, and the margins and the middle column carry less than planned. Beside row B the
east margin carries 4 nets. The totals came out within 22% of the plan, and no channel's
wires outnumber its tracks at the middle lines. Beside row A the total is 58% of the
offered tracks and beside row B 71%, against 26% and 31% in the base.


Figures beside the base
-----------------------

Sign-off's figures come from the recorded run on the layout of ``8a9d8c0``. The base's and
ECO 1's come from the clean checkout of release 1.4 (its release run record). Insertion delay
and register-pair skew come from the flow's clock report (``make compact_checks``), as for
the base.

===============================  ==================  ==================  ==================
Figure                           Base                ECO 1               Compact
===============================  ==================  ==================  ==================
Die                              2,853.48 x          2,853.48 x          2,552.0 x 1,595.0 um
                                 1,783.425 um        1,783.425 um
Die area                         5,088,967 um2       5,088,967 um2       4,070,440 um2
Core area                        4,985,873 um2       4,985,873 um2       3,980,458 um2
Utilization at global placement  46.09%              46.09%              57.38%
Utilization, routed              48.43%              48.43%              60.15%
Placed cells                     37,785              37,785              35,624
Wire length                      3,112,432 um        3,115,391 um        3,005,396 um
Setup, worst of every corner     +1.030 ns           +1.029 ns           +1.013 ns
Hold, worst of every corner      +0.086 ns           +0.086 ns           +0.108 ns
Power, workload, typical         98.57 mW            97.60 mW            95.90 mW
Latest clock sink, slow          3.380 ns            3.380 ns            3.347 ns
Worst register pair, slow        0.378 ns            0.378 ns            0.445 ns
Port skew                        0.253 ns            0.254 ns            0.304 ns
Static IR drop                   0.061%              0.061%              0.061%
Router violations, DRC, LVS      0, 0, clean         0, 0, clean         0, 0, clean
===============================  ==================  ==================  ==================

The worst setup path of ``func`` at the slow corner runs within the pull engine, from
``u_pull.pending_target[0]`` to ``u_pull.free_ge16[0]`` (+1.013 ns). Its worst hold path, at
the fast corner in both modes, runs from the pull engine's output list
(``u_pull.g_out[7].entry[7]``) to target 3's command queue (+0.108 ns). The worst setup path
of ``shift`` runs from ``scan_en`` to the half-rate divider gate (+10.866 ns). The core
reset's recovery paths, which led the flow's report of the fifth arrangement at +0.132 ns,
keep +4.118 ns in sign-off. In the fast corner the latest sink is 1.300 ns and the worst
pair 0.184 ns.

Power by class
--------------

Sign-off's power check runs the workload on the routed netlist at the typical corner.
``scripts/power_classes.py`` splits its instance table by class. ECO 1's column is from the
clean checkout of release 1.4, the derivative's from the recorded run of ``8a9d8c0``.

======================================  ===========  =============  ========  ==========
Class                                   ECO 1 cells  Compact cells  ECO 1 mW  Compact mW
======================================  ===========  =============  ========  ==========
SRAM macros, own power                  8            8              22.55     22.53
clock pads                              387          129            1.71      0.66
clock lines and taps                    175          155            4.11      3.87
clock tree leaves                       845          850            5.04      4.90
clock gates                             194          194            0.66      0.66
repair buffers, load_slew               4,324        4,842          5.97      7.47
repair buffers, rebuffer                3,419        415            3.47      0.31
repair buffers, max_cap                 178          260            0.26      0.42
repair buffers, other                   794          104            0.30      0.04
hold buffers                            2,082        1,554          0.19      0.13
port buffers                            848          983            0.19      0.25
registers                               8,697        8,697          8.96      8.95
logic                                   15,329       16,959         4.19      5.71
macro allowance                                                     40.00     40.00
**Total**                                                           97.60     95.90
======================================  ===========  =============  ========  ==========

The derivative draws 1.70 mW less. The clock pads account for 1.05 mW of it: in the smaller
outline the taps lie nearer the pin and nearer each other, so 129 pads balance them where the
base needs 387, and the clock lines and leaves draw 0.38 mW less on shorter wires. The repair
buffers draw 1.76 mW less in all, and the logic 1.52 mW more with 1,630 more cells. Their
mix differs from ECO 1's: 415 rebuffer cells against 3,419 and 518 more load_slew buffers,
after the repairs lost clkdlybuf4s50_1 (the ninth arrangement's layout had 3,892 rebuffer
cells and drew 95.98 mW). These were read from the class totals alone and not traced net by
net. The registers and the macros are unchanged.

Pictures
--------

``runs/compact_placed.png`` and ``runs/compact_routed.png`` show the layout in the style of
the others, cells shaded by unit, the clock lines in red and the spare cell groups circled.

What failed or was not checked
------------------------------

* Every arrangement from the first to the tenth leaves routing cell edges short of tracks
  after global routing (435 in the layout). Detailed routing resolves them with no violation,
  but global route's estimate of those nets is not what was built.
* The pair gaps carry 69 to 103 nets each beside the rows, where the plan counted only their
  side pins, so the plan's per-channel figures were off by up to a factor of seven there.
* The ninth arrangement's hand-off check failed on one model arc by 1.1 ps over its 10 ps
  (above). The tenth passes, but the cause inside the model writer, beyond the 3.6 ps of load
  interpolation, was not traced, and another port could meet it after a change.
* The hand-off check of the derivative times in sign-off's timer. In the standalone timer
  its ``clk_half`` and ``clk_qtr`` ports differed by up to 25 ps between the two files on the
  ninth arrangement, because the two timers picked different reference registers for a clock
  whose mean arrival falls between two registers (review row R49). The tenth was not timed
  in the standalone timer.
* Post-route repair mends only the nets over its 0.675 ns guard in the derivative. The
  layout had none, so the stage copied the routed database.
* The derivative has 16 spare groups with 315 gates, where the base has 18 with 351
  (review row R50).
* The eighth arrangement's idea, holding back part of the pair gaps' tracks, was dropped
  after one run, with its route stage stopped. Whether a smaller share would route was not
  tried.
* The release run of the derivative beside the other four configurations, from a clean
  checkout, has not been made.

ECO 2
-----

With ECO 2 the derivative lays out ECO 2's synthesis in the tenth arrangement, with the
settings of this record, and ``make compact_signoff`` gave SIGNOFF PASS in the work tree at
``9cc0f9e`` (29 passed): setup +0.500 ns, hold +0.111 ns, 97.5 mW, 35,816 placed cells. Its
latest clock sink is 3.491 ns at the slow corner, 0.009 ns inside the limit, and its worst
register pair 0.507 ns. The route stage ended with 977 routing cell edges short of tracks
against the tenth arrangement's 435 with release 1.1's function, and detailed routing
resolved them. The first global route of ``make compact_channels`` left 1,090 edges short,
and no overflow in the vertical channels of either row. ``make compact_repair_planted``
mended 59 planted misses, and the grid rule gave 16 spare groups with 315 gates, as before.
``make compact_handoff`` reported that the views agree, every model arc within 8.3 ps of the
block in OpenROAD, with the base grade's 1,494 pins on their edges and in their order, and
``make compact_handoff_bad`` refused two swapped pins and a pin on another edge.

Ring handshake crossings
~~~~~~~~~~~~~~~~~~~~~~~~

``make ring_bounds`` reported its two crossings of the ring handshake, each data path
against its 4.0 ns bound and each clock arrival difference (launch clock's latest arrival
less the capture clock's earliest) against 3.5 ns:

======= ============ ========== ========== ========== =========== =========
Corner  Crossing     Data path  Launch     Capture    Difference  Apart
======= ============ ========== ========== ========== =========== =========
slow    request      0.846 ns   1.306 ns   2.712 ns   -1.405 ns   19.7 um
slow    acknowledge  0.902 ns   2.997 ns   1.182 ns   +1.815 ns   26.1 um
fast    request      0.264 ns   0.474 ns   1.033 ns   -0.559 ns   19.7 um
fast    acknowledge  0.294 ns   1.142 ns   0.429 ns   +0.713 ns   26.1 um
======= ============ ========== ========== ========== =========== =========

At the slow corner both crossings with their clock differences take 2.157 ns of the
16 ns that the frame delay allows.

