Sign-off with the drawn clock lines
===================================

The layout of commit ``82f6d9a`` has the clock distribution of ``clock_taps.rst``. ``make
signoff THREADS=8`` rebuilt it from the synthesized netlist and ran the whole sign-off with
both modes at every corner (about 42 minutes), and then the project's own checks.

First run
---------

Every check passed but three::

    FAIL  electrical   15 of 19 items passed
            fail slew/func/ss_100C_1v60: 1 pins over; worst load_slew72934/A 1.217 ns (at most 0.75)
    FAIL  drc          3 of 4 items passed
            fail rule/npc.2: 1 of 'npc.2 : min. npc spacing, should be manually merged if less than : 0.27um' at (1429.30, 1448.66) in cbus
    FAIL  record       15 of 18 items passed
            fail cell_area_um2: 4.639e+05, recorded as 4.4342e+05 (within 8.87e+03)
            fail power_mw: 99.089, recorded as 96.034 (within 1.92)
            fail wire_length_um: 3.2317e+06, recorded as 3.1407e+06 (within 6.28e+04)

Setup (+0.825 ns), hold in both modes, clocks, crossings, LVS, IR drop and the bench all
passed, so the hold misses of the ring domain in shift mode (R14 in the review table) were
gone. The own checks passed: the scan shift through all 16 chains, the four-state reset
check, the routed floorplan check (48.44% utilization) and the clock check (latest sink
3.387 ns, worst pair skew 0.456 ns), each with its bad input refused.

Causes and fixes:

* The slew pin sits in a net of 2,103 um of wire whose two pins are 152 um apart, both in the
  40 um gap between the macros of target 3. The router leaves the gap, runs north to y = 1005,
  west to x = 1440 and back. Its driver is already a clkbuf_16, and repair_design, which
  judges wires by their estimate, saw nothing to mend in five rounds. Detailed routing now
  splits any net whose wire is over four times as long as its pins' spread, with a buf_8 at
  the corner of the wire farthest from the pins (``flow/route_detail.tcl``).
* The npc.2 marker lies between an o21ai_0 and an and2_0 that abut. The kit's o21ai_0 breaks
  the rule beside some cells, as the tie cell does, so o21ai_0 now keeps a site free on
  either side in every legalization, as the tie cell does.
* The record held the figures of the stock tree. The clock lines and pads add about 20,000 um2 of
  cells and 3 mW, and the new record is written by the next full run
  (``make signoff SIGNOFF_ARGS=--record``).

Second run
----------

``make signoff THREADS=8 SIGNOFF_ARGS=--record`` at commit ``60da900`` rebuilt the layout
(detailed routing split 13 detoured nets in four rounds, and no pin was then over a limit) and
ran the whole sign-off again (about 37 minutes)::

    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== ========================== ===============================
Figure                             Value                      Where
================================== ========================== ===============================
Setup, worst                       +0.870 ns                  func, ss_100C_1v60
Hold, worst                        +0.068 ns                  shift, ff_n40C_1v95
Hold, functional mode              +0.096 ns                  func, ff_n40C_1v95
Port skew, worst                   0.488 ns                   sign-off ``clocks``
Clock slew at the sinks            111 ps (at most 150)       tt_025C_1v80
Placed cells                       34,557
Utilization (sign-off's measure)   48.45%
Wire length                        3.25 m, none above met4
Router violations, DRC markers     0, 0                       236 KLayout rules
LVS                                clean                      SRAMs as black boxes
Static IR drop                     0.061%                     over every met5 pin shape
Power, test=workload               99.1 mW                    tt_025C_1v80
================================== ========================== ===============================

The own checks passed: the scan shift through all 16 chains, the four-state reset check, the
floorplan check on the placed (46.09%) and routed (48.45%) layouts, the clock tree budget and
the clock check (latest sink 3.381 ns, worst register-pair skew 0.443 ns at the slow corner,
1.305 ns and 0.171 ns at the fast one), each bad input refused. The run wrote the new record
to ``runs/signoff.csv``, and ``make handoff`` on this layout reported that the views agree.
The ``insertion_delay`` row left ``signoff/pending``, which is now empty.

Not checked or weak: the SRAMs are black boxes to LVS and DRC, and their timing and power rest
on typical-only views, so those figures are estimates. DRC did not check density.
