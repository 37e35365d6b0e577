Register bank gates of the low-power layout
===========================================

The layout of release 1.3 drew 80.14 mW on the workload against the goal of 80.0 mW
(``runs/release_1_3.rst``). This record covers the gating of the core domain's reset flop
banks, the split of the pull bus registers, and the change of where the clock pads go, which
together bring the layout to 77.81 mW.

Reset flops of the core domain
------------------------------

The table gives every group of reset flops that was clocked on every ``clk_core`` edge in
release 1.3, with its power in that release's sign-off report (clean checkout of ``f12d530``,
typical corner, workload) and in the layout of ``1912698``, and how often its registers take
a new value in RTL simulation of release 1.1 (``make lp_bank_activity``: the workload, and the
random test with 40% writes at seeds 1 to 3). A range spans the four targets or slices. The
last column names the bank gate that now clocks the group. Rows are joined by unit and
register from ``make lp_bank_power`` on both reports, in a one-off sum of its output.

========================  ==================  =====  =======  =======  =========  ==========  ====================
Unit                      Register            Flops  1.3 mW   1912698  Workload   Random      Gate
========================  ==================  =====  =======  =======  =========  ==========  ====================
g_target[t].u_queue       read_ptr            48     0.207    0.092    24-46%     4-5%        u_read_ptr_bank
g_target[t].u_queue       write_ptr           48     0.202    0.088    24-46%     3-5%        u_write_ptr_bank
g_target[t].u_tgt.u_read  read_ptr            36     0.159    0.073    24-46%     10-18%      u_read_ptr_bank
u_pull                    seen_rd_ptr[t]      40     0.157    0.000    0%         5-16%       u_seen_bank
u_pull                    pbuf_wr_done[t]     40     0.157    0.000    0%         5-16%       u_written_bank
u_pull                    written[t]          40     0.157    0.000    0%         5-16%       u_written_bank
u_pull                    free[t]             40     0.155    0.000    0%         7-18%       u_room_bank
g_target[t].u_tgt.u_read  space               36     0.151    0.099    2-91%      11-21%      u_space_bank
u_arb                     mask[t]             32     0.130    0.045    1-23%      1-3%        u_mask_bank
g_target[t].u_tgt.u_read  index_rd_ptr        20     0.102    0.055    24-46%     2-3%        u_index_rd_bank
g_target[t].u_tgt.u_read  index_wr_ptr        20     0.097    0.049    24-46%     2-3%        u_index_wr_bank
g_target[t].u_tgt.u_read  skid_rd             12     0.069    0.043    24-46%     10-18%      u_skid_rd_bank
g_target[t].u_tgt.u_read  skid_wr             12     0.058    0.030    24-46%     10-18%      u_skid_wr_bank
u_pull                    pull_req_valid,     12     0.048    0.000    0%         8-13%       u_skid_ptr_bank
                          skid pointers
u_pull                    out and accept      17     0.068    0.000    0%         4-43%       u_out_ptr_bank
                          registers
u_pull                    list pointers       10     0.040    0.000    0%         7-8%        u_list_ptr_bank
u_pull                    free_ge16, ge32     8      0.028    0.000    0%         0%          u_room_bank
u_pull                    pbuf_wr_en[t]       4      0.016    0.000    0%         4-10%       u_written_bank
u_arb                     pull credit         7      0.025    0.000    0%         0-12%       u_pull_credit_bank
**gated**                                     482    2.026    0.574
g_target[t].u_tgt.u_read  reserve             20     0.088    0.089    47-93%     3-7%        none, loads in most
                                                                                              cycles
g_target[t].u_queue       count               16     0.072    0.073    24-88%     6-9%        none, two events
u_arb                     credit[t] and       24     0.119    0.123    0-88%      2-9%        none, on the credit
                          flags                                                               path, 47-91% exact
u_arb                     grant, engine,      22     0.126    0.134    44-92%     11-27%      none, every cycle
                          at_or_above
other small groups        (45 groups)         123    0.625    0.630                           none, too few flops
                                                                                              or loaded every
                                                                                              cycle
**pool**                                      687    3.058    1.621
========================  ==================  =====  =======  =======  =========  ==========  ====================

