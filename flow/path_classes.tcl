source [file join [file dirname [info script]] common.tcl]

# Each class is a list of searches. A search gives the -from, -through and -to selections of
# the timer's path search, each a kind and name patterns, and may keep only the endpoints that
# a given clock captures. PATH_CLASSES names a file of the same form that replaces this table.
set classes {
  port {
    {-from {inputs cmd_valid cmd_data pull_req_ready pull_data_valid pull_data push_ready} -to {data *}}
    {-from {registers *} -to {outputs cmd_ready pull_req_* pull_data_ready push_*}}
  }
  reset {
    {-from {registers u_clkgen.u_core_rstsync.sync_stage2*} -to {async *}}
  }
  arbitration {
    {-from {registers g_port[*].u_port.*} -to {data u_arb.*}}
  }
  push_read {
    {-from {registers g_target[*].u_tgt.u_push_buffer.u_macro}
     -through {pins g_target[*].u_tgt.u_push_buffer.u_macro/dout1*} -to {data *}}
  }
  crossing {
    {-from {domain clk_core} -to {data *} -capture clk_half}
    {-from {domain clk_core} -to {data *} -capture clk_qtr}
    {-from {domain clk_half} -to {data *} -capture clk_core}
    {-from {domain clk_qtr} -to {data *} -capture clk_core}
    {-from {domain clk_half} -to {data *} -capture clk_qtr}
    {-from {domain clk_qtr} -to {data *} -capture clk_half}
  }
  gate_enable {
    {-from {inputs *} -to {gates *}}
  }
}
set table_source [file tail [info script]]
if {[info exists ::env(PATH_CLASSES)] && $::env(PATH_CLASSES) ne ""} {
  set table_source $::env(PATH_CLASSES)
  set file [open $table_source]
  set classes [regsub -all -line {^\s*#.*$} [read $file] {}]
  close $file
}
if {[catch {dict size $classes} size] || $size == 0} {
  error "path classes: $table_source holds no table of classes"
}

# one corner in the functional mode, read as the clock reports read it
read_corners slow
read_db $::env(FINAL_BASE).odb
setup_timing
read_constraints_with_tree func
read_spef -corner func_slow $::env(FINAL_BASE).slow.spef

proc names {objects} {
  lmap object $objects {get_full_name $object}
}

# Brackets in a pattern are part of the name, as in the timer's own patterns.
proc name_match {pattern name} {
  string match [string map {[ \\[ ] \\]} $pattern] $name
}

proc matching {objects pattern} {
  lmap object $objects {
    if {![name_match $pattern [get_full_name $object]]} continue
    set object
  }
}

# Every pattern must name something, so that a misspelled name fails instead of shrinking
# the class. Register names are matched on the instance. The timer counts reset and set pins
# among the data pins, so they are taken out of the data kind and have one of their own.
proc select {class selection} {
  set patterns [lassign $selection kind]
  set found {}
  foreach pattern $patterns {
    switch -- $kind {
      inputs {
        set objects [get_ports -quiet -filter "direction == input" $pattern]
      }
      outputs {
        set objects [get_ports -quiet -filter "direction == output" $pattern]
      }
      registers {
        set objects [matching [all_registers -cells] $pattern]
      }
      data {
        set async [names [all_registers -async_pins]]
        set objects [lmap pin [all_registers -data_pins] {
          if {![name_match $pattern [get_full_name [$pin instance]]] || [get_full_name $pin] in $async} continue
          set pin
        }]
      }
      async {
        set objects [lmap pin [all_registers -async_pins] {
          if {![name_match $pattern [get_full_name [$pin instance]]]} continue
          set pin
        }]
      }
      pins {
        set objects [get_pins -quiet $pattern]
      }
      gates {
        set objects {}
        foreach lib_cell [get_lib_cells */*] {
          if {![get_property $lib_cell is_clock_gate]} continue
          set cells [get_cells -quiet -hierarchical -filter "ref_name == [get_name $lib_cell]" *]
          foreach cell [matching $cells $pattern] {
            lappend objects {*}[get_pins -of_objects $cell -filter "direction == input && is_clock == 0"]
          }
        }
      }
      domain {
        set objects [lmap pin [all_registers -clock_pins] {
          if {$pattern ni [names [get_property $pin clocks]]} continue
          set pin
        }]
      }
      default {
        error "path class $class: unknown kind '$kind'"
      }
    }
    if {[llength $objects] == 0} {
      error "path class $class: no $kind match '$pattern'"
    }
    lappend found {*}$objects
  }
  return $found
}

# The worst path to each endpoint is kept, with its slack in ns. The search returns one path
# per endpoint and transition, so an endpoint can appear twice.
proc search_class {class searches} {
  set worst [dict create]
  foreach search $searches {
    set options {}
    set capture ""
    dict for {key value} $search {
      switch -- $key {
        -from - -through - -to {
          lappend options $key [select $class $value]
        }
        -capture {
          set capture $value
        }
        default {
          error "path class $class: unknown key '$key'"
        }
      }
    }
    set ends [find_timing_paths {*}$options -path_delay max -scenes func_slow \
      -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6]
    set kept 0
    foreach end $ends {
      if {$capture ne "" && [get_full_name [$end target_clk]] ne $capture} {
        continue
      }
      incr kept
      set endpoint [get_full_name [$end pin]]
      set slack [sta::time_sta_ui [$end slack]]
      if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
        dict set worst $endpoint [list $slack [get_full_name [$end startpoint]] $endpoint]
      }
    }
    puts "path class $class: $kept of [llength $ends] paths kept for [regsub -all {\s+} $search { }]"
  }
  if {[dict size $worst] == 0} {
    error "path class $class: no path matches"
  }
  return [dict values $worst]
}

# report
set period [get_property [get_clocks clk_core] period]
set lines [list \
  "path classes of $::env(FINAL_BASE), functional mode, slow corner, clk_core [format %.1f $period] ns" "" \
  [format "%-12s %8s  %-50s %-52s %8s %9s" class slack startpoint endpoint negative endpoints]]
set failures {}
set class_paths [dict create]
dict for {class searches} $classes {
  if {[catch {search_class $class $searches} paths]} {
    lappend failures $paths
    continue
  }
  set paths [lsort -real -index 0 $paths]
  dict set class_paths $class $paths
  lassign [lindex $paths 0] slack startpoint endpoint
  set negative 0
  foreach path $paths {
    if {[lindex $path 0] < 0} {
      incr negative
    }
  }
  lappend lines [format "%-12s %8.3f  %-50s %-52s %8d %9d" $class $slack $startpoint $endpoint $negative [llength $paths]]
}
if {[llength $failures]} {
  error [join $failures \n]
}

set text [join $lines \n]
puts $text
set file [open $::reports/path_classes.txt w]
puts $file $text
close $file

# every endpoint of each class, worst first
set file [open $::reports/path_classes.endpoints.txt w]
dict for {class paths} $class_paths {
  foreach path $paths {
    puts $file [format "%-12s %8.3f  %s -> %s" $class {*}$path]
  }
}
close $file
