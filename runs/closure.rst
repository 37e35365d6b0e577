Closure in both modes
=====================

The constraints and the layout flow were changed so that one set of constraints means the
same in synthesis, in the layout flow and in sign-off, and so that the flow repairs and
checks both modes at both corners. Every figure below is the flow's own unless it names
sign-off.

Constraints
-----------

``func`` now holds ``test_mode`` and ``scan_en`` at 0 in every tool, with no environment
condition. ``shift`` keeps ``test_mode`` at 1 and leaves ``scan_en`` free, with a ``scan_clk``
input delay, so that the shift paths and the capture paths are both timed on ``scan_clk``. In
a capture cycle the ring and core flops share that clock, and their crossings, which are
asynchronous in ``func``, become paths of one clock.

Sign-off's slack check on the layout of ``60da900`` with the new constraints
(``signoff run --only slack``, the old DEF) found no hold violation. Its worst shift-mode hold
was a capture path::

    hold/shift/ff_n40C_1v95 0.068402 ns (at least 0), u_ring_node.req_wdata[23]$_DFFE_PP_/Q to u_csr.scratch[23]$_SDFF_PP0_/D

The same path had the same slack in the sign-off of ``60da900`` under the old constraints,
because the timer checks the D pin of a scan flop whatever ``scan_en`` holds. The layout flow,
which timed those crossings as asynchronous, had not repaired them, so their margin was not
designed. The flow's own session, which reads both corners at once, found 8 hold misses with
``scan_en`` free, all at ring output ports at the fast corner (worst -0.034 ns), because its
reference register for the port delays differs from sign-off's by about 30 ps.

============================================ ================== ===================
Shift-mode hold, fast corner                 Layout of 60da900  Final layout
============================================ ================== ===================
Sign-off, violations and worst               0, +0.068 ns       0, +0.095 ns
Flow, violations and worst                   8, -0.034 ns       0, +0.083 ns
============================================ ================== ===================

Flow
----

From the clock tree on, each stage reads four scenes (``func`` and ``shift`` at the slow and
fast corners), repairs them together and writes the worst setup and hold slack and the count
of slew, capacitance and fanout violations of each scene to ``reports/STAGE.modes.txt``. The
tree, global-route and post-route stages stop on any violation that their repair left.

Two faults showed on the way.

* Global routing did not converge on slew. Nets from the north band to the row channel
  between the macro rows cannot pass the 40 um gaps of the row A pairs, which are full, and
  their routes run through the middle column, 2,000 to 2,600 um for pins 500 um apart. Each
  round of repair buffered them on a straight estimate across the macros, and the new routes
  detoured again: 67, 12, 25 and 13 pins over the limit in four rounds. The detour split of
  detailed routing now also works on the global route's guides, at three times the pins'
  spread, and a later round repeats only the kind of repair that is still needed. The final
  run went from 95 pins to 17 and to 0 in two rounds.
* The clock tree missed 3.5 ns. Timing-driven global placement pulled the request registers of
  engines 5 to 7 up to 1.4 mm along the command bus, and the trees below their hold gates put
  the latest sink at 4.226 ns. With placement by wire length the request registers of each
  engine lie within 300 um, and the latest sink was 3.701 ns, under the pull engine's bus gate,
  whose 41 registers lie in three clusters up to 1,180 um apart. That gate now has a tap of its
  own and hangs on its local inverter, which took the latest sink to 3.391 ns. With
  ``scan_en`` free the capture pairs between the ring and the core flops were 0.786 ns apart,
  because the ring mux's tap was never padded. It is now padded by the ring flops' arrival in
  shift mode, and the pairs are 0.117 ns apart.

Two tries were dropped: a buffer for each cluster of a wide gate's registers, driven straight
from the gate, which put that gate's latest sink at 4.606 ns, and a tree of clkbuf_8 and
clkbuf_16 alone, which put the latest tap at 3.926 ns.

Post-route repair
-----------------

