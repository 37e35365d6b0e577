# kit
set rc_script $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
set site unithd
set tap_master sky130_fd_sc_hd__tapvpwrvgnd_1
set tie_cell sky130_fd_sc_hd__conb_1
set dont_use_cells {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_*}

# speed grade
# CORE_PERIOD selects the grade, as in the constraints, and is 12.0 ns when unset.
set core_period 12.0
if {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
  set core_period $::env(CORE_PERIOD)
}

# layout
# LAYOUT_NAME names a layout that shares its core period with another but has settings of its
# own, such as the low-power layout (lp) and the compact derivative (compact) at 12.0 ns.
# Unset, the core period names the layout.
set layout_name [dict get {12.0 base 11.0 grade91} $core_period]
if {[info exists ::env(LAYOUT_NAME)] && $::env(LAYOUT_NAME) ne ""} {
  set layout_name $::env(LAYOUT_NAME)
}
if {$layout_name ni {base grade91 lp compact}} {
  error "unknown layout '$layout_name'"
}

# design
set top cbus
set pull_master sky130_sram_2kbyte_1rw1r_32x512_8
set push_master sky130_sram_1kbyte_1rw1r_32x256_8
set target_names {qdr0 qdr1 dram hash}
set target_slots {qdr0 {A west} qdr1 {A east} dram {B west} hash {B east}}

# floorplan
set compact [expr {$layout_name eq "compact"}]

# The compact derivative's repairs keep off clkdlybuf4s50_1, whose weak output in front of a
# port buffer made the timing model of qdr0_cmd_valid 11.1 ps more pessimistic than the block
# at the slow corner, over the hand-off check's 10 ps.
if {$compact} {
  lappend dont_use_cells sky130_fd_sc_hd__clkdlybuf4s50_1
}

# The compact derivative has the slot of the next chip floorplan, and its utilization is the
# one that its netlist gives in that slot. Its pair gaps are kept for wires and the side pins,
# closed to cells. Its east margin is narrower than the west one, because the first
# arrangement's global route used 22 of the 162 tracks of a 51 um east margin beside row B
# while the middle column overflowed there, and the west margin also carries the clock lines.
# Its push buffers stand with their tops level with the pull buffers', because the 14 um notch
# above a shorter push buffer was where the middle column's wires turned and overflowed. Its
# rows have columns of their own: beside row B the middle column takes 14 um of the east
# margin, which carried 14 nets over 94 tracks there while the column overflowed, and beside
# row A the pair gaps, whose side pins overflowed, take 14 um of the middle column, which was
# 41% used there. The pair gaps of both rows then carried 45 to 62 nets over 44 to 67 tracks
# and overflowed most at row A's east gap, so they widen (A west, A east, B west, B east:
# 27.6, 27.6, 34.5 and 27.6 um), from row A's middle column and row B's west margin and
# middle column. With gaps of 20.7 um that global route filled past their tracks the detailed
# router took 2-pin nets across them on detours of 1,600 to 1,800 um for 440 to 470 um, whose
# slews broke 0.675 ns, while row B's middle column was 61% used.
set core_utilization [expr {$compact ? 0.574 : 0.46}]
set frozen_die [expr {$compact ? {2552.000 1595.000} : {2853.480 1783.425}}]
set aspect_ratio 1.6
set core_margin 10
set tap_area_ratio 0.0168
set south_band 60
set row_channel 100
set west_margin [expr {$compact ? {A 50 B 36} : 140}]
set east_margin [expr {$compact ? {A 27 B 13} : 140}]
set column_min [expr {$compact ? 60 : 120}]
set pair_gap [expr {$compact ? {A {27.6 27.6} B {34.5 27.6}} : 40}]
set blocked_gap_max [expr {$compact ? 35 : 0}]
set pull_orient MX
set push_orient R0
set align_macro_tops $compact
set macro_halo 5
set driver_strip [expr {$compact ? 10 : 20}]
set gcell_pitch 6.9
set top_edge_window {0.8 1.5}

# pins
set pin_layer_vertical met2
set pin_layer_horizontal met3
set pin_length 2.0
set north_middle_width 240
set corner_keep 30
set scan_pins_between_rows $compact

# routing layers
set signal_layers met1-met4
set clock_layers met3-met4

# scan
set scan_enable_port scan_en
set scan_map {
  dfxtp sdfxtp dfxbp sdfxbp dfrtp sdfrtp dfrtn sdfrtn dfrbp sdfrbp dfstp sdfstp dfsbp sdfsbp
  dfbbp sdfbbp dfbbn sdfbbn edfxtp sedfxtp edfxbp sedfxbp
}

