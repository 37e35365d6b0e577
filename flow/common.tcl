source [file join [file dirname [info script]] settings.tcl]

set results $::env(RESULTS_DIR)
set reports $results/reports
file mkdir $reports
set_thread_count $::env(THREADS)

proc scan_twin {master_name} {
  if {![regexp {^(.*__)([a-z]+)(_[0-9]+)$} $master_name -> prefix base drive]} {
    return ""
  }
  if {![dict exists $::scan_map $base]} {
    return ""
  }
  return $prefix[dict get $::scan_map $base]$drive
}

proc read_timing {} {
  foreach lib $::env(LIB_FILES) {
    read_liberty $lib
  }
}

# Both modes at both corners in one session, for the stages from the clock tree on. Each
# scene takes its corner's cell library. The SRAMs have a typical view only, which serves
# both corners.
set modes {func shift}
set corners {slow fast}
set scene_modes {}

proc read_corners {{corners {slow fast}}} {
  set ::corners $corners
  set ::corner_libraries [dict create slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)]
  set libraries {}
  foreach corner $corners {
    lappend libraries {*}[dict get $::corner_libraries $corner]
  }
  foreach lib [lsort -unique $libraries] {
    read_liberty $lib
  }
}

# The scenes of a mode exist before its constraints are read, because port delays count from
# the registers' mean clock arrival in each of them.
proc read_mode {mode} {
  set_mode $mode
  if {$mode ni $::scene_modes} {
    foreach corner $::corners {
      define_scene ${mode}_$corner -mode $mode -liberty [dict get $::corner_libraries $corner]
    }
    lappend ::scene_modes $mode
  }
  read_sdc -mode $mode [dict get [list func $::env(SDC_FILE) shift $::env(SHIFT_SDC_FILE)] $mode]
  set_mode func
}

# Each corner is extracted with its own rules, the slow one with maximum and the fast one
# with minimum wire RC, as sign-off extracts them.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  foreach corner $::corners {
    extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
    write_spef $::results/$name.$corner.spef
  }
  read_parasitics $name
}

proc read_parasitics {name} {
  foreach corner $::corners {
    foreach mode $::scene_modes {
      read_spef -corner ${mode}_$corner $::results/$name.$corner.spef
    }
  }
}

proc setup_timing {} {
  if {[info exists ::corner_libraries]} {
    read_mode func
  } else {
    read_sdc $::env(SDC_FILE)
  }
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
}

# Each chain is followed from its scan input through the buffers, inverters and delay cells
# that repair added, and must pass exactly the flops and latches of the stitch listing, in
# order, with an even number of inversions between them.
proc scan_successors {net} {
  set found {}
  set nets [list $net 0]
  while {[llength $nets]} {
    set next {}
    foreach {net inverted} $nets {
      foreach bterm [$net getBTerms] {
        if {[string match scan_out* [$bterm getName]]} {
          lappend found [list [$bterm getName] $inverted]
        }
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [[$iterm getMTerm] getName]
        set master_name [[$inst getMaster] getName]
        if {$pin eq "SCD" || ($pin eq "D" && $master_name eq $::lockup_cell)} {
          lappend found [list $inst $inverted]
          continue
        }
        if {$pin ne "A"} {
          continue
        }
        # antenna repair leaves some buffers with an open output as loads
        if {[regexp {__(buf|bufbuf|clkbuf|dlygate[0-9a-z]*|dlymetal[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$} $master_name]} {
          set output [[$inst findITerm X] getNet]
          set flip 0
        } elseif {[regexp {__(inv|clkinv|clkinvlp|bufinv)_[0-9]+$} $master_name]} {
          set output [[$inst findITerm Y] getNet]
          set flip 1
        } else {
          continue
        }
        if {$output ne "NULL"} {
          lappend next $output [expr {$inverted ^ $flip}]
        }
      }
    }
    set nets $next
  }
  return $found
}

proc trace_scan_chains {listing_file} {
  set block [ord::get_db_block]
  set listing [open $listing_file]
  set planned [dict create]
  while {[gets $listing line] >= 0} {
    dict lappend planned [lindex $line 0] [lindex $line end]
  }
  close $listing
  dict for {chain members} $planned {
    set traced {}
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    while {1} {
      set successors [scan_successors $net]
      if {[llength $successors] != 1} {
        error "scan chain $chain forks or breaks after [llength $traced] cells: $successors"
      }
      lassign [lindex $successors 0] successor inverted
      if {$inverted} {
        error "scan chain $chain is inverted after [llength $traced] cells"
      }
      if {[string match scan_out* $successor]} {
        break
      }
      lappend traced [$successor getName]
      set net [[$successor findITerm Q] getNet]
    }
    if {$successor ne "scan_out\[$chain\]" || $traced ne $members} {
      error "scan chain $chain traced to $successor through [llength $traced] cells, not as stitched"
    }
  }
  puts "scan: [dict size $planned] chains traced from scan_in to scan_out"
}

# Each driver of a register clock pin over the slew aim is sized up one step.
proc size_up_clock_drivers {} {
  set drivers {}
  foreach pin [all_registers -clock_pins] {
    if {[get_property $pin slew_max] <= $::clock_sink_slew} {
      continue
    }
    foreach driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"] {
      lappend drivers [get_full_name [$driver instance]]
    }
  }
  set drivers [lsort -unique $drivers]
  set resized 0
  foreach name $drivers {
    set step [lsearch -exact $::clock_buffer_steps [get_property [get_cells $name] ref_name]]
    if {$step >= 0 && $step < [llength $::clock_buffer_steps] - 1} {
      replace_cell $name [lindex $::clock_buffer_steps [expr {$step + 1}]]
      incr resized
    }
  }
  puts "clock drivers: [llength $drivers] drive register clock pins over $::clock_sink_slew ns, $resized sized up"
  return $resized
}

# Port delays count from the mean clock arrival at the port registers, which exists only
# once the tree is built, so the constraints of both modes are read again then.
proc read_constraints_with_tree {{modes {func shift}}} {
  set ::clock_tree_built 1
  set ::modes $modes
  foreach mode $modes {
    read_mode $mode
  }
  foreach mode $modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
  }
  set_mode func
}

