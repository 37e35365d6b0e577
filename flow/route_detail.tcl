source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/9_route_global.odb
setup_timing
read_constraints_with_tree

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/10_route_detail.drc.rpt -verbose 1

# electrical repair on extracted wires
# Nets into the side pins of the macros detour around the crowded gaps of each pair, and
# the router's antenna repair adds load, so slew is repaired again on extracted wires and
# the changed nets are routed again, for a few rounds at most.
file delete {*}[glob -nocomplain $reports/10_route_detail.electrical_*.txt]
for {set round 1} {1} {incr round} {
  extract_corners 10_route_detail
  set report $reports/10_route_detail.electrical_$round.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $report
  set file [open $report]
  set violations [regexp -all {VIOLATED} [read $file]]
  close $file
  puts "route_detail: round $round, $violations pins over their slew, capacitance or fanout limit"
  if {$round > $route_repair_rounds} {
    break
  }

  set before [net_pins]
  set resized [size_up_clock_drivers]
  if {$violations == 0 && $resized == 0} {
    break
  }
  global_route -start_incremental
  split_detours $report
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  set_placement_padding -masters $routed_padded_cells -left $tie_padding -right $tie_padding
  detailed_placement
  check_placement -verbose
  global_connect

  set rerouted [clear_changed_wires $before]
  puts "route_detail: round $round, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/10_route_detail.drc.rpt -verbose 1
}

write_db $results/10_route_detail.odb
