Release 1.3 from a clean checkout
=================================

A clean clone of the release commit ``f12d530`` ran, with an empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8
    make grade91_handoff grade91_handoff_bad THREADS=8
    make -k lp_handoff lp_handoff_bad THREADS=8
    make handoff_bad THREADS=8
    make repair_planted THREADS=8
    make grade91_repair_planted THREADS=8
    make lp_repair_planted THREADS=8
    make lp_equiv lp_bench_bad lp_macro_edges macro_edges_bad THREADS=8

It built and signed off the base, ECO 1 on it, grade 91 and the low-power layout, each with
the project's own checks, then wrote and checked the hand-off views of ECO 1, the grade and
the low-power layout, ran the hand-off check's bad inputs and the planted-fault repair on
each layout, and the low-power layout's equivalence, bench bad input and macro edge
estimate, in 2 hours 51 minutes on 8 threads::

    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbus_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cbus_grade91: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    FAIL  goals        5 of 6 items passed, 0 s
            fail power_mw: 80.144 (at most 80)
    SIGNOFF FAIL cbus_lp (not signed off): 28 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults, record

The low-power layout failed its power goal and nothing else. Every own check passed on all
four layouts, each also on its bad input: scan shift and the four-state reset check, tree
budget at placement (and per SRAM port gate on the low-power layout), floorplan placed and
routed, the clock check of each layout in both modes at both corners, and ECO 1's wiring
comparison.

The rows that the run wrote to ``runs/signoff.csv`` for the base, ECO 1 and grade 91 are byte
for byte those of release 1.2, and it added the 16 rows of ``cbus_lp``, committed with this
record. The low-power layout's final DEF has the checksum of the second layout of the work
tree (``runs/lp.rst``).

=============================  ===============  ===============  ===============  ===============
Figure                         Base (``cbus``)  ECO 1            Grade 91         Low power
=============================  ===============  ===============  ===============  ===============
Period of ``clk_core``         12.0 ns          12.0 ns          11.0 ns          12.0 ns
Setup slack                    +1.030 ns        +1.029 ns        +0.360 ns        +0.569 ns
Hold slack                     +0.086 ns        +0.086 ns        +0.095 ns        +0.112 ns
Placed cells                   37,785           37,785           37,744           37,463
Power                          98.6 mW          97.6 mW          101.6 mW         80.1 mW
IR drop                        0.061%           0.061%           0.063%           0.052%
Port skew                      0.253 ns         0.254 ns         0.327 ns         0.426 ns
DRC, LVS                       0, clean         0, clean         0, clean         0, clean
Latest clock sink, slow        3.380 ns         3.380 ns         3.417 ns         3.409 ns
Worst pair skew, slow          0.378 ns         0.378 ns         0.457 ns         0.582 ns
=============================  ===============  ===============  ===============  ===============

Hand-off
--------

``make eco1_handoff`` and ``make grade91_handoff`` reported that the views agree, the grade's
abstract the same as the base's in outline and in its 1,494 pins with 1,687 port shapes. The
low-power layout's abstract was the same as the base's too, and its check failed on one
figure::

    error: slow: hash_push_valid setup slack 26.2898 ns against the model, 26.3600 in the block less 0.0595 of credit (multicycle 4)

The model is 10.7 ps more pessimistic than the block there, against the tolerance of 10 ps.
Every other model figure agreed within 9.0 ps, and every port of the hand-off SDC files with
the flow's constraints within 0.6 ps. ``make lp_handoff_bad`` and ``make handoff_bad`` refused
the renamed pin, the swapped corner models, the SDC that sources a helper, the SDC without
one port's delay and the model against the half-rate clock, and the low-power abstract with
``cmd_valid[3]`` moved one track. ``make grade91_handoff_bad`` refused the moved pin and an
SDC at the base's core period.

Planted faults
--------------

Each layout's post-route repair stage mended a driver sized down to buf_1 on its routed
database (``tests/cases/repair_driver_down.tcl``), and the clock check passed after it.

================  ==============================  ==============================
Layout            Electrical misses before        After, setup at the slow corner
                  (func, slow and fast)
================  ==============================  ==============================
base              39, 38                          0, +1.028 ns
grade 91          132, 51                         0, +0.174 ns
low power         32, 30                          0, +0.371 ns
================  ==============================  ==============================

Low-power extras
----------------

``make lp_equiv`` proved the low-power layout's final netlist equal to its patched RTL.
``make lp_bench_bad`` failed every run on the copy whose push buffer read gates take their
enable a cycle late, as it must. ``make lp_macro_edges`` repeated the work tree's estimate of
the macros' clock power on the random test, 22.37 mW for release 1.1 against 3.77 mW for the
low-power copy, and ``make macro_edges_bad`` refused the log with one port missing.

The run was started while the CI command ran from another clean clone of the same commit at
low priority, and passed in 12 minutes 39 seconds.
