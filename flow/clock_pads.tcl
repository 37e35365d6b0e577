# Every tap, or every bank gate of a gated tap, is padded at its input until its latest sink
# is within the window of the latest sink of any, so that the three clocks and their gated
# branches arrive together.

# latest arrival of the clock's rising edge at a pin, through either transition
proc late_arrival {name {scene func_slow}} {
  set pin [get_pins [string map {[ \\[ ] \\]} $name]]
  with_output_to_variable text [list report_arrival -scene $scene -digits 4 $pin]
  set latest ""
  foreach {match rise fall} [regexp -all -inline -line {^\(\S+ \^\) r \S+:(\S+) f \S+:(\S+)} $text] {
    foreach late [list $rise $fall] {
      if {[string is double -strict $late] && ($latest eq "" || $late > $latest)} {
        set latest $late
      }
    }
  }
  return $latest
}

# sinks below a net, through the tree's buffers and the bank gates
# Each leaf net is balanced by the tree builder, so only its sink farthest from the driver
# is timed.
proc output_of {inst} {
  return [expr {[$inst findITerm X] ne "NULL" ? [$inst findITerm X] : [$inst findITerm Y]}]
}

proc sinks_below {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    lassign [[[$net getFirstOutput] getInst] getLocation] driver_x driver_y
    set farthest ""
    set distance -1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {__(clkbuf|clkinv|buf|inv|clkinvlp)_[0-9]+$} $master]} {
        lappend nets [[output_of $inst] getNet]
      } elseif {[string match *dlclkp* $master]} {
        lappend nets [[$inst findITerm GCLK] getNet]
      } else {
        lassign [$inst getLocation] x y
        set span [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
        if {$span > $distance} {
          set distance $span
          set farthest "[$inst getName]/[[$iterm getMTerm] getName]"
        }
      }
    }
    if {$farthest ne ""} {
      lappend sinks $farthest
    }
  }
  return $sinks
}

# A pin that the clock reaches only on its falling edge, such as a lockup latch's, is left out.
proc group_latest {group} {
  set latest 0
  foreach pin [dict get $group pins] {
    set arrival [late_arrival $pin [dict get $group scene]]
    if {$arrival ne ""} {
      set latest [expr {max($latest, $arrival)}]
    }
  }
  return $latest
}

set pad_count 0
proc insert_pad {input master} {
  set net [$input getNet]
  set name clock_pad_$::pad_count
  incr ::pad_count
  set pad [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set pad_net [odb::dbNet_create $::block ${name}_net]
  $pad_net setSigType CLOCK
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  $input disconnect
  $input connect $pad_net
  $pad setLocation {*}[[$input getInst] getLocation]
  $pad setPlacementStatus PLACED
  return $pad
}

proc insert_pad_behind {output master} {
  set net [$output getNet]
  set name clock_pad_$::pad_count
  incr ::pad_count
  set pad [odb::dbInst_create $::block [$::db findMaster $master] $name]
  set pad_net [odb::dbNet_create $::block ${name}_net]
  $pad_net setSigType CLOCK
  $output disconnect
  $output connect $pad_net
  [$pad findITerm A] connect $pad_net
  [$pad findITerm X] connect $net
  $pad setLocation {*}[[$output getInst] getLocation]
  $pad setPlacementStatus PLACED
  return $pad
}

# A pad behind a gate takes over the gate's drive, so it goes there only where the gate drives
# one buffer of its tree or one macro clock pin. A gate that drives its registers directly
# keeps its pads in front, since a pad cell would slow the edges at its registers (161 ps
# against 150 ps at the typical corner, below the pull engine's outstanding list gates).
proc drives_one_input {gate} {
  set inputs [lmap iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    expr {[$iterm isOutputSignal] ? [continue] : $iterm}}]
  if {[llength $inputs] != 1} {
    return 0
  }
  set master [[[lindex $inputs 0] getInst] getMaster]
  return [expr {[$master getType] eq "BLOCK" || [regexp {__(clkbuf|clkinv|buf|inv)_[0-9]+$} [$master getName]]}]
}

proc pad_group {group master} {
  if {[dict exists $group behind]} {
    return [insert_pad_behind [dict get $group behind] $master]
  }
  return [insert_pad [dict get $group input] $master]
}

proc remove_pad {input pad} {
  set pad_net [[$pad findITerm X] getNet]
  set net [[$pad findITerm A] getNet]
  $input disconnect
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
  $input connect $net
}

# repeaters between a tap and its clock's root
proc line_depth {tap} {
  set depth 0
  set driver [[[$tap findITerm A] getNet] getFirstOutput]
  while {$driver ne "NULL" && [string match clock_line_* [[$driver getInst] getName]]} {
    incr depth
    set driver [[[[$driver getInst] findITerm A] getNet] getFirstOutput]
  }
  return $depth
}

