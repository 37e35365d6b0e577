Runs
====

One row for each run that decided something. Slacks are at ss_100C_1v60 with the 5% derate,
10% on the SRAMs and 0.36 ns setup uncertainty, with ideal clocks until a clock tree exists.
Hold, overflow and DRC are blank where the stage was not reached. The overflow of a placement
run is the global-route estimate that the detailed placement stage makes for congestion only.

=============== ======= ================ ========== ========= ====== ================= ===== =============== =====================
Run             Commit  Stage reached    WNS (ns)   TNS (ns)  Hold   Overflow (tracks) DRC   Instances       Area (cells, um2)
=============== ======= ================ ========== ========= ====== ================= ===== =============== =====================
synth_first     8629818 detailed place   +0.322     0         \-     2,754             \-    33,073          not recorded
place_depth14   efdcaba detailed place   +0.140     0         \-     2,562             \-    30,747          406,168
=============== ======= ================ ========== ========= ====== ================= ===== =============== =====================

Records:

* ``synth_first.rst``: the first full-size synthesis at CQ_DEPTH 16, the trial placement, the
  queue-depth sweep and the synthesis margin for scan flops.
* ``place_depth14.rst``: the placement at CQ_DEPTH 14 that the trial netlist rests on.
