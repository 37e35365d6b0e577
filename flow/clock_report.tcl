source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with both loaded a divided clock takes the slow corner's
# latency up to its divider at the fast corner too.
set corner $::env(CORNER)
set stage $::env(STAGE)
set libraries [dict get [list slow $::env(LIB_FILES) fast $::env(FAST_LIB_FILES)] $corner]
foreach lib $libraries {
  read_liberty $lib
}
read_db $results/$stage.odb
setup_timing
read_constraints_with_tree
if {[file exists $results/$stage.$corner.spef]} {
  read_spef $results/$stage.$corner.spef
} else {
  estimate_parasitics -placement
}

# sink latencies
# A sink is a flop, latch or macro clock pin. Clock gates are left out, since their own
# outputs are clocks.
set latency [dict create]
set domain [dict create]
foreach pin [all_registers -clock_pins] {
  set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
  if {1 in [lmap output $outputs {sta::is_clock $output}]} {
    continue
  }
  with_output_to_variable text [list report_arrival -digits 4 $pin]
  foreach {match clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
    dict set latency [get_full_name $pin] [list $early $late]
    dict set domain [get_full_name $pin] $clock
  }
}

set file [open $reports/$stage.clocks.$corner.txt w]
puts $file "$stage, $corner corner: clock latency from the clk_core pin (clk_ring from its own pin), derates included\n"
puts $file [format "%-10s %6s %10s %10s %10s %10s  %s" clock sinks "min early" "max late" "late span" "limit" "latest sink"]
foreach clock {clk_core clk_half clk_qtr clk_ring} {
  set early_min 1e9
  set late_min 1e9
  set late_max -1e9
  set latest ""
  set count 0
  dict for {pin clock_of} $domain {
    if {$clock_of ne $clock} {
      continue
    }
    lassign [dict get $latency $pin] early late
    set early_min [expr {min($early_min, $early)}]
    set late_min [expr {min($late_min, $late)}]
    if {$late > $late_max} {
      set late_max $late
      set latest $pin
    }
    incr count
  }
  puts $file [format "%-10s %6d %10.3f %10.3f %10.3f %10.3f  %s" $clock $count $early_min $late_max \
    [expr {$late_max - $late_min}] $clock_insertion_limit $latest]
}

# skew on register pairs
# Every register is paired with each register in the fan-in of its data inputs, scan and
# asynchronous inputs aside. Skew is the capture latency less the launch latency, each midway
# between early and late, so that the derates do not count as skew. A macro's input is
# captured by the clock pin of its own port.
proc middle {pin} {
  lassign [dict get $::latency $pin] early late
  expr {($early + $late) / 2.0}
}

set pair_seen [dict create]
set skipped_pins {CLK GATE GATE_N SCD SCE RESET_B SET_B clk0 clk1}
foreach capture_clock [dict keys $latency] {
  set inst [[get_pins [string map {[ \\[ ] \\]} $capture_clock]] instance]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set lib_pin [get_property $input lib_pin_name]
    if {$lib_pin in $skipped_pins} {
      continue
    }
    set capture $capture_clock
    if {[dict exists $latency "[get_full_name $inst]/clk0"]} {
      if {![regexp {([01])$} [regsub {\[[0-9]+\]$} $lib_pin {}] -> port]} {
        continue
      }
      set capture "[get_full_name $inst]/clk$port"
    }
    foreach start [get_fanin -to $input -startpoints_only] {
      set launch [get_full_name $start]
      if {![dict exists $latency $launch]} {
        continue
      }
      set key "[dict get $domain $launch] [dict get $domain $capture]"
      dict set pair_seen $key "$launch $capture" [expr {[middle $capture] - [middle $launch]}]
    }
  }
}

proc path_skew {from to} {
  set worst 0.0
  set worst_path ""
  set count 0
  if {[dict exists $::pair_seen "$from $to"]} {
    dict for {pair skew} [dict get $::pair_seen "$from $to"] {
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_path [join $pair " -> "]
      }
      incr count
    }
  }
  list $count $worst $worst_path
}

puts $file "\nworst skew on register pairs, capture less launch latency, each midway between early and late\n"
puts $file [format "%-10s %-10s %6s %8s %8s  %s" from to pairs skew limit "worst pair"]
foreach {from to} {
  clk_core clk_core clk_half clk_half clk_qtr clk_qtr clk_ring clk_ring
  clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half
} {
  lassign [path_skew $from $to] count worst worst_path
  puts $file [format "%-10s %-10s %6d %8.3f %8.3f  %s" $from $to $count $worst $clock_skew_limit $worst_path]
}
close $file
puts [exec cat $reports/$stage.clocks.$corner.txt]