# groups
# A direct tap is padded at its input. The gates of a gated tap are padded one by one at their
# clock inputs, since the trees below them differ. The ring mux's tap feeds the ring tree in
# shift mode alone, so it is padded by the ring flops' shift-mode arrival through the mux and
# the tree below it, which puts them in step with the core flops that they capture from.
set groups {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match clock_tap_* $name]} {
    continue
  }
  if {[string match clock_tap_*_ring_* $name]} {
    set mux [[lindex [lmap iterm [[[output_of $inst] getNet] getITerms] {
      expr {[$iterm isOutputSignal] ? [continue] : $iterm}}] 0] getInst]
    lappend groups [dict create name "$name [$mux getName]" input [$inst findITerm A] scene shift_slow \
      pins [sinks_below [[output_of $mux] getNet]] lines [line_depth $inst] pads {}]
    continue
  }
  set lines [line_depth $inst]
  if {[string match clock_tap_*_gated_* $name]} {
    foreach iterm [[[output_of $inst] getNet] getITerms] {
      set gate [$iterm getInst]
      if {[$iterm isOutputSignal] || ![string match *dlclkp* [[$gate getMaster] getName]]} {
        continue
      }
      set group [dict create name "$name [$gate getName]" input [$gate findITerm CLK] scene func_slow \
        pins [sinks_below [[$gate findITerm GCLK] getNet]] lines $lines pads {}]
      if {$clock_pad_behind_gates && [drives_one_input $gate]} {
        dict set group behind [$gate findITerm GCLK]
      }
      lappend groups $group
    }
  } else {
    lappend groups [dict create name $name input [$inst findITerm A] scene func_slow \
      pins [sinks_below [[output_of $inst] getNet]] lines $lines pads {}]
  }
}
foreach inst [$block getInsts] {
  if {![string match *dlclkp* [[$inst getMaster] getName]]} {
    continue
  }
  set driver [[[$inst findITerm CLK] getNet] getFirstOutput]
  if {$driver ne "NULL" && [string match clock_line_* [[$driver getInst] getName]]} {
    set group [dict create name [$inst getName] input [$inst findITerm CLK] scene func_slow \
      pins [sinks_below [[$inst findITerm GCLK] getNet]] lines [expr {[line_depth [$driver getInst]] + 1}] pads {}]
    if {$clock_pad_behind_gates && [drives_one_input $inst]} {
      dict set group behind [$inst findITerm GCLK]
    }
    lappend groups $group
  }
}
foreach index [lsearch -all $groups *] {
  set group [lindex $groups $index]
  dict set group latest [group_latest $group]
  lset groups $index $group
}

# pad delays
# Each pad cell is timed once, in front of the first group, since timing every pad where it
# goes would take an update of the timing graph for each.
set probe [dict get [lindex $groups 0] input]
set probe_pin "[[$probe getInst] getName]/[[$probe getMTerm] getName]"
set pad_delays [dict create]
foreach master $clock_pad_cells {
  set before [late_arrival $probe_pin]
  set pad [insert_pad $probe $master]
  dict set pad_delays $master [expr {[late_arrival $probe_pin] - $before}]
  remove_pad $probe $pad
}
puts "clock pads: [join [lmap {master delay} $pad_delays {format "%s %.3f ns" [regsub {^sky130_fd_sc_hd__} $master {}] $delay}] {, }]"

# padding
# A pad lightens the load of the group's driver, which speeds up the other groups on it, so
# the groups are timed and padded again until no pad is added. A pad goes in only where it
# does not overshoot the deficit by over half the tolerance.
for {set pass 0} {$pass < $clock_pad_passes} {incr pass} {
  set latest_all 0
  foreach index [lsearch -all $groups *] {
    set group [lindex $groups $index]
    dict set group padded [group_latest $group]
    set latest_all [expr {max($latest_all, [dict get $group padded])}]
    lset groups $index $group
  }
  set added_pads 0
  foreach index [lsearch -all $groups *] {
    set group [lindex $groups $index]
    set deficit [expr {$latest_all - $clock_pad_window - [dict get $group padded]}]
    dict for {master delay} $pad_delays {
      while {$deficit > $clock_pad_tolerance && $delay <= $deficit + $clock_pad_tolerance / 2} {
        set pad [pad_group $group $master]
        set deficit [expr {$deficit - $delay}]
        dict lappend group pads $master
        incr added_pads
      }
    }
    lset groups $index $group
  }
  puts "clock pads: pass $pass, latest tap [format %.3f $latest_all] ns, $added_pads pads added"
  if {$added_pads == 0} {
    break
  }
}
foreach index [lsearch -all $groups *] {
  set group [lindex $groups $index]
  dict set group padded [group_latest $group]
  lset groups $index $group
}

# report
set file [open $reports/8_cts.taps.txt w]
puts $file "clock taps and bank gates, slow corner with placement parasitics: latest sink of each before and after padding\n"
puts $file [format "%-72s %6s %9s %9s %9s  %s" "tap and gate" leaves repeaters latest padded pads]
foreach group $groups {
  puts $file [format "%-72s %6d %9d %9.3f %9.3f  %s" [dict get $group name] [llength [dict get $group pins]] \
    [dict get $group lines] [dict get $group latest] [dict get $group padded] \
    [lmap master [dict get $group pads] {regsub {^sky130_fd_sc_hd__} $master {}}]]
}
close $file
puts "clock pads: [tcl::mathop::+ {*}[lmap group $groups {llength [dict get $group pads]}]] pads on [llength $groups] taps and gates"
