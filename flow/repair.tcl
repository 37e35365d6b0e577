source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/10_route_detail.odb
setup_timing
read_constraints_with_tree
read_parasitics 10_route_detail

# planted faults
# A test may hand in a script that breaks the routed database, to show that the repair
# below finds and mends it.
if {[info exists ::env(REPAIR_PLANT)] && $::env(REPAIR_PLANT) ne ""} {
  source $::env(REPAIR_PLANT)
}

# slew guard
if {$repair_max_slew ne ""} {
  foreach mode $modes {
    set_mode $mode
    set_max_transition $repair_max_slew [current_design]
  }
  set_mode func
}

set block [ord::get_db_block]
lassign [split $signal_layers -] bottom_layer top_layer

# npc spacing
# Cells padded from this stage on that abut a neighbour are moved by one legalization, and
# the nets of every cell that moved are routed again.
set spaced 0
if {[llength $final_padded_cells]} {
  set before [net_pins]
  global_route -start_incremental
  set_placement_padding -masters [concat $routed_padded_cells $final_padded_cells] \
    -left $tie_padding -right $tie_padding
  detailed_placement
  check_placement -verbose
  global_connect
  set spaced [clear_changed_wires $before]
  puts "repair: $spaced nets routed again for the spacing of $final_padded_cells"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/11_repair.drc.rpt -verbose 1
  extract_corners 11_repair
}
set misses [check_modes 11_repair_before]

# A clean database is handed on as it is, so that the stages after this one are not redone.
if {[llength $misses] == 0 && $spaced == 0} {
  puts "repair: no violation in any mode at any corner, database unchanged"
  file copy -force $results/10_route_detail.odb $results/11_repair.odb
  foreach corner $corners {
    file copy -force $results/10_route_detail.$corner.spef $results/11_repair.$corner.spef
  }
  exit
}

# repair rounds
# Sizing and buffering on extracted wires, in both modes at both corners, then legalization,
# routing of the changed nets and extraction again.
for {set round 1} {$round <= $repair_rounds && [llength $misses]} {incr round} {
  set before [net_pins]
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $route_cap_margin
  repair_timing -setup -setup_margin $repair_setup_margin
  repair_timing -hold -hold_margin $repair_hold_margin
  set_placement_padding -masters [concat $routed_padded_cells $final_padded_cells] \
    -left $tie_padding -right $tie_padding
  detailed_placement
  check_placement -verbose
  global_connect

  set rerouted [clear_changed_wires $before]
  puts "repair: round $round, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/11_repair.drc.rpt -verbose 1

  extract_corners 11_repair
  set misses [check_modes 11_repair_round_$round]
}

set misses [check_modes 11_repair]
write_db $results/11_repair.odb
stop_on_misses 11_repair $misses