# taps
# The compact derivative's pair gaps hold wires only, so the row pieces in them go.
set tap_distance 14
set row_min_width [expr {$compact ? 25 : 0}]

# power grid
set power_net VPWR
set ground_net VGND
set rail_width 0.48
set strap_met4_width 1.6
set strap_met4_pitch 55.2
set strap_met4_offset 13.8
set strap_met5_width 3.0
set strap_met5_pitch 54.4
set strap_met5_offset 13.6

# global placement
set place_density 0.55

# detailed placement
# The tie cell breaks the kit's npc.2 spacing beside some cells, so it keeps a site free on
# either side in every legalization. o21ai_0 does the same beside and2_0, and is padded in
# the legalizations after the clock tree only, because padding it from global placement on
# moved the whole placement and put 0.3 ns on the latest clock sink. In the compact derivative
# and2_0 broke npc.2 beside three clkbuf_1 hold buffers, so it is padded there too. In the
# low-power layout of ECO 2 it broke npc.2 beside an o21ai_1, and padded from the global
# route on it kept that stage's repair from converging, so there it is padded only in the
# post-route repair stage, whose legalization moves just the cells that abut.
set padded_cells {sky130_fd_sc_hd__conb_1}
set routed_padded_cells [concat {sky130_fd_sc_hd__conb_1 sky130_fd_sc_hd__o21ai_0} \
  [expr {$compact ? {sky130_fd_sc_hd__and2_0} : {}}]]
set final_padded_cells [expr {$layout_name eq "lp" ? {sky130_fd_sc_hd__and2_0} : {}}]
set tie_padding 1
# Cells stay out of the compact derivative's vertical channels, so no pin access needs their
# met2 and met4 tracks, which the outline is short of. Its channels keep every track, and the
# bands above, between and below the macro rows take the base's 35% and 10% off, since a
# band's adjustment multiplies the layer's.
set congestion_adjustment [expr {$compact ? {met1 0.45 met2 0.0 met3 0.1 met4 0.0} : {met1 0.45 met2 0.35 met3 0.1 met4 0.1}}]
set band_adjustment [expr {$compact ? {met2 0.35 met4 0.1} : {}}]
# The sixth arrangement's global route overflowed where the channels' wires enter the bands,
# so a band's adjustment starts three routing cells from the macro row.
set band_mouth [expr {$compact ? 20.7 : 0}]

# spare cells
# Each group shares one tie cell, whose low output ties every spare input. The register groups
# sit where a later fix to the ring registers is most likely and hold more gates of the kinds
# that a read or reset change takes.
set spare_prefix spare
set spare_register_group {
  sky130_fd_sc_hd__a21o_2 6 sky130_fd_sc_hd__and2_2 4 sky130_fd_sc_hd__or2_2 2
  sky130_fd_sc_hd__nand2_2 2 sky130_fd_sc_hd__nor2_2 2 sky130_fd_sc_hd__nor4_2 1
  sky130_fd_sc_hd__and4_2 1 sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__mux2_2 2
  sky130_fd_sc_hd__xor2_2 1 sky130_fd_sc_hd__buf_4 1 sky130_fd_sc_hd__buf_8 1
  sky130_fd_sc_hd__diode_2 2
}
set spare_general_group {
  sky130_fd_sc_hd__a21o_2 2 sky130_fd_sc_hd__and2_2 2 sky130_fd_sc_hd__or2_2 1
  sky130_fd_sc_hd__nand2_2 2 sky130_fd_sc_hd__nor2_2 2 sky130_fd_sc_hd__nor4_2 1
  sky130_fd_sc_hd__inv_2 2 sky130_fd_sc_hd__mux2_2 1 sky130_fd_sc_hd__xor2_2 1
  sky130_fd_sc_hd__buf_4 1 sky130_fd_sc_hd__buf_8 1 sky130_fd_sc_hd__diode_2 2
}
set spare_register_anchors {
  csr {u_csr.*}
  ring_resp {u_ring_resp.*}
  ring_node {u_ring_node.*}
}
set spare_general_anchors {
  ports_west {g_port?[012]?.*}
  port_3 {g_port?3?.*}
  port_4 {g_port?4?.*}
  ports_east {g_port?[567]?.*}
  arbiter {u_arb.*}
  bus {u_bus.*}
  queue_0 {g_target?0?.u_queue.*}
  queue_1 {g_target?1?.u_queue.*}
  queue_2 {g_target?2?.u_queue.*}
  queue_3 {g_target?3?.u_queue.*}
}
set spare_grid_pitch 350
set spare_grid_clearance 175
set spare_grid_radius 60
set spare_grid_min_cells 50
set spare_macro_clearance 20
set spare_row_cells 8

