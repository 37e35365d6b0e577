set results $::env(RESULTS_DIR)
file mkdir $results/reports
read_db $::env(BASE_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# metal revision of this change, one tie connection per bit
set revision 0x01

# Every net that gains or loses a pin is listed, and its wiring is removed below.
set touched [dict create]
proc touch {net} {
  if {$net ne "NULL"} {
    dict set ::touched [$net getName] $net
  }
}

proc plain_name {inst} {
  return [string map {\\ {}} [$inst getName]]
}

# the one instance whose name, without escapes, matches
proc find_inst {pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "eco1: [llength $found] instances match $pattern"
  }
  return [lindex $found 0]
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  lassign $a ax ay
  lassign $b bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# The nets that carry one signal through repair buffers, and the copy nearest a point
proc signal_copies {net} {
  set copies [list $net]
  for {set i 0} {$i < [llength $copies]} {incr i} {
    foreach iterm [[lindex $copies $i] getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "A"} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {__(buf|clkbuf)_[0-9]+$} [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL" && $output ni $copies} {
          lappend copies $output
        }
      }
    }
  }
  return $copies
}

proc nearest_copy {net point} {
  set best ""
  set best_distance 0
  foreach copy [signal_copies $net] {
    foreach iterm [$copy getITerms] {
      set d [distance [centre [$iterm getInst]] $point]
      if {$best eq "" || $d < $best_distance} {
        set best $copy
        set best_distance $d
      }
    }
  }
  return $best
}

# spare cells
# The nearest free spare of a kind is taken. Its inputs leave the tie net, which is kept for
# the inputs that stay tied.
set used_spares {}
proc take_spare {kind point} {
  set best ""
  set best_distance 0
  foreach inst [$::block getInsts] {
    if {![string match spare_* [$inst getName]] || $inst in $::used_spares} {
      continue
    }
    if {[[$inst getMaster] getName] ne "sky130_fd_sc_hd__$kind"} {
      continue
    }
    set d [distance [centre $inst] $point]
    if {$best eq "" || $d < $best_distance} {
      set best $inst
      set best_distance $d
    }
  }
  if {$best eq ""} {
    error "eco1: no free spare $kind"
  }
  lappend ::used_spares $best
  $best setDoNotTouch 0
  foreach iterm [$best getITerms] {
    if {[$iterm isInputSignal]} {
      set tie_net [$iterm getNet]
      touch $tie_net
      $tie_net setDoNotTouch 0
      $iterm disconnect
    }
  }
  dict set ::spare_tie $best $tie_net
  puts [format "eco1: %-28s %-8s at %.1f %.1f um, %.1f um from its target" [$best getName] $kind \
    {*}[lmap c [centre $best] {expr {$c / 1000.0}}] [expr {$best_distance / 1000.0}]]
  return $best
}

proc attach {inst pin net} {
  set iterm [$inst findITerm $pin]
  touch [$iterm getNet]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc new_net {name} {
  set net [odb::dbNet_create $::block eco1_$name]
  touch $net
  return $net
}

# The gate that takes over a register's input goes next to the old input's driver, which may be
# a small cell that could not drive a longer wire.
proc driver_point {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [centre [$iterm getInst]]
    }
  }
  error "eco1: net [$net getName] has no driver"
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "eco1: [$inst getName]/$pin is open"
  }
  return $net
}

# registers and gates of the change
set ctrl_flop [find_inst {u_csr.count_enable$*}]
set nr_flop [find_inst {u_ring_resp.ack_nr$*}]
set busy_flop [find_inst {u_ring_resp.busy$*}]
set rdata_gate [find_inst {u_ring_resp.u_rdata_gate.u_gate}]
set reset_flop [find_inst {u_clkgen.u_core_rstsync.sync_stage2$*}]
for {set bit 0} {$bit < 8} {incr bit} {
  set rdata_flop($bit) [find_inst "u_ring_resp.ack_rdata?$bit?\$*"]
  set addr_flop($bit) [find_inst "u_ring_node.req_addr?$bit?\$*"]
}
set decode_point [centre $nr_flop]

# core reset as the CSR sees it
# In the netlist the synchronizer's output passes the test-mode mux, which inverts, and an
# inverter, whose output and its buffered copies are the CSR's rst_n.
set reset_net ""
foreach iterm [[pin_net $reset_flop Q] getITerms] {
  set inst [$iterm getInst]
  if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A0" && [string match *__mux2i_* [[$inst getMaster] getName]]} {
    foreach load [[pin_net $inst Y] getITerms] {
      set inverter [$load getInst]
      if {[$load isInputSignal] && [string match *__inv_* [[$inverter getMaster] getName]]} {
        set reset_net [pin_net $inverter Y]
      }
    }
  }
}
if {$reset_net eq ""} {
  error "eco1: the core reset after the test-mode mux is not found"
}

# 0x05 decode, qualified by the responder's idle state as the read data is
set addr_nets {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend addr_nets [nearest_copy [pin_net $addr_flop($bit) Q] $decode_point]
}
lassign $addr_nets a0 a1 a2 a3 a4 a5 a6 a7