# Worst setup and hold slack and the slew, capacitance and fanout violations of each scene go
# to the stage's report. A stage stops on any violation that its repair left.
proc check_modes {stage} {
  set summary {}
  set misses {}
  set ::miss_kinds [dict create]
  foreach mode $::modes {
    foreach corner $::corners {
      set scene ${mode}_$corner
      set setup [sta::worst_slack -max -scene $scene]
      set hold [sta::worst_slack -min -scene $scene]
      set report $::reports/$stage.electrical.$scene.txt
      report_check_types -scenes $scene -max_slew -max_capacitance -max_fanout -violators > $report
      set file [open $report]
      set electrical [regexp -all {VIOLATED} [read $file]]
      close $file
      lappend summary [format "%-11s setup %8.3f ns  hold %7.3f ns  electrical %d" $scene $setup $hold $electrical]
      if {$setup < 0 || $hold < 0 || $electrical > 0} {
        lappend misses $scene
      }
      foreach kind {setup hold electrical} {
        if {[set $kind] < 0 || ($kind eq "electrical" && $electrical > 0)} {
          dict set ::miss_kinds $kind 1
        }
      }
      report_checks -scenes $scene -path_delay max -group_path_count 3 -format full_clock_expanded \
        -digits 3 > $::reports/$stage.setup.$scene.txt
      report_checks -scenes $scene -path_delay min -group_path_count 3 -format full_clock_expanded \
        -digits 3 > $::reports/$stage.hold.$scene.txt
    }
  }
  set file [open $::reports/$stage.modes.txt w]
  puts $file [join $summary \n]
  close $file
  puts "$stage: [join $summary "\n$stage: "]"
  return $misses
}

# The database is kept under another name for a look at what is left, since make removes
# the output of a failed stage.
proc stop_on_misses {stage misses} {
  if {[llength $misses]} {
    file copy -force $::results/$stage.odb $::results/$stage.failed.odb
    error "$stage: violations left in [join $misses {, }] (see $::reports/$stage.modes.txt)"
  }
}

# the pins of every net, with their cells' places, to find the nets that a repair changed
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

# The router keeps the wires of every net whose pins neither changed nor moved.
proc clear_changed_wires {before} {
  set block [ord::get_db_block]
  set cleared 0
  dict for {name pins} [net_pins] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} {
      continue
    }
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr cleared
  }
  return $cleared
}

# detoured nets
# A net that the router takes far round a crowded macro gap can break the slew limit behind a
# driver that can grow no further, and repair_design, which judges wires by their estimate,
# leaves it so. Such a net gets a buffer at the corner of its route farthest from its pins,
# which splits it about in half. The route is the detailed wire where there is one, and else
# the global route's guides. Port nets, which run from a port buffer to its pin, are left
# alone, and buffer names keep only letters, digits and underscores of the net's name, since
# brackets and escapes in an instance name do not survive every reader of the SPEF.
set detour_count 0

