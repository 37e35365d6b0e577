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
route_depth14   a0d0f10 full sign-off    +0.394     0         +0.045 4,965 (adjusted)  1     37,002          458,695
route_depth12   32e08b9 detailed route   +0.717     0         +0.081 5,051 (adjusted)  0     35,671          439,117
route_ports     ef74dac full sign-off    +0.720     0         +0.031 5,627 (adjusted)  0     35,884          443,422
clock_lines     82f6d9a full sign-off    +0.881     0         +0.063 not recorded      1     34,524 (flow)   463,900
detour_split    60da900 full sign-off    +0.870     0         +0.068 7,505 (adjusted)  0     34,557          464,268
closure_modes   919867a full sign-off    +0.791     0         +0.095 not recorded      0     35,731          467,446
base_spares     7f25626 full sign-off    +1.030     0         +0.086 3,062 (adjusted)  0     37,785          463,149
eco1            f26ac50 full sign-off    +1.029     0         +0.086 \-                0     37,785          463,149
grade91_first   478cd92 detailed route   +0.265     0         +0.107 not recorded      0     not recorded    not recorded
grade91_second  d94859b full sign-off    +0.366     0         +0.095 not recorded      0     37,682          459,733
grade91_third   81e72f7 partial sign-off +0.360     0         +0.095 not recorded      \-    37,744          460,042
grade91_release e57ce5e full sign-off    +0.360     0         +0.095 not recorded      0     37,744          460,042
lp_first        3211f67 full sign-off    +0.922     0         +0.104 1,984 (adjusted)  0     37,725          460,313
lp_rebuffer     \-      routed, power    +0.753     0         +0.106 not recorded      \-    not recorded    not recorded
lp_recover      \-      routed, power    +0.079     0         +0.076 not recorded      \-    not recorded    not recorded
lp_second       aa54679 partial sign-off +0.569     0         +0.112 2,424 (adjusted)  \-    37,463          461,209
lp_third        \-      routed, power    +0.250     0         +0.408 not recorded      \-    not recorded    not recorded
lp_release      f12d530 full sign-off    +0.569     0         +0.112 2,424 (adjusted)  0     37,463          461,209
lp_banks        e10d2cb routed, power    +0.599     0         +0.101 not recorded      \-    not recorded    not recorded
lp_pads_behind  1912698 partial sign-off +0.449     0         +0.102 not recorded      \-    not recorded    not recorded
lp_pads_driven  e0e983f full sign-off    +0.757     0         +0.099 not recorded      0     37,562          469,027
lp_no_dead      eaffd7c partial sign-off +0.497     0         +0.094 not recorded      \-    not recorded    not recorded
compact_first   a76858f global route     +0.269     0         +0.412 949 short         \-    not recorded    not recorded
compact_second  5d32b0e clock tree       \-         \-        \-     1,002 short       \-    not recorded    not recorded
compact_third   663f118 global route     +0.863     0         +0.448 1,053 short       \-    not recorded    not recorded
compact_fourth  25109be global route     +0.364     0         +0.351 666 short         \-    not recorded    not recorded
compact_fifth   bbe5bd9 full sign-off    +0.194     0         +0.097 516 short         3     not recorded    466,000
compact_guard   0138242 post-route rep.  0.000      0         +0.356 516 short         \-    not recorded    not recorded
compact_sixth   585092a global route     +0.977     0         +0.385 646 short         \-    not recorded    not recorded
compact_seventh 713b486 post-route rep.  +0.739     0         +0.230 843 short         \-    not recorded    not recorded
compact_eighth  1d888fa global route     -1.064     \-        +0.369 61 short          \-    not recorded    not recorded
compact_ninth   f3d07fc full sign-off    +1.423     0         +0.100 222 short         0     37,733          456,178
compact_tenth   8a9d8c0 full sign-off    +1.013     0         +0.108 435 short         0     35,624          460,320
eco2_first      a4b47ef clock tree       -0.133     -1.9      +0.343 \-                \-    36,291 (flow)   451,861 (flow)
eco2_g91_first  a4b47ef clock tree       -0.535     \-        +0.371 \-                \-    not recorded    not recorded
eco2_cmp_first  a4b47ef clock tree       -0.029     \-        +0.363 \-                \-    not recorded    not recorded
eco2_g91_slew   a4b47ef clock tree       +0.283     0         +0.348 \-                \-    not recorded    not recorded
eco2_cmp_slew   a4b47ef clock tree       +0.418     0         +0.418 \-                \-    not recorded    not recorded
eco2_lp_margin  aa7325a post-route rep.  +0.479     0         +0.451 \-                \-    not recorded    not recorded
eco2_lp_npc     0693111 full sign-off    +0.493     0         +0.102 \-                1     not recorded    474,040
eco2_lp_rounds  0d9cfe4 global route     +0.575     0         +0.427 \-                \-    not recorded    not recorded
eco2_base       9cc0f9e full sign-off    +0.640     0         +0.075 0 short           0     38,369          466,165
eco2_g91        9cc0f9e full sign-off    +0.228     0         +0.096 4 short           0     38,160          462,462
eco2_lp         9cc0f9e full sign-off    +0.493     0         +0.102 163 short         0     36,283          474,037
eco2_cmp        9cc0f9e full sign-off    +0.500     0         +0.111 977 short         0     35,816          467,676
=============== ======= ================ ========== ========= ====== ================= ===== =============== =====================

