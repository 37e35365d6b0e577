source [file join [file dirname [info script]] common.tcl]

read_timing
read_db $results/5_place_global.odb
setup_timing

# electrical repair
estimate_parasitics -placement
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI
repair_design

# spare cells
# They come after the repair, so that no repair step ties or buffers their inputs, and before
# legalization, which gives them sites among the logic.
source [file join [file dirname [info script]] spares.tcl]

# legalization
# A tie cell that abuts some cells breaks the npc.2 rule, so it keeps a site free on each side.
set_placement_padding -masters $padded_cells -left $tie_padding -right $tie_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_placement 6_place_detail

write_db $results/6_place_detail.odb
write_def $results/6_place_detail.def

# congestion estimate
# The global route is not kept. It only shows whether the placement will route.
set_routing_adjustments
global_route -allow_congestion -verbose -congestion_report_file $reports/6_place_detail.congestion.rpt
