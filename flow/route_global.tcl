source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/8_cts.odb
setup_timing
read_constraints_with_tree

# global route
set_routing_adjustments

global_route -verbose -congestion_report_file $reports/9_route_global.congestion.rpt

estimate_parasitics -global_routing
report_placement 9_route_global_first " before repair"
check_modes 9_route_global_first

# timing repair on routed estimates
# Both modes are repaired at both corners. The buffers that repair adds get routes of their
# own, which can detour round the macros and break the slew limit again, so the routes are
# repaired again for a few rounds, each time for the kind of violation that is left. Setup
# is rebuilt in a later round only if it fails, because each rebuild moves the buffers of
# the critical nets and their routes with them.
set repairs {electrical setup hold}
set electrical_report 9_route_global_first.electrical.func_slow.txt
for {set round 1} {$round <= $route_global_rounds} {incr round} {
  global_route -start_incremental
  if {"electrical" in $repairs} {
    split_detours $reports/$electrical_report
    repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  }
  if {"setup" in $repairs} {
    repair_timing -setup -setup_margin $setup_margin
  }
  if {"hold" in $repairs} {
    repair_timing -hold -hold_margin $hold_margin
  }
  set_placement_padding -masters $routed_padded_cells -left $tie_padding -right $tie_padding
  detailed_placement
  global_route -end_incremental -congestion_report_file $reports/9_route_global.congestion_repaired.rpt

  # The SRAM inputs carry a gate area only in the run-time LEF copies, so their nets are
  # protected here like any other.
  repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  check_placement -verbose
  global_connect

  estimate_parasitics -global_routing
  if {[llength [check_modes 9_route_global_round_$round]] == 0} {
    break
  }
  set repairs [dict keys $miss_kinds]
  set electrical_report 9_route_global_round_$round.electrical.func_slow.txt
}
check_antennas -report_file $reports/9_route_global.antennas.rpt

report_placement 9_route_global
set misses [check_modes 9_route_global]

write_db $results/9_route_global.odb
stop_on_misses 9_route_global $misses
