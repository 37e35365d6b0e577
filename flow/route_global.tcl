source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/8_cts.odb
setup_timing
read_constraints_with_tree

# global route
foreach {layer adjustment} $congestion_adjustment {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -verbose -congestion_report_file $reports/9_route_global.congestion.rpt

estimate_parasitics -global_routing
report_placement 9_route_global_first " before repair"

# timing repair on routed estimates
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
set_placement_padding -masters $routed_padded_cells -left $tie_padding -right $tie_padding
detailed_placement
global_route -end_incremental -congestion_report_file $reports/9_route_global.congestion_repaired.rpt

# antennas
# The SRAM inputs carry a gate area only in the run-time LEF copies, so their nets are
# protected here like any other.
repair_antennas -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $reports/9_route_global.antennas.rpt
check_placement -verbose
global_connect

estimate_parasitics -global_routing
report_placement 9_route_global
report_worst_slack -min -digits 3

write_db $results/9_route_global.odb
