source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/7_scan_stitch.odb
setup_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# divider gates at the root
# The tree builder moves the gates into its own tree. Held at the pin, they added 0.2 ns
# to the insertion delay of every domain, so they are only placed there to start from.
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
set core [$block getCoreArea]
set x [expr {[$core xMin] + round($divider_spacing * $dbu)}]
foreach pattern $divider_gates {
  set matches [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] $pattern]
  if {[llength $matches] != 1} {
    error "divider gate $pattern: [llength $matches] instances match"
  }
  set gate [$block findInst [lindex $matches 0]]
  $gate setLocation $x [$clock_pin yMin]
  $gate setPlacementStatus PLACED
  set x [expr {$x + [[$gate getMaster] getWidth] + round($divider_spacing * $dbu)}]
}
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement

# clock tree
estimate_parasitics -placement
clock_tree_synthesis {*}$::env(CTS_ARGS)

read_constraints_with_tree

# leaf slew
# The builder aims the leaves at the library's slew, which leaves some register clock
# pins just over the sign-off limit at the typical corner once routed. Their drivers are
# sized up a step at a time until every register clock pin is within the aim at the slow one.
estimate_parasitics -placement
for {set round 0} {$round < 3} {incr round} {
  if {[size_up_clock_drivers] == 0} {
    break
  }
  estimate_parasitics -placement
}

set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement
estimate_parasitics -placement
report_placement 8_cts_tree " before repair"

# timing repair
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# legalization
set_placement_padding -masters $tie_cell -left $tie_padding -right $tie_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_placement 8_cts
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 3 \
  -corner fast > $reports/8_cts.hold.txt
report_worst_slack -min -digits 3

write_db $results/8_cts.odb
