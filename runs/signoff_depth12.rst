Sign-off of the depth-12 layout
===============================

The layout is the RTL of commit ``32e08b9`` (``CQ_DEPTH`` 12) taken through the flow of commit
``ef74dac``, which puts a buffer at every port, extracts the slow and fast corners with the
maximum and minimum rules and repeats the slew repair after detailed routing. Sign-off ran on
it twice, each time in full with both modes at every corner
(``signoff run signoff/cbus.toml -j 8 --record``, about 40 minutes).

First run
---------

Every check passed but three, and each of those failed only because a pending row had
nothing left under it::

    FAIL  electrical   19 of 21 items passed
            fail pending/slew/*: nothing fails under the pending row cbus:electrical:slew/*: remove the row
            fail pending/port_buffers: nothing fails under the pending row cbus:electrical:port_buffers: remove the row
    FAIL  drc          3 of 4 items passed
            fail pending/rule/npc.2: nothing fails under the pending row cbus:drc:rule/npc.2: remove the row
    FAIL  record       0 of 1 items passed
            fail pending/*: nothing fails under the pending row cbus:record: remove the row

The depth-14 misses were cured by the flow: the slew repair after antenna repair, a buffer at
every port (``port_buffers``: 0 ports meet logic with no buffer between), and the tie cell's
padding in every legalization (no npc.2 marker). The run wrote the first record,
``runs/signoff.csv``. The four rows were taken out of ``signoff/pending``.

Second run
----------

::

    SIGNOFF PASS cbus: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================== ========================== ===============================
Figure                             Value                      Where
================================== ========================== ===============================
Setup, worst                       +0.720 ns                  func, ss_100C_1v60
Hold, worst                        +0.031 ns                  shift, ff_n40C_1v95
Hold, functional mode              +0.032 ns                  func, ff_n40C_1v95
Port skew, clk_core                0.256 ns (at most 0.5)     func, ss_100C_1v60
Clock slew at the sinks            108 ps (at most 150)       tt_025C_1v80
Mean clock arrival, clk_core       4.000 ns                   func, ss_100C_1v60
Placed cells                       35,884
Utilization (sign-off's measure)   48.03%
Wire length                        3.14 m, none above met4
Router violations, DRC markers     0, 0                       236 KLayout rules
LVS                                clean                      SRAMs as black boxes
Static IR drop                     0.061% (1.1 mV)            over every met5 pin shape
Power, test=workload               96.0 mW                    tt_025C_1v80, 62.6 mW in SRAMs
Coverage, lines and branches       100%, 99.59%
Mutants caught                     29 of 30, 20 of 20
================================== ========================== ===============================

Not checked or weak: the SRAMs are black boxes to LVS and DRC, and their timing and power
rest on typical-only views, so those figures are estimates. DRC did not check density. The
IR drop is fed over every met5 pin shape, since no bump positions are given, so it shows
little. Sign-off does not judge the insertion delay. The flow's clock report
(``flow/clock_report.tcl``) reads 4.301 ns to the latest sink at the slow corner, against
3.5 ns, and that miss stays in ``signoff/pending``.
