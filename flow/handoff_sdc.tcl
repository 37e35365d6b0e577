source [file join [file dirname [info script]] common.tcl]

set handoff $::env(HANDOFF_DIR)
file mkdir $handoff
set final_name [expr {[info exists ::env(FINAL_NAME)] ? $::env(FINAL_NAME) : "cbus_final"}]

# One corner a session, as for the timing models, so that each file takes the clock arrivals of
# its own corner.
set corner $::env(CORNER)
read_corners $corner
read_db $results/$final_name.odb
read_constraints_with_tree
read_parasitics $final_name

# bus widths
set bus_widths [dict create]
foreach port [get_ports *] {
  if {[regexp {^(.+)\[[0-9]+\]$} [get_full_name $port] -> bus]} {
    dict incr bus_widths $bus
  }
}

# Lines that differ in their port alone are joined into one command, and a whole bus is named
# by its wildcard.
proc port_list {ports} {
  set counts [dict create]
  foreach port $ports {
    if {[regexp {^(.+)\[[0-9]+\]$} $port -> bus]} {
      dict incr counts $bus
    }
  }
  set names {}
  foreach port $ports {
    if {![regexp {^(.+)\[[0-9]+\]$} $port -> bus] || [dict get $counts $bus] != [dict get $::bus_widths $bus]} {
      lappend names $port
    } elseif {"$bus\[*\]" ni $names} {
      lappend names "$bus\[*\]"
    }
  }
  return $names
}

proc join_port_lines {lines} {
  set joined {}
  set commands [dict create]
  foreach line [concat $lines [list ""]] {
    if {[regexp {^(.*) \[get_ports \{([^\} ]+)\}\]$} $line -> command port]} {
      dict lappend commands $command $port
      continue
    }
    dict for {command ports} $commands {
      lappend joined "$command \[get_ports {[join [port_list $ports]]}\]"
    }
    set commands [dict create]
    lappend joined $line
  }
  lrange $joined 0 end-1
}

set commit $::env(SOURCE_COMMIT)
set state [expr {$::env(SOURCE_CLEAN) ? "clean" : "modified"}]
set libraries [lmap lib [dict get $corner_libraries $corner] {file tail $lib}]

foreach mode $modes {
  set_mode $mode
  set scene ${mode}_$corner

  # The reference registers are the ones that sign-off picks, which differ from the router's
  # own pick where a clock reaches latches (see flow/handoff_refs.tcl).
  set picked [dict create]
  set file [open $handoff/cbus_refs_$scene.txt]
  foreach line [split [string trim [read $file]] \n] {
    dict set picked {*}$line
  }
  close $file

  set references [dict create]
  set arrivals {}
  foreach clock [all_clocks] {
    set name [get_full_name $clock]
    if {![dict exists $picked $name]} {
      error "$name has no reference register in $handoff/cbus_refs_$scene.txt"
    }
    set pin [dict get $picked $name]
    dict set references $name $pin
    with_output_to_variable text [list report_arrival -scene $scene -digits 4 [get_pins $pin]]
    if {![regexp -line "^\\($name \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      error "no rising arrival of $name at $pin in $scene"
    }
    lappend arrivals [format "#   %-9s %7.4f %7.4f  %s" $name $early $late $pin]
  }

  set raw $handoff/cbus_${mode}_$corner.sdc.raw
  write_sdc -mode $mode -digits 4 $raw
  set file [open $raw]
  set text [read $file]
  close $file
  file delete $raw

  set lines {}
  set moved 0
  foreach line [split $text \n] {
    if {$line eq "" || [string match "#*" $line]} {
      continue
    }
    if {[regexp {^(set_(?:input|output)_delay .* -clock \[get_clocks \{(\S+)\}\] .*-reference_pin \[get_pins \{)([^\}]+)(\}\] .*)$} $line -> head clock pin tail]} {
      if {![dict exists $references $clock]} {
        error "$clock has no register to refer its port delays to in $scene"
      }
      set line $head[dict get $references $clock]$tail
      incr moved
    } elseif {[string match "*-reference_pin*" $line]} {
      error "cannot read the reference pin of: $line"
    }
    lappend lines $line
  }
  set lines [join_port_lines $lines]

  set file [open $handoff/cbus_${mode}_$corner.sdc w]
  puts $file "# cbus constraints for integration, mode $mode, corner $corner"
  puts $file "# written by flow/handoff_sdc.tcl at commit $commit (work tree $state) from the final layout"
  puts $file "# libraries: [join $libraries {, }]"
  puts $file "# Each port delay counts from its clock's arrival at the register named by -reference_pin,"
  puts $file "# the one that sign-off's timer finds nearest the mean arrival of that clock over every register"
  puts $file "# clock pin, latches included. flow/handoff_refs.tcl picked them in OpenROAD from the final DEF"
  puts $file "# and this corner's SPEF. Arrivals at this corner, early and late, in ns:"
  puts $file [join $arrivals \n]
  puts $file [join $lines \n]
  close $file
  puts "handoff sdc: $mode at $corner, $moved port delays on [dict size $references] reference registers, [llength $lines] commands"
}
set_mode func
