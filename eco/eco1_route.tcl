set results $::env(RESULTS_DIR)
set reports $results/reports
set_thread_count $::env(THREADS)
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $results/1_edit.def
set block [ord::get_db_block]

# nets of the change
set changed [dict create]
set net_file [open $results/eco1_nets.txt]
foreach name [split [string trim [read $net_file]] \n] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco1: net $name is not in the edited layout"
  }
  dict set changed $name $net
}
close $net_file

# The router rips up and moves wires near the ones it routes, whatever their status. Every
# other net is therefore made special for this session, with its wires as special shapes,
# which the router keeps and routes around. Nets away from the change keep no shapes at all.
set window_margin [expr {round(100 * [$block getDbUnitsPerMicron])}]
set x1 {}
foreach net [dict values $changed] {
  foreach iterm [$net getITerms] {
    set box [[$iterm getInst] getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    }
    set x1 [expr {min($x1, [$box xMin])}]
    set y1 [expr {min($y1, [$box yMin])}]
    set x2 [expr {max($x2, [$box xMax])}]
    set y2 [expr {max($y2, [$box yMax])}]
  }
}
set window [list [expr {$x1 - $window_margin}] [expr {$y1 - $window_margin}] \
  [expr {$x2 + $window_margin}] [expr {$y2 + $window_margin}]]
puts "eco1: window [lmap c $window {expr {$c / 1000.0}}] um"

set shape [odb::dbShape]
set held 0
set converted 0
set converted_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    $net setSpecial
    continue
  }
  set box [$wire getBBox]
  lassign $window wx1 wy1 wx2 wy2
  if {[$box xMax] >= $wx1 && [$box xMin] <= $wx2 && [$box yMax] >= $wy1 && [$box yMin] <= $wy2} {
    set swire [odb::dbSWire_create $net ROUTED]
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        lassign [$shape getViaXY] vx vy
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $vx $vy NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
    }
    lappend converted_nets $net
    incr converted
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "eco1: $held nets held, $converted of them near the change kept as special shapes"

# routing of the changed nets alone
# They route on met1 to met3, because on met1 and met2 alone the or2 gates' wires gave a
# slew of 0.85 ns. No new wire goes above met3, so via4 and met5 keep the base's shapes.
set bottom_layer met1
set top_layer met3
set_routing_layers -signal $bottom_layer-$top_layer
global_route -verbose
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $reports/eco1_route.drc.rpt -verbose 1
# Only the changed nets' wiring is taken from this session, so the held shapes go.
foreach net $converted_nets {
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
}
write_def $results/2_route_scratch.def