# scan stitching
set scan_chain_count 16
set scan_domain_order {half qtr core ring}
set ring_domain ring
set divider_domains {*u_half_gate* half *u_qtr_gate* qtr *u_ring_mux* ring}
set sync_first_pattern *sync_stage1*
set sync_second_pattern *sync_stage2*
set scan_strip_height 30
set lockup_cell sky130_fd_sc_hd__dlxtn_1

# ports
set port_buffer_cell sky130_fd_sc_hd__buf_2

# clock tree
set divider_gates {*u_half_gate* *u_qtr_gate*}
set divider_spacing 8
set setup_margin 0.0
set hold_margin 0.1
set clock_insertion_limit 3.5
set clock_sink_slew 0.2
set clock_buffer_steps {
  sky130_fd_sc_hd__buf_1 sky130_fd_sc_hd__buf_2 sky130_fd_sc_hd__buf_4 sky130_fd_sc_hd__buf_6
  sky130_fd_sc_hd__buf_8 sky130_fd_sc_hd__buf_12 sky130_fd_sc_hd__buf_16
}
set clock_skew_limit 0.6

# Leaf clusters of the tree builder, as sinks and diameter in um, or empty for its own. In the
# 11.0 ns grade the pull engine's bus gate clocks registers up to 1,040 um apart, and the
# builder's own clusters of two to seven sinks stacked five levels below it, 0.05 ns over
# the insertion limit. Clusters of up to 32 sinks within 300 um take 0.11 ns off that branch.
set clock_leaf_clusters [dict get {base {} grade91 {32 300} lp {} compact {}} $layout_name]
set clock_line_cell sky130_fd_sc_hd__clkinv_16
set clock_tap_cell sky130_fd_sc_hd__clkinv_16
set clock_tap_even_cell sky130_fd_sc_hd__clkbuf_16
set clock_tap_region 400
set clock_gate_region 400
set clock_local_taps 3
set clock_gate_tap_size 12
set clock_lone_gate_span 600
set clock_line_spacing 900
set clock_line_margin_x [expr {$compact ? 30 : 70}]
set clock_ring_mux *u_ring_mux*
set clock_pad_cells {
  sky130_fd_sc_hd__clkdlybuf4s50_2 sky130_fd_sc_hd__clkdlybuf4s25_2 sky130_fd_sc_hd__clkdlybuf4s15_2
  sky130_fd_sc_hd__clkbuf_2
}
set clock_pad_window 0.1
set clock_pad_tolerance 0.06
set clock_pad_passes 3
# The low-power layout pads a gate's branch behind the gate, where a pad only switches in the
# cycles that the gate passes, and takes the earlier gate clock out of the enable's slack.
set clock_pad_behind_gates [dict get {base 0 grade91 0 lp 1 compact 0} $layout_name]

# global route
set route_global_rounds 6
set antenna_iterations 5
set antenna_ratio_margin 30

# detailed route
set rcx_rules [dict create \
  slow $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre \
  fast $::env(PDK_ROOT)/sky130A/libs.tech/openlane/rules.openrcx.sky130A.min.calibre]
set route_slew_margin 20
set route_cap_margin 10
set route_repair_rounds 5
set detour_ratio 3
set detour_min_spread 150
set detour_buffer sky130_fd_sc_hd__buf_8

# post-route repair
# The compact derivative's and the low-power layout's repairs mend only the nets over the
# slew guard. With the route stages' 20% margin the derivative's first round took 177 nets
# under that margin and routed 375 nets again, and the low-power layout's took 124 and routed
# 250 again, and in both the new wires broke the guard on other nets.
set repair_rounds 3
set repair_slew_margin [expr {$layout_name in {lp compact} ? 0 : $route_slew_margin}]

# Sign-off's extraction read the 11.0 ns grade's slowest slew 9% above the flow's, 0.776 ns
# against 0.71 ns on a 0.18 pF wire to a push buffer's address pin. The grade's repair stage
# therefore holds slews to 90% of the constraints' 0.75 ns, and so does the low-power
# layout's, whose nets lose buffers. The compact derivative's first sign-off read two
# repair buffer inputs at 0.760 and 0.757 ns, so it does the same. The base keeps their limit.
set repair_max_slew [dict get {base {} grade91 0.675 lp 0.675 compact 0.675} $layout_name]
set repair_setup_margin 0.0
set repair_hold_margin 0.02

# fill
set fill_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
