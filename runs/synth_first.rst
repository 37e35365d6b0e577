First synthesis at full size
============================

The integrated RTL at commit ``8629818`` (the RTL as edited until 23:16 and committed then) was synthesized with ``make synth`` at 12.0 ns
against the slow corner (ss_100C_1v60), with ``CQ_DEPTH`` at 16. Only flops that have a scan
twin were used, and setup aimed 0.4 ns short of the sign-off uncertainty, since the layout
swaps every flop for its scan twin after the floorplan. Registers keep their names and
polarity, and the design was built flat. The netlist was then placed with the layout
scripts of ``flow/`` through detailed placement and electrical repair, in a scratch folder.
The synthesis, the depth sweep and the equivalence checks below all ran on one state of the
RTL. The two comparisons of settings ran on earlier states, which were still being edited.

Synthesis
---------

============================================== ==============
Figure                                         Value
============================================== ==============
Synthesized cells, macros aside                27,967
Logic cells, buffers and ties aside            27,949
Registers                                      9,775
Clock gates (kit cells in the RTL)             210
Cell area with the eight SRAMs                 2,231,781 um2
Slack by the synthesis estimate of the layout  +0.04 ns
Worst slack with ideal clocks, before repair   -4.40 ns
============================================== ==============

The estimate's latest paths end in the read side of the targets and in the arbiter's
credits::

  Path from u_push.busy[0]$_DFFE_PP0P_/Q to g_target[3].u_tgt.u_read.skid_rd[2]$_DFFE_PP0P_/D:
    starts at 0.000, arrives at 10.855, is needed at 10.893, slack 0.039
  Path from g_port[3].u_port.req_data[63]$_DFF_P_/Q to u_arb.credit[0][3]$_DFF_PP0_/D:
    starts at 0.080, arrives at 10.865, is needed at 10.910, slack 0.044

The -4.40 ns with ideal clocks comes from nets that synthesis leaves unbuffered for the layout,
such as a net of 46 loads on the way from ``g_target[0].u_queue.read_ptr[8]`` to
``g_target[0].u_tgt.u_read.error_flag[0]``.

Trial placement
---------------

The layout scripts placed this netlist at 46.87% utilization with 33,073 instances (eight of
them SRAMs), and the worst setup slack after electrical repair, with ideal clocks, was
+0.322 ns. The constraints passed the flow's own check (no unconstrained endpoint, unclocked
register or broken generated clock). The two worst paths::

  pull_data_valid[0] (in) -> u_pull.accept_target[0]$_DFFE_PP0P_/D     slack 0.322
  u_pull.pending_target[0]$_DFF_PP0_ -> u_pull.free_ge16[3]$_DFF_PP1_  slack 0.480

The first starts at a data pin and passes eleven cells before its register, although the
interface asks for a capture register at every data pin but the two ready inputs.

An earlier build aimed only 0.2 ns short of sign-off. On the same RTL, the setup of the
scan twins of the reset and enable flops (0.30 to 0.45 ns above the plain flops) then left
the placement short, so the margin was raised to 0.4 ns.

=========================================== ================= =================
Same RTL, CQ_DEPTH 16                       0.2 ns margin     0.4 ns margin
=========================================== ================= =================
Synthesized cells                           27,894            27,689
Worst setup slack after detailed placement  -0.074 ns         +0.227 ns
=========================================== ================= =================

With the 0.2 ns margin an older RTL had missed by -0.667 ns in the arbiter, from
``g_port[5].u_port.req_data[63]`` to ``u_arb.mask[3][4]`` through some 30 cells.

Keeping the target, queue, arbiter, pull and push modules apart gave 0.8% more cells and
0.04 ns less slack by the estimate, so the design stays flat.

Equivalence and early sign-off
------------------------------

Both the synthesized netlist and the placed netlist (``5_place_global.v``, with every flop
swapped for its scan twin) were proved equal to the RTL by ``make equiv``. The check holds
``scan_en`` low, leaves out the scan outputs and does not look for glitches on clocks and
resets, since there are several clocks. Registers were matched freely, not one to one.

``signoff run signoff/cbus.toml --early`` passed its checks (lock, sdc, constrained,
exceptions) on the synthesized netlist, and also the tap rule on the placed DEF.

Queue depth
-----------

Each depth was synthesized from a copy of the RTL and placed through detailed placement.

========= ================= ============================== ===================
CQ_DEPTH  Synthesized cells Cells after detailed placement Estimate at the end
========= ================= ============================== ===================
12        24,622            29,383                         32,280
13        25,362            29,898                         32,800
14        26,150            30,739                         33,640
15        26,814            31,718                         34,620
16        27,967            33,065                         35,970
18        29,510            34,687                         37,590
20        31,221            36,781                         39,680
24        33,973            39,716                         42,620
========= ================= ============================== ===================

A line fitted through these gives 900 placed cells for each queue entry (796 of them from
synthesis, the rest from repair buffers), and single depths scatter about it by up to 300
cells. The last column adds about 2,900 cells that the later steps insert: a buffer at each of
about 1,490 switching port bits, some 600 clock tree buffers for 9,800 sinks, some 300 from
setup repair and some 500 hold buffers. That sum is the least certain figure here, by about
1,000 cells either way.

``CQ_DEPTH`` 14 is recommended. It comes to about 33,640 placed cells (33,900 by the fitted
line), against 34,620 for 15 and 32,800 for 13. Its worst setup slack after detailed
placement was +0.140 ns.

Not checked
-----------

No clock tree, routing, hold repair or fast-corner timing was run, and all slacks above use
ideal clocks and estimated wires. The scan chains were not stitched, so the structure check
still finds the 16 scan outputs constant and the 16 scan inputs unread. The figures that
involve the SRAMs rest on their typical-only views and are estimates.