The route_depth14 and route_ports rows take sign-off's figures: setup and hold over both
modes and all three corners, the DRC markers of sign-off's deck, and sign-off's placed_cells.
The route_depth12 row takes the flow's own figures, and its DRC count is the router's.
route_ports is depth 12 with a buffer at every port, extraction by the max and min rules and
repeated slew repair after detailed routing. It gave SIGNOFF PASS. Its latest clock sink is
4.301 ns after the pin at the slow corner, against 3.5 ns. The clock_lines and detour_split
rows take sign-off's figures as well, but for the flow's instance count of clock_lines. They
have the clock lines drawn by the flow, and detour_split gave SIGNOFF PASS with its latest
clock sink 3.381 ns after the pin. The overflow of a routed run is the global router's count over its adjusted capacity, where every
edge still had free tracks. closure_modes repairs and checks both modes at both corners in the
flow, with placement by wire length, and gave SIGNOFF PASS (``runs/closure.rst``).

The grade91 rows are at 11.0 ns. grade91_first takes the flow's figures after detailed
routing, and its latest clock sink was 0.054 ns over the limit. grade91_second failed one
slew in sign-off, and grade91_third ran sign-off's slack, electrical, clock, power, IR and
placement checks, which passed (``grade91.rst``). grade91_release is the same layout,
rebuilt and signed off in full from a clean checkout of release 1.2 (``release_1_2.rst``).

The lp rows are the low-power layout at 12.0 ns. lp_first takes sign-off's figures from
``make lp_signoff`` at ``3376b9e``, whose layout inputs are those of ``3211f67``. lp_rebuffer
and lp_recover are the two recovery trials, made in separate work trees with the flow changed
for the low-power layout only and no commit of their own. They take the flow's routed figures
and sign-off's power check alone (79.67 and 79.47 mW against 79.69 mW), and neither change
was kept (``lp.rst``). lp_second leaves ``clk_core`` on the SRAM port gates, in the work tree
at ``aa54679`` with the constraints of ``a9ba66d``, and takes sign-off's slack, electrical,
power, IR, clock, SDC and exception checks (80.14 mW). lp_third adds the grade's leaf
clusters and takes the flow's routed figures and sign-off's power (80.42 mW), and was not
kept. lp_release is lp_second rebuilt from a clean checkout of release 1.3 and signed off in
full, failing only its power goal (``release_1_3.rst``).

lp_banks to lp_no_dead are the register bank gates of release 1.4 (``lp_banks.rst``).
lp_banks takes the flow's routed figures and sign-off's power (79.37 mW). lp_pads_behind puts
every gate's pads behind it and takes the flow's routed figures; its sign-off passed 17
checks and failed the clock slew at the typical corner before it was stopped in DRC
(77.97 mW). lp_pads_driven keeps pads in front of a gate that drives its registers directly,
and its full sign-off passed 28 checks (77.81 mW), failing only on the pending power row with
nothing under it and on the record of release 1.3's power, with 97.39% of branches covered.
lp_no_dead takes the dead branches out of the gated blocks (77.28 mW, 100% of branches) and
takes sign-off's figures from a run of 22 checks without bench, mutants, gate-level
simulation, DRC and LVS, which the release run made.

