source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/7_scan_stitch.odb
setup_timing

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# port buffers
# Every port that meets logic gets a buffer of its own beside its pin, so that the cells
# behind it see a known driver and load. Buffers that synthesis or repair put there count.
# The new ones are held, since timing repair would otherwise take some of them out again.
proc is_buffer {master_name} {
  regexp {__(buf|bufbuf|clkbuf|inv|clkinv|dlygate[0-9a-z]*|clkdlybuf[0-9a-z]*|dlymetal[0-9a-z]*)_[0-9]+$} $master_name
}

set buffer_master [[ord::get_db] findMaster $port_buffer_cell]
set core [$block getCoreArea]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [string match clk_* [$bterm getName]] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0 || [llength [lmap iterm $iterms {expr {[is_buffer [[[$iterm getInst] getMaster] getName]] ? [continue] : $iterm}}]] == 0} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master port_buffer_$added]
  set inner [odb::dbNet_create $block port_buffer_${added}_net]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $inner
  }
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
  set y [expr {min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set_dont_touch [get_cells port_buffer_$added]
  incr added
}
puts "cts: $added port buffers added"

# divider gates at the root
set clock_pin [[lindex [[$block findBTerm clk_core] getBPins] 0] getBBox]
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

# clock taps and lines
source [file join [file dirname [info script]] clock_taps.tcl]
set_placement_padding -masters $padded_cells -left $tie_padding -right $tie_padding
detailed_placement
estimate_parasitics -placement

# leaves below the taps
set cluster_args {}
if {[llength $clock_leaf_clusters]} {
  lassign $clock_leaf_clusters cluster_sinks cluster_diameter
  set cluster_args [list -sink_clustering_size $cluster_sinks -sink_clustering_max_diameter $cluster_diameter]
}
clock_tree_synthesis {*}$::env(CTS_ARGS) {*}$cluster_args -clk_nets $clock_tap_nets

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

# tap padding
set_placement_padding -masters $padded_cells -left $tie_padding -right $tie_padding
detailed_placement
estimate_parasitics -placement
source [file join [file dirname [info script]] clock_pads.tcl]

set_placement_padding -masters $padded_cells -left $tie_padding -right $tie_padding
detailed_placement
estimate_parasitics -placement
report_placement 8_cts_tree " before repair"

# timing repair
# Both modes are repaired together at both corners, so that the shift and capture paths of
# the shift mode get their hold repair alongside the functional paths.
repair_design
repair_timing -setup -setup_margin $setup_margin

# The setup repair resizes and rebuffers after the electrical repair has run, and can leave a
# driver it weakened over the slew limit, so the electrical repair runs again before hold.
repair_design
repair_timing -hold -hold_margin $hold_margin

# legalization
set_placement_padding -masters $padded_cells -left $tie_padding -right $tie_padding
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
report_placement 8_cts
set misses [check_modes 8_cts]

write_db $results/8_cts.odb
stop_on_misses 8_cts $misses
