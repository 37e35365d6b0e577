First routed layout and full sign-off
=====================================

The flow was taken past placement for the first time at commit ``a0d0f10`` (CQ_DEPTH 14): scan
stitching into 16 chains, the clock tree with setup and hold repair at the slow and fast
corners, global and detailed routing on met1 to met4, antenna repair and the GDS merge. The
whole sign-off then ran once on that layout (``signoff run signoff/cbus.toml -j 12``, about
25 minutes).

Flow figures
------------

================================= ============= ============= =============================
Figure                            CQ_DEPTH 14   CQ_DEPTH 12   Limit
================================= ============= ============= =============================
Worst setup slack, slow corner    +0.328 ns     +0.717 ns     0
Worst hold slack                  +0.110 ns     +0.081 ns     0
Router violations                 0             0             0
Instances (no tap, fill, decap)   37,010        35,671        about 34,000
Utilization                       47.82%        47.95%
clk_core latest sink, slow        4.125 ns      4.563 ns      3.5 ns
clk_half latest sink, slow        4.083 ns      4.289 ns      3.5 ns
clk_qtr latest sink, slow         3.965 ns      4.329 ns      3.5 ns
Worst skew, within a domain       0.415 ns      0.583 ns      0.6 ns
Worst skew, on crossing paths     0.375 ns      0.359 ns      0.6 ns
================================= ============= ============= =============================

The depth-12 column is the same flow on the RTL of commit ``32e08b9``, run in a clean clone.
Skew is the capture less the launch latency on register paths, taken from the flow's clock
report (``flow/clock_report.tcl``), one corner a session.

The placement estimate of 2,900 instances for the tree, port buffers and repair was low: the
count grew by 6,263 from placement to the final layout at depth 14. So the queue depth was
lowered to 12, the least that the range allows, which gives 35,671.

Sign-off at depth 14
--------------------

Every check passed but five (crossings, structure, electrical, drc and record)::

  PASS  slack        42 of 42 items passed
  PASS  clocks       19 of 19 items passed
  PASS  routing      6 of 6 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          11 of 11 items passed
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  PASS  coverage     3 of 3 items passed
  FAIL  crossings    4 of 5 items passed
        fail qualified/u_ring_node.req_write: scan_out[15] takes u_ring_node.req_wdata with no select ...
  OPEN  structure    5 of 6 items passed
        fail latch: 2 latches not listed under [[allow]] what = "latch": scan_lockup_1_0, scan_lockup_1_1
  FAIL  electrical   16 of 19 items passed
        fail slew/func/ss_100C_1v60: 6 pins over; worst antbuf70737/A 0.8287 ns (at most 0.75)
        fail port_buffers: 93 ports meet logic with no buffer or pad between: cmd_ready[4], cmd_valid[2] ...
  FAIL  drc          3 of 4 items passed
        fail rule/npc.2: 1 of 'npc.2 : min. npc spacing ...' at (711.24, 1154.77) in cbus
  ERROR record       runs/signoff.csv has no row for cbus
  SIGNOFF FAIL cbus (not signed off): 25 passed; failed: crossings, drc, electrical, record; open: structure

Sign-off's figures from that run: setup slack +0.394 ns and hold slack +0.045 ns (shift mode,
ff_n40C_1v95), clock latency 3.887 ns and clock skew 0.491 ns as sign-off measures them,
port skew 0.289 ns, 37,002 placed cells at 47.82%, 96.3 mW of which 62.5 mW is the SRAMs' stated
5 mW each and their Liberty, and a static IR drop of 0.06%. The drop is fed over every met5
strap, since no bump positions are given, so it shows little and is an estimate.

The crossing is the ring-domain scan chain, whose last flop drives ``scan_out[15]``. The
output is read only in shift mode, so the configuration now names it as a crossing of the
scheme other. The lockup latches are now allowed with their reason. A run of those two checks
alone on the same layout then passed. The slew misses sit behind antenna buffers that were
added after the last electrical repair, and 93 ports reach logic without a buffer because the
flow buffers only some of them. The npc.2 marker is a tie cell beside another cell, left by a
legalization that ran without the tie padding. These three stay in ``signoff/pending`` for the
next flow change, with the missing record, which waits for a full run on the current RTL.

Own checks on the same layout
-----------------------------

* ``make scan_shift``: 16 chains, 9,231 flops, 2 lockup latches, every flop read back in
  place; the two bad netlists fail.
* The insertion delay misses 3.5 ns in every synchronous domain at the slow corner. The tree
  builder's stock tree does not follow the planned trunk up the west margin, and the latest
  sinks sit in the north band's middle, about 3 mm from the pin. This is listed as pending.

Not run: sign-off on the depth-12 layout. Its figures above are the flow's own.
