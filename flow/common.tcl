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

# Both corners in one session, for the stages from the clock tree on. The SRAMs have a typical
# view only, so the same view serves both corners.
proc read_corners {} {
  define_corners slow fast
  foreach lib $::env(LIB_FILES) {
    read_liberty -corner slow $lib
  }
  foreach lib $::env(FAST_LIB_FILES) {
    read_liberty -corner fast $lib
  }
}

# Each corner is extracted with its own rules, the slow one with maximum and the fast one
# with minimum wire RC, as sign-off extracts them.
proc extract_corners {name} {
  define_process_corner -ext_model_index 0 X
  foreach corner {slow fast} {
    extract_parasitics -ext_model_file [dict get $::rcx_rules $corner]
    write_spef $::results/$name.$corner.spef
  }
  foreach corner {slow fast} {
    read_spef -corner $corner $::results/$name.$corner.spef
  }
}

proc setup_timing {} {
  read_sdc $::env(SDC_FILE)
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
# once the tree is built, so the constraints are read again then. scan_en is static in both
# sign-off modes, and left free here only for the hold repair of the shift paths. Its own
# paths are not timed, since the ring crossing bound would charge them the core tree's latency.
proc read_constraints_with_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FILE)
  set_propagated_clock [all_clocks]
  set_false_path -from [get_ports $::scan_enable_port]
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