The compact rows are the compact derivative at 12.0 ns (``compact.rst``). Their overflow is
the count of routing cell edges whose wires outnumber their tracks at the end of the route
stage, or of the first global route for compact_second, which was judged there alone. Rows
that stop at global route or post-route repair take the flow's figures of the stage that
stopped. compact_fifth, compact_ninth and compact_tenth take sign-off's figures, compact_fifth
failing on three DRC markers and two slews, the other two passing. compact_ninth failed its
hand-off check on one model arc, and compact_tenth, the layout of the derivative, keeps the
weak hold buffer of that arc out of its repairs.

The eco2 rows are the layouts of ECO 2's copy (``eco2.rst``). The first five were made in the
work tree on top of ``a4b47ef``, before ECO 2's first commit. The first three used the first
form of the push arbiter mend and stopped at the clock tree stage on ``push_ready`` paths.
eco2_g91_slew and eco2_cmp_slew stopped there on
14 and 6 slews over the limit, eco2_lp_margin in post-route repair on slews of up to 3.25 ns,
eco2_lp_npc in sign-off's DRC on one npc.2 marker, and eco2_lp_rounds at global route with one
slew left after eight rounds. Rows that stop take the flow's figures of the stage that
stopped, and the full sign-off rows take sign-off's. Their overflow is the count of routing
cell edges short of tracks at the end of the route stage.

Records:

* ``synth_first.rst``: the first full-size synthesis at CQ_DEPTH 16, the trial placement, the
  queue-depth sweep and the synthesis margin for scan flops.
* ``place_depth14.rst``: the placement at CQ_DEPTH 14 that the trial netlist rests on.
* ``route_first.rst``: the first routed layout and full sign-off at depth 14, the insertion
  delay miss, and the change to depth 12.
* ``signoff_depth12.rst``: the two full sign-off runs on the depth-12 layout, the second one
  SIGNOFF PASS.
* ``clock_taps.rst``: the clock lines drawn by the flow, the structures tried, the review of
  the result and the insertion delay before and after.
* ``signoff_trunk.rst``: the two full sign-off runs with the clock lines, the second one
  SIGNOFF PASS.
* ``spares.rst``: the base with spare cells against release 1.0, and its sign-off.
* ``release_1_3.rst``: the clean-checkout run of release 1.3, the four sign-offs, the
  hand-offs of ECO 1, grade 91 and the low-power layout, and the planted-fault repairs.
* ``release_1_2.rst``: the clean-checkout run of release 1.2, the three sign-offs and the
  hand-off of ECO 1 and of grade 91.
* ``release_1_1.rst``: the clean-checkout run of release 1.1, both sign-offs and the ECO's hand-off.
* ``eco1.rst``: ECO 1 in metal on that base, the faults its checks found on the way, and its
  sign-off.
* ``grade91.rst``: speed grade 91 at 11.0 ns, its path classes before and after, the
  placement gate, the insertion delay and slew fixes, its sign-off and hand-off.
* ``lp.rst``: the low-power layout, its power by class before and after, the macro gates'
  tree budget and timing, the repair buffering and the two recovery trials, its sign-off, and
  the mixed-traffic estimate of the macros.
* ``lp_banks.rst``: the register bank gates of the low-power layout, the reset flop table with
  load activity, the pull bus copies, the clock pads behind the gates, and power by class.
* ``compact.rst``: the compact derivative's floor plan against ten layouts judged at global
  route, its channels, its sign-off beside the base and ECO 1, and power by class.
* ``eco2.rst``: ECO 2, the push arbiter's mend and its timing, the ring handshake's bounds
  and crossings in every layout, the flow changes it needed, and the sign-off of the four
  layouts.
* ``mutants.rst``: the survivor of sign-off's default mutant draw and the test that now
  catches it.
* ``signoff.csv``: the figures that ``signoff run --record`` wrote on the detour_split
  layout; the sign-off command generates it.