proc route_extent {net} {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    return [list [$wire getLength] [$wire getBBox]]
  }
  set guides [$net getGuides]
  if {[llength $guides] == 0} {
    return {}
  }
  set length 0
  set box [[lindex $guides 0] getBox]
  foreach guide $guides {
    set rect [$guide getBox]
    set length [expr {$length + max([$rect dx], [$rect dy])}]
    $box merge $rect
  }
  list $length $box
}
proc split_detours {report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set file [open $report]
  set text [read $file]
  close $file
  set split {}
  foreach {match name} [regexp -all -inline -line {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $text] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      continue
    }
    set net [$block findNet [get_full_name [get_nets -of_objects $pin]]]
    if {$net eq "NULL" || [$net getName] in $split || [llength [$net getBTerms]] > 0} {
      continue
    }
    set extent [route_extent $net]
    if {$extent eq ""} {
      continue
    }
    lassign $extent length box
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
    set spread [expr {max([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys], $::detour_min_spread * $dbu)}]
    if {$length < $::detour_ratio * $spread} {
      continue
    }
    set center_x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set center_y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    set x [expr {abs([$box xMin] - $center_x) > abs([$box xMax] - $center_x) ? [$box xMin] : [$box xMax]}]
    set y [expr {abs([$box yMin] - $center_y) > abs([$box yMax] - $center_y) ? [$box yMin] : [$box yMax]}]

    set base [regsub -all {[^A-Za-z0-9_]+} [$net getName] _]
    set name detour_[incr ::detour_count]_$base
    while {[$block findInst $name] ne "NULL"} {
      set name detour_[incr ::detour_count]_$base
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $::detour_buffer] $name]
    set output [odb::dbNet_create $block ${name}_net]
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
    puts "detour: [$net getName] takes [expr {$length / $dbu}] um of route for pins [expr {$spread / $dbu}] um apart, split at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
  }
  return [llength $split]
}

# Any unconstrained endpoint, unclocked register, loop or broken generated clock stops the flow.
proc check_constraints {} {
  set report $::reports/check_setup.txt
  check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks > $report
  set file [open $report]
  set text [read $file]
  close $file
  if {[regexp -line {^Warning: .*$} $text problem]} {
    error "$problem (see $report)"
  }
}

proc report_placement {stage {note ""}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set areas [dict create cells 0.0 taps 0.0 macros 0.0]
  set instances 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    switch -glob [$master getType] {
      BLOCK* {
        dict set areas macros [expr {[dict get $areas macros] + $area}]
        incr instances
      }
      CORE_WELLTAP {
        dict set areas taps [expr {[dict get $areas taps] + $area}]
      }
      CORE_SPACER {
      }
      default {
        dict set areas cells [expr {[dict get $areas cells] + $area}]
        incr instances
      }
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
  set used [expr {[dict get $areas cells] + [dict get $areas taps] + [dict get $areas macros]}]

  set summary [format "%s: worst setup slack %.3f ns%s, total negative slack %.1f ns, utilization %.2f %%, instances %d (cells %.0f um2, taps %.0f um2, macros %.0f um2, core %.0f um2)" \
    $stage [sta::worst_slack -max] $note [sta::total_negative_slack -max] [expr {100.0 * $used / $core_area}] $instances \
    [dict get $areas cells] [dict get $areas taps] [dict get $areas macros] $core_area]
  puts $summary
  set file [open $::reports/$stage.txt w]
  puts $file $summary
  close $file

  report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 3 > $::reports/$stage.paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/$stage.electrical.txt
}

# routing adjustments
# The layers' adjustments hold everywhere, and band_adjustment takes a further share off in the
# bands that hold the cells, above, between and below the macro rows. A band starts band_mouth
# away from a macro row, where the channels' wires still run side by side before they turn.
proc set_routing_adjustments {} {
  foreach {layer adjustment} $::congestion_adjustment {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  if {[llength $::band_adjustment] == 0} {
    return
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    lappend rows [list [expr {[$box yMin] / double($dbu) - $::macro_halo}] [expr {[$box yMax] / double($dbu) + $::macro_halo}]]
  }
  set bands {}
  set die_bottom [expr {[$die yMin] / double($dbu)}]
  set bottom $die_bottom
  foreach row [lsort -real -index 0 $rows] {
    lassign $row low high
    if {$low > $bottom} {
      lappend bands [list [expr {$bottom == $die_bottom ? $bottom : $bottom + $::band_mouth}] [expr {$low - $::band_mouth}]]
    }
    set bottom [expr {max($bottom, $high)}]
  }
  lappend bands [list [expr {$bottom + $::band_mouth}] [expr {[$die yMax] / double($dbu)}]]
  set x0 [expr {[$die xMin] / double($dbu)}]
  set x1 [expr {[$die xMax] / double($dbu)}]
  foreach band $bands {
    lassign $band low high
    foreach {layer adjustment} $::band_adjustment {
      set_global_routing_region_adjustment [list $x0 $low $x1 $high] -layer $layer -adjustment $adjustment
    }
    puts [format "routing band %.1f to %.1f um: %s" $low $high $::band_adjustment]
  }
}

