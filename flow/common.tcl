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

proc setup_timing {} {
  read_sdc $::env(SDC_FILE)
  source $::rc_script
  set_routing_layers -signal $::signal_layers -clock $::clock_layers
  set_dont_use $::dont_use_cells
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