set high_zero [take_spare nor4_2 $decode_point]
foreach pin {A B C D} net [list $a7 $a6 $a5 $a4] {
  attach $high_zero $pin $net
}
set high_zero_net [new_net addr_high_zero]
attach $high_zero Y $high_zero_net

set low_zero [take_spare nor2_2 $decode_point]
attach $low_zero A $a3
attach $low_zero B $a1
set low_zero_net [new_net addr_low_zero]
attach $low_zero Y $low_zero_net

set select [take_spare and4_2 $decode_point]
foreach pin {A B C D} net [list $high_zero_net $low_zero_net $a2 $a0] {
  attach $select $pin $net
}
set select_net [new_net rev_select]
attach $select X $select_net

set idle [take_spare inv_2 $decode_point]
attach $idle A [nearest_copy [pin_net $busy_flop Q] $decode_point]
set idle_net [new_net idle]
attach $idle Y $idle_net

set read [take_spare and2_2 $decode_point]
attach $read A $select_net
attach $read B $idle_net
set read_net [new_net rev_read]
attach $read X $read_net

# The qualified select drives eight bits and the status gate, so it is buffered.
set read_buffer [take_spare buf_4 $decode_point]
attach $read_buffer A $read_net
set read_buffered_net [new_net rev_read_buffered]
attach $read_buffer X $read_buffered_net

# REV bits
# Each bit's gate takes its value from a tie output, low or high, so that a later change of
# one via connection sets another revision.
for {set bit 0} {$bit < 8} {incr bit} {
  set d_old [pin_net $rdata_flop($bit) D]
  set gate [take_spare a21o_2 [driver_point $d_old]]
  set tie_net [dict get $spare_tie $gate]
  if {($revision >> $bit) & 1} {
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tie_cell [$iterm getInst]
      }
    }
    set high_net [new_net rev_high_$bit]
    $tie_cell setDoNotTouch 0
    attach $tie_cell HI $high_net
    lappend used_spares $tie_cell
    dict set spare_tie $tie_cell $tie_net
    set value_net $high_net
  } else {
    set value_net $tie_net
  }
  attach $gate A1 $read_buffered_net
  attach $gate A2 $value_net
  attach $gate B1 $d_old
  set d_new [new_net rdata_$bit]
  attach $gate X $d_new
  attach $rdata_flop($bit) D $d_new
}

# no-register status
# A read of 0x05 that starts now, seen as the read data's capture enable while idle, no
# longer sets the status bit.
set hit [take_spare nand2_2 [centre $nr_flop]]
attach $hit A [pin_net $rdata_gate GATE]
attach $hit B $read_buffered_net
set hit_net [new_net rev_hit_n]
attach $hit Y $hit_net

set d_old [pin_net $nr_flop D]
set nr_gate [take_spare and2_2 [driver_point $d_old]]
attach $nr_gate A $d_old
attach $nr_gate B $hit_net
set d_new [new_net nr]
attach $nr_gate X $d_new
attach $nr_flop D $d_new

# CTRL bit 0 clears at reset
# The register's input comes from an o21ai_0, too weak to drive a wire to the nearest spare. Its
# A1 and B1 inputs are forced high during reset instead, which drives its output low, and the
# spares drive the longer wires to those pins.
set d_old [pin_net $ctrl_flop D]
set ctrl_driver ""
foreach iterm [$d_old getITerms] {
  if {[$iterm isOutputSignal]} {
    set ctrl_driver [$iterm getInst]
  }
}
if {![string match *__o21ai_* [[$ctrl_driver getMaster] getName]]} {
  error "eco1: the CTRL register's input is driven by [[$ctrl_driver getMaster] getName], not an o21ai"
}
set reset_inverter [take_spare inv_2 [centre $ctrl_driver]]
attach $reset_inverter A [nearest_copy $reset_net [centre $ctrl_driver]]
set reset_active [new_net ctrl_reset_active]
attach $reset_inverter Y $reset_active
foreach pin {B1 A1} {
  set gate [take_spare or2_2 [driver_point [pin_net $ctrl_driver $pin]]]
  attach $gate A [pin_net $ctrl_driver $pin]
  attach $gate B $reset_active
  set forced [new_net ctrl_reset_$pin]
  attach $gate X $forced
  attach $ctrl_driver $pin $forced
}

# Used spares and their tie nets are kept from later repairs.
foreach inst $used_spares {
  $inst setDoNotTouch 1
  [dict get $spare_tie $inst] setDoNotTouch 1
}

# wiring of the touched nets
set net_file [open $results/eco1_nets.txt w]
foreach name [lsort [dict keys $touched]] {
  set net [dict get $touched $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $net_file $name
}
close $net_file
puts "eco1: [llength $used_spares] spares used, [dict size $touched] nets to route"

write_db $results/1_edit.odb
write_def $results/1_edit.def
