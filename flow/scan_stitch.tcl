source [file join [file dirname [info script]] common.tcl]

read_timing
read_db $results/6_place_detail.odb
setup_timing

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# clock domain of each scan flop
# The walk goes back from the clock pin through the bank clock gates to a divider gate,
# the ring clock mux or the clock port. Bank gates stay in the domain of their input.
proc clock_domain {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq "clk_core"} {
          return core
        }
      }
      error "clock of [$inst getName] has no driver"
    }
    set gate [$driver getInst]
    set name [$gate getName]
    foreach {pattern domain} $::divider_domains {
      if {[string match $pattern $name]} {
        return $domain
      }
    }
    set input ""
    foreach pin {CLK A} {
      set iterm [$gate findITerm $pin]
      if {$iterm ne "NULL"} {
        set input $iterm
        break
      }
    }
    if {$input eq ""} {
      error "clock of [$inst getName] passes [$name], which is no gate or buffer"
    }
    set net [$input getNet]
  }
  error "clock of [$inst getName] is deeper than the walk"
}

set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  lappend flops [list $inst [clock_domain $inst] $x $y]
}
foreach domain $scan_domain_order {
  set count($domain) 0
}
foreach flop $flops {
  incr count([lindex $flop 1])
}
foreach domain $scan_domain_order {
  puts "scan: $count($domain) flops in the $domain domain"
}

# synchronizer pairs
# A first stage must be followed by its own second stage, so that the chain never ends on
# it and its output reaches no flop outside the synchronizer.
set second_stage [dict create]
foreach flop $flops {
  set inst [lindex $flop 0]
  if {![string match $sync_first_pattern [$inst getName]]} {
    continue
  }
  set output [[$inst findITerm Q] getNet]
  set partner ""
  foreach iterm [$output getITerms] {
    if {[$iterm getMTerm] eq "NULL" || [[$iterm getMTerm] getName] ne "D"} {
      continue
    }
    if {[string match $sync_second_pattern [[$iterm getInst] getName]]} {
      set partner [$iterm getInst]
    }
  }
  if {$partner eq ""} {
    error "synchronizer stage [$inst getName] drives no second stage"
  }
  dict set second_stage $inst $partner
}
puts "scan: [dict size $second_stage] synchronizers kept in order"

# order by location
# Each domain is walked in horizontal strips, alternately west to east and back, so that
# each link reaches a near neighbour. A second stage leaves the walk and follows its first.
proc strip_order {flops} {
  set ranked {}
  foreach flop $flops {
    lassign $flop inst domain x y
    set strip [expr {int(floor($y / $::scan_strip_height))}]
    set along [expr {$strip % 2 ? -$x : $x}]
    lappend ranked [list $strip $along $inst]
  }
  set ranked [lsort -real -index 1 $ranked]
  set ranked [lsort -integer -index 0 $ranked]
  lmap entry $ranked {lindex $entry 2}
}

set seconds [dict values $second_stage]
set walks [dict create]
foreach domain $scan_domain_order {
  set members {}
  foreach flop $flops {
    if {[lindex $flop 1] eq $domain && [lsearch -exact $seconds [lindex $flop 0]] < 0} {
      lappend members $flop
    }
  }
  set walk {}
  foreach inst [strip_order $members] {
    lappend walk $inst
    if {[dict exists $second_stage $inst]} {
      lappend walk [dict get $second_stage $inst]
    }
  }
  dict set walks $domain $walk
}

# chains
# The ring domain has a chain of its own. The other domains are joined in one walk and cut
# into equal chains, and a cut never falls inside a synchronizer.
set shared {}
foreach domain $scan_domain_order {
  if {$domain ne $ring_domain} {
    lappend shared {*}[dict get $walks $domain]
  }
}
set chain_count [expr {$scan_chain_count - 1}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set end [expr {int(round(double($chain + 1) * [llength $shared] / $chain_count))}]
  while {$end < [llength $shared] && [dict exists $second_stage [lindex $shared [expr {$end - 1}]]]} {
    incr end
  }
  lappend chains [lrange $shared $start [expr {$end - 1}]]
  set start $end
}
lappend chains [dict get $walks $ring_domain]