The pool is 687 flops and 3.058 mW in release 1.3, not the 649 flops and 2.9 mW first
estimated. Left out of it are the 60 flops already behind a bank gate in release 1.1
(``pull_req_xfer``, ``pull_req_len`` and ``pull_req_ctx`` behind ``u_request_gate``, 14
flops; the push arbiter's outputs behind ``u_word_gate`` and ``u_burst_gate``, 46), the 356
flops on the divided clocks (0.648 mW), the 42 of the ring domain, the four reset
synchronizer flops and the four of the clock divider. The 482 gated flops fell from 1.906 mW
to 0.574 mW, and the 56 bank gates draw 0.258 mW. The second power column and these totals
come from the layout of ``1912698``, whose gates and enables are those of the release. The enable of each gate,
true in the share of workload cycles that ``make lp_bank_activity`` prints, is listed in the
specification's Register bank gates section. The space gates of targets 0 and 1 open in 70%
and 47% of the workload's cycles while their registers load in 47% and 2%, since the
enable takes any nonzero reservation.

Proof and tests
---------------

``make lp_bank_proof`` compared the netlist of the low-power sources (SRAM wrappers and
target shell from ECO 1) with ECO 1's RTL, the bus registers copied per target in the
reference, register by register with every clock gate read as a load enable::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
    register by register, assuming inputs held at constants: scan_en=0; ...
    clock_gates: as_enables (a library clock gate may stand for the enable of its flip-flops)

``make lp_bank_proof_bad`` drops bus 1 from a queue's write pointer enable, and the proof
ends NOT-EQUIVALENT (exit 1) at ``hash_cmd_addr[0]``. Two other bad copies, tried while the
enables were written, ended undecided (exit 2) and are not kept (review row R41). The bench
on the patched copy passed its twelve runs (``make lp_ci``), and the bad copy of the proof,
which is a proof input only, was not run on the bench.

The full sign-off of ``e0e983f`` passed its coverage check with 100% of lines but 97.39% of
branches. Seven branches could not be reached: in six gated blocks of the queues and the
read side the code kept the test of the enable (``if (pop)``, and the queue's two-way write
pointer test) inside a block that the gate clocks only when that enable is true, so the
branch that holds was dead. The blocks now assign the next value without the test, which
also drops the flops' enable muxes from the netlist. Layout, proof and bench were run again
on the change (below).

Pull bus registers
------------------

In release 1.3 the 41 bus registers behind ``u_pull.u_bus_gate`` fed all four pull buffers
and lay in three clusters up to 1.2 mm apart, between the capture registers' read mux along
the north edge and the buffers in two macro rows. Their branch was the latest of the tree by
0.12 ns, every other tap was padded up to it, and the worst register pair ended on it. Each
target now has its own copy, loaded only with its words and placed at its buffer. The first
layout with the copies (``e10d2cb``) moved the latest branch to the four buffer write enables
behind one gate (3.369 ns against 3.141 ns, R40), which then joined the written-count banks.

=============================================  ====================  ==================================
Figure, slow corner                            Release 1.3           This record (``e0e983f``)
=============================================  ====================  ==================================
bus registers' gates                           1 gate, 41 flops      4 gates, 41 flops each
box of each gate's flops                       about 800 x 1170 um   238 x 16 to 305 x 188 um
latest sink of the bus branch, before padding  3.391 ns              2.080 to 3.096 ns
latest sink of the rest of the tree            3.271 ns              3.236 ns
clock pads, all taps and gates                 234, 1.20 mW          179, see Power by class
worst register pair, ``clk_core``              0.582 ns              0.543 ns
=============================================  ====================  ==================================

In the layout of ``e0e983f`` the worst register pair of ``clk_core`` ran from the command bus
register ``u_bus.g_bus[0].stored[61]``, the latest sink at 3.361 ns, to an entry of the pull
list, 0.057 ns inside the 0.6 ns limit. The command bus registers feed all four command
queues, as the pull bus registers fed the four buffers, and were not split. In the layout of
``eaffd7c``, whose gated blocks lost their enable muxes, the command bus register is still
the latest sink (3.370 ns), but the worst pair of any two domains is 0.433 ns, inside
``clk_qtr`` (``push_in_err`` to ``error_flag[2]`` of target 3), and the worst within
``clk_core`` 0.362 ns, from a capture register to a pull bus copy. That leaves 0.167 ns to the
limit, and the 0.1 ns sought is met by this layout and not by the one before.

Clock pads
----------

The second layout (``1912698``) put every gated branch's pads behind its gate, where a pad
switches only in the cycles that the gate passes, and drew 77.97 mW. Its sign-off failed the
clock slew at the typical corner: a clkbuf_2 pad behind ``u_pull.g_out[0].u_out_gate``
drove that entry's nine registers directly at 161 ps against 150 ps (R43). The layout of
``e0e983f`` puts a gate's pads behind it only where it drives one buffer or one macro clock
pin.

Power by class
--------------

From sign-off's power check (``scripts/power_classes.py``), release 1.3 from its clean
checkout, the others from ``make lp_power`` on the layouts of the commits named. The last
column is the layout without the dead branches, whose netlist lost the enable muxes of the
gated flops.

======================================  ========  ========  ========  ========  ========
Class                                   1.3       e10d2cb   1912698   e0e983f   eaffd7c
======================================  ========  ========  ========  ========  ========
SRAM macros, own power                  5.29      5.28      5.28      5.29      5.29
clock pads                              1.20      1.45      0.45      0.50      0.73
clock lines and taps                    4.64      4.80      4.90      4.90      5.03
clock tree leaves                       4.59      3.67      3.62      3.62      3.55
clock gates                             0.72      1.02      0.94      0.96      0.94
repair buffers, all kinds               9.96      10.52     10.18     9.88      9.41
hold buffers                            0.25      0.16      0.24      0.24      0.36
port buffers                            0.17      0.17      0.18      0.19      0.18
registers, sdfrtp                       3.67      2.36      2.33      2.33      2.32
registers, sdfxtp                       3.68      3.66      3.66      3.65      3.66
registers, sedfxtp and other            1.64      1.55      1.54      1.55      1.53
logic                                   4.32      4.73      4.63      4.71      4.28
macro allowance                         40.00     40.00     40.00     40.00     40.00
total, mW                               80.14     79.37     77.97     77.81     77.28
======================================  ========  ========  ========  ========  ========

The layout of ``e10d2cb`` had every pad in front of its gate. Its 309 pads, 261 of them in
front of gates, drew 1.45 mW, more than release 1.3's, because the 56 new gates' branches
arrive early and are padded to the tree. Moving pads behind the gates saved 1.0 mW of that.
The reset flops behind the gates save 1.3 mW and the leaves below them 1.0 mW. The repair
buffers moved by about 0.5 mW between layouts, in line with the variation seen in release
1.3, and no power recovery was run.
