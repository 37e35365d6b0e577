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
proc net_pins {} {
  set pins [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend names [$inst getName]/[[$iterm getMTerm] getName]@[$inst getLocation]/[$inst getOrient]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# detoured nets
# A net that the router takes far round a crowded macro gap can break the slew limit behind a
# driver that can grow no further, and repair_design, which judges wires by their estimate,
# leaves it so. Such a net gets a buffer at the corner of its wire farthest from its pins,
# which splits it about in half.
proc split_detours {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set split {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set net [$block findNet [get_full_name [get_nets -of_objects [get_pins [string map {[ \\[ ] \\]} $name]]]]]
    if {$net eq "NULL" || [$net getWire] eq "NULL" || [$net getName] in $split} {
      continue
    }
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], 50 * $dbu)}]
    set wire [$net getWire]
    if {[$wire getLength] < $::detour_ratio * $spread} {
      continue
    }
    set box [$wire getBBox]
    set center_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set x [expr {abs([$box xMin] - $center_x) > abs([$box xMax] - $center_x) ? [$box xMin] : [$box xMax]}]
    set y [expr {abs([$box yMin] - $center_y) > abs([$box yMax] - $center_y) ? [$box yMin] : [$box yMax]}]

    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::detour_buffer] detour_[llength $split]_[$net getName]]
    set output [odb::dbNet_create $block detour_[llength $split]_[$net getName]_net]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        $iterm disconnect
        $iterm connect $output
      }
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend split [$net getName]
    puts "route_detail: [$net getName] takes [expr {[$wire getLength] / $dbu}] um of wire for pins [expr {$spread / $dbu}] um apart, split at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  return [llength $split]
}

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

  # The router keeps the wires of every net whose pins neither changed nor moved.
  set rerouted 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr rerouted
  }
  puts "route_detail: round $round, $rerouted nets routed again"
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $reports/10_route_detail.drc.rpt -verbose 1
}

write_db $results/10_route_detail.odb
