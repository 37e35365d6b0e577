source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/10_route_detail.odb
setup_timing
read_constraints_with_tree
read_parasitics 10_route_detail

# planted faults
# A test may hand in a script that breaks the routed database, to show that the repair
# below finds and mends it.
if {[info exists ::env(ECO_PLANT)] && $::env(ECO_PLANT) ne ""} {
  source $::env(ECO_PLANT)
}

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer
set misses [check_modes 11_eco_before]

# A clean database is handed on as it is, so that the stages after this one are not redone.
if {[llength $misses] == 0} {
  puts "eco: no violation in any mode at any corner, database unchanged"
  file copy -force $results/10_route_detail.odb $results/11_eco.odb
  foreach corner $corners {
    file copy -force $results/10_route_detail.$corner.spef $results/11_eco.$corner.spef
  }
  exit
}

# repair rounds
# Sizing and buffering on extracted wires, in both modes at both corners, then legalization,
# routing of the changed nets and extraction again.
for {set round 1} {$round <= $eco_rounds && [llength $misses]} {incr round} {
  set before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $route_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $eco_hold_margin
  set_placement_padding -masters $routed_padded_cells -left $tie_padding -right $tie_padding
  detailed_placement
  check_placement -verbose
  global_connect

  set rerouted [clear_changed_wires $before]
  puts "eco: round $round, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/11_eco.drc.rpt -verbose 1

  extract_corners 11_eco
  set misses [check_modes 11_eco_round_$round]
}

set misses [check_modes 11_eco]
write_db $results/11_eco.odb
stop_on_misses 11_eco $misses
