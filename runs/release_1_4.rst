Release 1.4 from a clean checkout
=================================

A clean clone of the release commit ``d0c4e54`` ran, with an empty ``HOME``::

    make signoff THREADS=8 SIGNOFF_ARGS=--record
    make eco1_handoff THREADS=8
    make handoff_bad THREADS=8
    make repair_planted THREADS=8
    make grade91_handoff grade91_handoff_bad THREADS=8
    make grade91_repair_planted THREADS=8
    make -k lp_handoff lp_handoff_bad THREADS=8
    make lp_repair_planted THREADS=8
    make lp_equiv lp_bench_bad lp_macro_edges macro_edges_bad lp_bank_proof lp_bank_proof_bad \
      lp_bank_activity lp_bank_activity_bad lp_bank_power lp_bank_power_bad THREADS=8

The hand-off and planted-fault targets of ECO 1 and grade 91 ran beside the sign-off of the
next configuration, once their own had ended, and the low-power targets after the sign-off.
The run started at 20:06 and ended at 23:13 UTC, 3 hours 7 minutes in all::

    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbus_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS cbus_grade91: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
    SIGNOFF PASS cbus_lp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passed on all four layouts, each also on its bad input: scan shift and the
four-state reset check, the tree budget at placement and per SRAM port and bank gate on the
low-power layout, floorplan placed and routed, the clock check of each layout in both modes at
both corners, and ECO 1's wiring comparison. An earlier run of the release, started on
``a03b126``, was stopped when processes of its base sign-off were killed by mistake, and
none of its results is used.

The rows that the run wrote to ``runs/signoff.csv`` for the base, ECO 1 and grade 91 are byte
for byte those of release 1.3, and it rewrote the rows of ``cbus_lp``, committed with this
record. The low-power layout's final DEF has the checksum of the work tree's layout at
``eaffd7c`` (``runs/lp_banks.rst``).

=============================  ===============  ===============  ===============  ===============
Figure                         Base (``cbus``)  ECO 1            Grade 91         Low power
=============================  ===============  ===============  ===============  ===============
Period of ``clk_core``         12.0 ns          12.0 ns          11.0 ns          12.0 ns
Setup slack                    +1.030 ns        +1.029 ns        +0.360 ns        +0.497 ns
Hold slack                     +0.086 ns        +0.086 ns        +0.095 ns        +0.094 ns
Placed cells                   37,785           37,785           37,744           37,875
Power                          98.6 mW          97.6 mW          101.6 mW         77.3 mW
IR drop                        0.061%           0.061%           0.063%           0.052%
Port skew                      0.253 ns         0.254 ns         0.327 ns         0.306 ns
DRC, LVS                       0, clean         0, clean         0, clean         0, clean
Latest clock sink, slow        3.380 ns         3.380 ns         3.417 ns         3.370 ns
Worst pair skew, slow          0.378 ns         0.378 ns         0.457 ns         0.433 ns
Lines, branches covered        100%, 100%       100%, 100%       100%, 100%       100%, 100%
Mutants, control mutants       100%, 100%       100%, 100%       100%, 100%       100%, 95%
=============================  ===============  ===============  ===============  ===============

The low-power layout met its goal at 77.281 mW against at most 80.0 mW. Its surviving
control mutant is ``g_target[1].u_tgt.u_read.space_ge16`` stuck at 1. The flow's own routed
setup slack of that layout is +0.283 ns, under the +0.30 ns floor that power recovery may
spend down to. No power recovery ran, and sign-off's figure is +0.497 ns.

Hand-off
--------

``make eco1_handoff``, ``make grade91_handoff`` and ``make lp_handoff`` reported that the
views agree, and the grade's and the low-power layout's abstracts are the base's in outline
and in their 1,494 pins with 1,687 port shapes. On the low-power layout every model figure
agreed with the block within 7.5 ps (``qdr0_cmd_valid`` setup at the slow corner), and
``hash_push_valid``, which failed in release 1.3, within 0.3 ps. Every port of the hand-off
SDC files agreed with the flow's constraints within 0.3 ps. ``make lp_handoff_bad``, ``make
handoff_bad`` and ``make grade91_handoff_bad`` refused their bad inputs and the moved pin.

Planted faults and extras
-------------------------

Each layout's post-route repair stage mended a driver sized down to buf_1 on its routed
database (``tests/cases/repair_driver_down.tcl``), and the clock check passed after it.

================  ==============================  ==============================
Layout            Electrical misses before        After, setup at the slow corner
================  ==============================  ==============================
base              39                              0, +1.028 ns
grade 91          132                             0, +0.174 ns
low power         124                             0, +0.281 ns
================  ==============================  ==============================

The low-power extras: the final netlist is EQUIVALENT to the patched RTL (``make lp_equiv``),
the bench fails on ``tests/cases/lp_gate_late.patch``, the macros' clock power on the random
test is 3.77 mW against release 1.1's 22.37 mW (``make lp_macro_edges``), and the bank gate
proof is EQUIVALENT register by register and finds the difference of
``tests/cases/lp_bank_enable_short.patch``. ``make lp_bank_activity`` passed.

``make lp_bank_activity_bad`` failed in this run. Its cut-down log of bank gate enables still
carried the count line of the 57 gates that the copy had when the log was made, so the script
refused the log for a count line that did not match its 56 gate lines, not for the bank gate
count that the target looks for. The make stopped there, so ``make lp_bank_power`` and ``make
lp_bank_power_bad`` did not run in this clone. Commit ``74a84f2`` corrects the count line, and
in the work tree at that commit ``make lp_bank_activity_bad``, ``make lp_bank_power_bad`` and
``make lp_bank_power`` on this run's power report passed (pool 687 flops, 1.598 mW, 56 bank
gates 0.264 mW). The release commit keeps the faulty bad input.
