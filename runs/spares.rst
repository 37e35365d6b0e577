Spare cells in the base layout
==============================

Release 1.0 had no spare cells, so no functional change could be made in metal alone. The
detailed placement stage now places 18 spare groups after its electrical repair and before
legalization (``flow/spares.tcl``). The RTL and constraints are those of release 1.0. The
report of the stage (``reports/6_place_detail.spares.txt``) lists the groups::

    group        kind            x_um     y_um gates   near
    csr          register    772.1   1396.7   27    566
    ring_resp    register    788.7   1260.7   27     41
    ring_node    register    734.9   1184.6   27    294
    ports_west   general     832.8   1736.7   18    201
    ...
    queue_3      general    1594.6   1198.2   18    821
    grid_0       general     152.5    534.5   18     60
    ...
    grid_4       general    2639.2    534.5   18     66

The whole flow was run again from the floorplan on the layout of ``df34572``, and then the
whole sign-off, with ``make signoff THREADS=8 SIGNOFF_ARGS=--record`` on the tree of
``7f25626`` (49 minutes 14 seconds)::

    PASS  structure    7 of 7 items passed, 44 s
    PASS  equiv        6 of 6 items passed, 163 s
    PASS  slack        42 of 42 items passed, 523 s
    PASS  lvs          11 of 11 items passed, 1667 s
    PASS  drc          3 of 3 items passed, 2905 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_clocks: PASS (0 misses)

Every own check passed as well, each also on its bad input (scan shift, four-state reset,
tree budget, floorplan placed and routed, clock check). The structure check took the spares'
open outputs and tied inputs without an entry.

==========================  =========================  =========================
Figure                      Release 1.0 (``919867a``)  With spares (``7f25626``)
==========================  =========================  =========================
Setup slack                 +0.791 ns                  +1.030 ns
Hold slack                  +0.095 ns                  +0.086 ns
Placed cells                35,731                     37,785
Cell area                   467,446 um2                463,149 um2
Utilization                 48.51%                     48.43%
Power                       99.2 mW                    98.6 mW
IR drop                     0.061%                     0.061%
Port skew                   0.257 ns                   0.253 ns
Latest sink, slow / fast    3.390 / 1.286 ns           3.380 / 1.298 ns
Worst pair skew, slow/fast  0.361 / 0.147 ns           0.378 / 0.130 ns
DRC, LVS                    0, clean                   0, clean
==========================  =========================  =========================

The clock figures are those of the flow's clock check and are the same in both modes. The
spares add 369 cells (351 gates and 18 tie cells). The other 1,685 cells come from the
repair. The inverters that setup repair names ``rebuffer*`` went from 296 to 2,297 while
cell area fell by 4,297 um2. The placement moved by up to 9.3 um in legalization around the
spares, and the repair then took other paths. That was not studied further, since every
figure stayed within its limit. Setup slack rose by 0.24 ns and hold slack fell by 9 ps.

The base layout is rebuilt exactly. A second run of every stage from the floorplan at the
same thread count wrote a final DEF and netlist identical to those that were signed off.
