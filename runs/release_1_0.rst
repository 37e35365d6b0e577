Release 1.0 from a clean checkout
=================================

A clean clone of the release commit ``45a5807`` ran, with an empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make handoff THREADS=8

It built the layout from the RTL, ran the whole sign-off in both modes at every corner and the
project's own checks, and then wrote and checked the hand-off views, in 55 minutes 53 seconds
on 8 threads::

    PASS  slack        42 of 42 items passed, 369 s
    PASS  lvs          11 of 11 items passed, 1494 s
    PASS  drc          3 of 3 items passed, 2605 s
    PASS  goals        5 of 5 items passed, 0 s
    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    check_clocks: PASS (0 misses)
    hand-off views agree

Every other check of sign-off passed as well (lock, design, size, structure, equiv, bench,
coverage, grid, crossings, placement, antenna, parasitics, electrical, corners, macros, power,
rtl, gatesim, routing, ir, exceptions, clocks, constrained, sdc, mutants). The record that the
run wrote to ``runs/signoff.csv`` is byte for byte the one committed from the sign-off of
``919867a`` (``runs/closure.rst``), and its figures are the same: setup +0.791 ns, hold
+0.095 ns, 35,731 placed cells, die 5,088,967 um2, DRC 0, LVS clean, IR drop 0.061%, power
99.2 mW. The clock check gave a latest sink of 3.390 ns and a worst pair skew of 0.361 ns in
both modes at the slow corner, and 1.286 ns and 0.147 ns at the fast one.

The hand-off check timed each of the four SDC files in a fresh timer session against the
flow's own constraints, within 0.0010 ns on every port, and the timing models against the
block on two ports of each divided clock::

    corner port             check      block  credit     model     diff
    slow   qdr0_push_valid  setup    12.2093  0.0587   12.1519  +0.0013
    slow   qdr0_cmd_valid   setup    12.7195       -   12.7144  -0.0051
    slow   hash_push_valid  setup    26.8074  0.0588   26.7496  +0.0010
    fast   qdr0_push_valid  setup    13.4124  0.0206   13.3927  +0.0009

Not run from this clone: ``make handoff_bad`` and ``make eco_planted``, which ran on the same
layout in the work tree (``runs/closure.rst``), and other mutant draws than the default.