``make eco`` reads the routed database with its extracted parasitics at both corners in both
modes. On the final layout it found no violation and copied the database unchanged, so the
final stage was not redone. ``make eco_planted`` runs it once on a copy with the signal
buffer of most loads sized down (``tests/cases/eco_driver_down.tcl``). On the final layout of
``919867a``::

    planted fault: load_slew4757 (sky130_fd_sc_hd__buf_16, 41 loads) sized down to buf_1
    11_eco_before: func_slow   setup    0.223 ns  hold   0.485 ns  electrical 43
    eco: round 1, 53 nets routed again
    11_eco: func_slow   setup    0.710 ns  hold   0.515 ns  electrical 0

The clock report of the repaired copy still held the limits (latest sink 3.388 ns, worst pair
skew 0.361 ns, both modes, slow corner).

Clock report
------------

The flow's clock report on the final layout (``make check_clocks``, commit ``919867a``) holds
both modes at both corners to the limits. The margin to 3.5 ns is the limit less the latest
sink.

====== ====== ============ ========== ==================== ======================================
Mode   Corner Latest sink  Margin     Worst pair skew      Capture pairs, ring to core / back
====== ====== ============ ========== ==================== ======================================
func   slow   3.390 ns     0.110 ns   0.361 ns             not timed (asynchronous)
func   fast   1.286 ns     2.214 ns   0.147 ns             not timed (asynchronous)
shift  slow   3.390 ns     0.110 ns   0.361 ns             within 0.6 ns
shift  fast   1.286 ns     2.214 ns   0.147 ns             within 0.6 ns
====== ====== ============ ========== ==================== ======================================

Sign-off
--------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit ``919867a`` rebuilt the layout and
ran the whole sign-off in both modes at every corner (about 41 minutes)::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          11 of 11 items passed
    PASS  goals        5 of 5 items passed
    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The own checks that ``make signoff`` runs after it passed too (scan shift, four-state reset,
floorplan placed and routed, clock tree budget, clock check, each with its bad input).

Worst paths of each mode at sign-off::

    setup/func/ss_100C_1v60   0.79113 ns, push_ready[9] to u_push.pointer[0]$_DFFE_PP0P_/D
    hold/func/ff_n40C_1v95    0.094907 ns, u_pull.g_list[15].entry[17]$_DFF_P_/Q to g_target[1].u_tgt.u_read.g_index[15].entry[0]$_DFF_P_/SCD
    setup/shift/ss_100C_1v60  9.0178 ns, scan_en to u_clkgen.u_qtr_gate.u_gate/SCE
    hold/shift/ff_n40C_1v95   0.094907 ns, u_pull.g_list[15].entry[17]$_DFF_P_/Q to g_target[1].u_tgt.u_read.g_index[15].entry[0]$_DFF_P_/SCD
    output_hold/shift/ff_n40C_1v95 0.2364 ns, u_push.g_output[1].engine[0]$_DFF_PP0_/Q to push_engine[3]

================================== ===================== =====================
Figure                             60da900               919867a
================================== ===================== =====================
Setup, worst                       +0.870 ns             +0.791 ns
Hold, worst                        +0.068 ns             +0.095 ns
Die area (goal 5,088,000 to        5,088,967 um2         5,088,967 um2
5,090,000 um2)
Placed cells                       34,557                35,731
Utilization (sign-off's measure)   48.45%                48.51%
Port skew, worst                   0.488 ns              0.257 ns
Clock slew at the sinks            111 ps                101 ps
Wire length                        3.25 m                3.18 m
DRC markers, router violations     0, 0                  0, 0
Static IR drop                     0.061%                0.061%
Power, test=workload               99.1 mW               99.2 mW
================================== ===================== =====================

The record was rewritten to ``runs/signoff.csv``. ``signoff/pending`` is empty.

Not checked or weak
-------------------

* The insertion delay is met by 0.110 ns at the slow corner, and the pads are chosen there
  with placement parasitics.
* The flow reads its constraints before the extracted parasitics, so its port delays count
  from a reference register about 30 ps off the one that sign-off picks. Sign-off, not the
  flow, is the judge of port slack.
* Only the default mutant draw was run. The workload figures rest on the typical-only SRAM
  views, as do every path through a macro, the power and the IR drop, which are estimates.
* The planted-fault run of the post-route repair was seen once on each of two layouts; the
  repair has not met a real violation on a final layout, since none was left.
