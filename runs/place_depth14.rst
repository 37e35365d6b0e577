Placement at CQ_DEPTH 14
========================

The queue depth was set to 14 after the sweep in ``synth_first.rst``, because its estimated
final instance count (33,640 with the clock tree, port buffers and repair) is nearest 34,000.
The outline was derived again from the new netlist by ``flow/floorplan.tcl`` and the design was
placed by ``make place_detail`` at commit ``efdcaba`` on 8 threads, in about one minute.

============================================ =================== ===================
Figure                                       CQ_DEPTH 16         CQ_DEPTH 14
============================================ =================== ===================
Synthesized cells                            27,967              26,158
Registers                                    9,775               9,231
Die (um)                                     2,882.2 x 1,801.4   2,867.7 x 1,792.3
Utilization at global placement              46.07%              46.04%
Instances after placement repair             33,073              30,747
Worst setup slack after detailed placement   +0.322 ns           +0.140 ns
Congestion estimate (tracks over capacity)   2,754               2,562
============================================ =================== ===================

The worst clk_core paths now start at ``push_ready`` and end at the targets' index FIFO read
pointers, through the push arbiter's hold enable and the index pop::

  clk_core  +0.140  push_ready[12] (in) -> g_target[0].u_tgt.u_read.index_rd_ptr[4]
  clk_core  +0.220  push_ready[12] (in) -> g_target[3].u_tgt.u_read.index_rd_ptr[1]
  clk_core  +0.296  push_ready[12] (in) -> u_csr.err_flags[0]

The ready pin acts on the output registers' hold enable by design, and this path then crosses
to the targets under the macros. It meets with ideal clocks, but it has no margin for the tree.
The divided domains have 0.8 ns or more, and their worst paths start at ``scan_en``.

The congestion estimate is concentrated in the 41.4 um gaps between each target's two macros and
at the south band, where the coprocessor command and write-data nets of the hash target run east
to their pins. It is left for the routing stage to confirm.

Not run here: the clock tree, hold repair, routing and the full sign-off. All slacks use ideal
clocks, and every path through an SRAM rests on its typical-only view, so it is an estimate.
