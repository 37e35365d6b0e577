Release 1.2 from a clean checkout
=================================

A clean clone of the release commit ``e57ce5e`` ran, with an empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8
    make grade91_handoff grade91_handoff_bad THREADS=8

It built the base layout from the RTL and signed it off with the project's own checks, then
built ECO 1 on that layout and signed it off, then synthesized and laid out grade 91 at
11.0 ns and signed it off, and then wrote and checked the hand-off views of ECO 1 and of the
grade, in 2 hours 28 minutes on 8 threads::

    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbus_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    compare: PASS (every other net, clock nets included, is wired as in the base)
    PASS  drc          3 of 3 items passed, 2137 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS cbus_grade91: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_clocks: PASS (0 misses)
    hand-off views agree
    abstract: outline and 1494 pins with 1687 port shapes as in build/handoff/cbus.lef
    hand-off views agree

Every own check passed on all three, each also on its bad input: scan shift and the
four-state reset check, tree budget, floorplan placed and routed, the clock check of each
layout, ECO 1's wiring comparison, and for the grade the hand-off check refusing an abstract
with ``cmd_valid[3]`` moved one track and an SDC at the base's core period. ``signoff
validate`` read all three configurations as valid.

The rows that the run wrote to ``runs/signoff.csv`` for the base and for ECO 1 are byte for
byte those of release 1.1, and the base's final DEF and the grade's have the checksums of the
work tree's, so both were rebuilt exactly. The run added the rows of ``cbus_grade91``,
committed with this record.

=============================  ==================  ==================  ==================
Figure                         Base (``cbus``)     ECO 1               Grade 91
=============================  ==================  ==================  ==================
Period of ``clk_core``         12.0 ns             12.0 ns             11.0 ns
Setup slack                    +1.030 ns           +1.029 ns           +0.360 ns
Hold slack                     +0.086 ns           +0.086 ns           +0.095 ns
Placed cells                   37,785              37,785              37,744
Power                          98.6 mW             97.6 mW             101.6 mW
IR drop                        0.061%              0.061%              0.063%
Port skew                      0.253 ns            0.254 ns            0.327 ns
DRC, LVS                       0, clean            0, clean            0, clean
Latest clock sink, slow        3.380 ns            3.380 ns            3.417 ns
Worst pair skew, slow          0.378 ns            0.378 ns            0.457 ns
=============================  ==================  ==================  ==================

The grade's bench ran its twelve runs at 11.0 ns with the goals met (1.75 commands and 1.75
pushed words per core cycle, 6 cycles of half-rate latency), and its mutants (30 of 30, 20 of
20) and coverage (100% of lines and branches) ran on the patched copy. The worst path of each
mode is that of ``runs/grade91.rst``, whose figures this run repeated.

The grade's hand-off check timed its models against the block within 4.8 ps::

    corner port             check      block  credit     model     diff
    slow   qdr0_push_valid  setup    11.0633  0.0596   11.0052  +0.0015
    slow   qdr0_cmd_valid   setup    11.1710       -   11.1662  -0.0048
    slow   hash_push_valid  setup    23.9508  0.0593   23.8896  -0.0019

Not run from this clone: ``make handoff_bad``, ``make repair_planted`` and ``make
grade91_repair_planted``. The last ran in the work tree on the grade's second layout, with
65 violations in each mode at the slow corner and 51 at the fast one before the repair, and
none after (``runs/grade91.rst``).