set domain_of [dict create]
foreach flop $flops {
  dict set domain_of [lindex $flop 0] [lindex $flop 1]
}

proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [$inst getName]_[string tolower $pin]]
    $iterm connect $net
  }
  return $net
}

proc place_near {inst x y} {
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
}

set lockup_master [$db findMaster $lockup_cell]
set buffer_master [$db findMaster $port_buffer_cell]

# stitching
# Where a link crosses from one clock tree to another, a latch on the launching clock,
# open while it is low, holds the bit for half a cycle, so the two trees may differ by
# up to that much in shift mode.
set report [open $reports/7_scan_stitch.chains.txt w]
set listing [open $results/7_scan_stitch.chains w]
set lockups 0
set chain 0
foreach members $chains {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]

  set in_net [$in_port getNet]
  if {$in_net eq "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $in_port connect $in_net
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect $in_net
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$buffer findITerm X] connect $previous
  set pin_box [[lindex [$in_port getBPins] 0] getBBox]
  place_near $buffer [expr {[$pin_box xMax] / double($dbu) + 5.0}] [expr {[$pin_box yMin] / double($dbu)}]

  set previous_inst ""
  set chain_lockups 0
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domain_of $inst] ne [dict get $domain_of $previous_inst]} {
      set latch [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$chain_lockups]
      [$latch findITerm D] connect $previous
      [$latch findITerm GATE_N] connect [[$previous_inst findITerm CLK] getNet]
      set previous [odb::dbNet_create $block scan_lockup_${chain}_${chain_lockups}_q]
      [$latch findITerm Q] connect $previous
      set box [$inst getBBox]
      place_near $latch [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]
      puts $listing [list $chain lockup [$latch getName]]
      incr chain_lockups
    }
    set scan_input [$inst findITerm SCD]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [pin_net $inst Q]
    set previous_inst $inst
    puts $listing [list $chain [dict get $domain_of $inst] [$inst getName]]
  }

  # The port buffer that synthesis left on each scan output now takes the last flop in
  # place of its tie cell.
  set out_driver [[$out_port getNet] getFirstOutput]
  if {$out_driver eq "NULL"} {
    error "scan_out\[$chain\] has no driver"
  }
  set out_input [[$out_driver getInst] findITerm A]
  set tie_net [$out_input getNet]
  $out_input disconnect
  $out_input connect $previous
  if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }

  set domains [lsort -unique [lmap inst $members {dict get $domain_of $inst}]]
  puts $report [format "chain %2d  flops %4d  lockups %d  domains %-15s  first %s  last %s" \
    $chain [llength $members] $chain_lockups [join $domains ,] \
    [[lindex $members 0] getName] [[lindex $members end] getName]]
  incr lockups $chain_lockups
  incr chain
}
close $listing
close $report
puts "scan: [llength $chains] chains, $lockups lockup latches"

# self loops left over from the swap
foreach flop $flops {
  set inst [lindex $flop 0]
  if {[[$inst findITerm SCD] getNet] eq [[$inst findITerm Q] getNet]} {
    error "[$inst getName] was left out of every chain"
  }
}

# scan enable tree
# The detailed placement step has already buffered scan_en for slew, so the tree is only
# measured here.
set levels 0
set nets [list [[$block findBTerm $scan_enable_port] getNet]]
set buffers 0
while {[llength $nets]} {
  incr levels
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match *__buf_* $master_name] || [string match *__clkbuf_* $master_name]} {
        incr buffers
        lappend next [[$inst findITerm X] getNet]
      }
    }
  }
  set nets $next
}
puts "scan: scan_en tree of $buffers buffers in [expr {$levels - 1}] levels"

# repair and legalization
global_connect
estimate_parasitics -placement
repair_design
set_placement_padding -masters $padded_cells -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose
global_connect

trace_scan_chains $results/7_scan_stitch.chains

estimate_parasitics -placement
report_placement 7_scan_stitch

write_db $results/7_scan_stitch.odb
