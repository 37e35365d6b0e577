Release 1.1 from a clean checkout
=================================

A clean clone of the release commit ``ceb2aa3`` ran, with an empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8

It built the base layout from the RTL and signed it off with the project's own checks, then
built ECO 1 on that layout from the patched copy and signed it off with its own checks, and
then wrote and checked the hand-off views of the ECO's layout, in 1 hour 54 minutes on 8
threads::

    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_clocks: PASS (0 misses)
    PASS  frozen       9 of 9 items passed, 504 s
    PASS  lvs          11 of 11 items passed, 1673 s
    PASS  drc          3 of 3 items passed, 3047 s
    PASS  goals        10 of 10 items passed, 0 s
    SIGNOFF PASS cbus_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    compare: PASS (every other net, clock nets included, is wired as in the base)
    check_clocks: PASS (0 misses)
    hand-off views agree

Every own check passed, each also on its bad input: scan shift and the four-state reset check
(base RTL and layout, and the ECO's netlist), tree budget, floorplan placed and routed, clock
check of both layouts, and the ECO's wiring comparison. The base's rows that the run wrote to
``runs/signoff.csv`` are byte for byte those committed from the sign-off of ``7f25626``, and
its final DEF has the same checksum as the work tree's, so the base was rebuilt exactly. The
run added the rows of ``cbus_eco1``, committed with this record.

=============================  ======================  ======================
Figure                         Base (``cbus``)         ECO 1 (``cbus_eco1``)
=============================  ======================  ======================
Setup slack                    +1.030 ns               +1.029 ns
Hold slack                     +0.086 ns               +0.086 ns
Placed cells                   37,785                  37,785
Power                          98.6 mW                 97.6 mW
IR drop                        0.061%                  0.061%
Port skew                      0.253 ns                0.254 ns
DRC, LVS                       0, clean                0, clean
Cells added, removed,          \-                      0, 0, 0, 0
resized, moved
Nets routed again              \-                      44
=============================  ======================  ======================

The frozen table held via4 and met5, the base's cells and their places, fill included, the
pins, their order, the outline, the ports and the clock tree. The masks that changed are li1,
mcon, met1, via, met2, via2 and met3 for the new wires, and via3 and met4 only where the old
wires of rerouted nets left them (``runs/eco1.rst``). The worst paths of each mode are those
of the work-tree run in ``runs/eco1.rst``, whose slack figures this run repeated.

The hand-off check of the ECO's views timed the models against the block within 8.2 ps::

    corner port             check      block  credit     model     diff
    slow   qdr0_push_valid  setup    11.7338  0.0599   11.6754  +0.0015
    slow   qdr0_cmd_valid   setup    12.3899       -   12.3817  -0.0082
    slow   hash_push_valid  setup    26.6518  0.0610   26.5913  +0.0005

Not run from this clone: ``make handoff`` of the base layout, ``make handoff_bad`` and ``make
repair_planted``. ``make repair_planted`` ran on the same base layout in the work tree after
the stage was renamed: 39 slew and capacitance violations at the slow corner before, none
after.
