source [file join [file dirname [info script]] common.tcl]

# One corner a session, because with both loaded a divided clock takes the slow corner's
# latency up to its divider at the fast corner too. Both modes are read: in shift mode every
# sink is clocked by scan_clk from the clk_core pin, the ring domain through the ring clock
# mux, and each sink is still listed under the clock of its functional domain.
set corner $::env(CORNER)
set stage $::env(STAGE)
read_corners $corner
read_db $results/$stage.odb
setup_timing
read_constraints_with_tree
if {[file exists $results/$stage.$corner.spef]} {
  read_parasitics $stage
} else {
  estimate_parasitics -placement
}

# sink latencies
# A sink is a flop, latch or macro clock pin. Clock gates are left out, since their own
# outputs are clocks.
proc sink_latencies {mode} {
  set latency [dict create]
  set domain [dict create]
  set_mode $mode
  foreach pin [all_registers -clock_pins] {
    set outputs [get_pins -of_objects [$pin instance] -filter "direction == output"]
    if {1 in [lmap output $outputs {sta::is_clock $output}]} {
      continue
    }
    with_output_to_variable text [list report_arrival -scene ${mode}_$::corner -digits 4 $pin]
    foreach {match clock early late} [regexp -all -inline -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text] {
      dict set latency [get_full_name $pin] [list $early $late]
      dict set domain [get_full_name $pin] $clock
    }
  }
  set_mode func
  list $latency $domain
}

lassign [sink_latencies func] latency(func) domain
lassign [sink_latencies shift] latency(shift)
foreach pin [dict keys $latency(shift)] {
  if {![dict exists $domain $pin]} {
    error "$pin is clocked in shift mode only"
  }
}

# register pairs
# Every register is paired with each register in the fan-in of its data inputs, scan and
# asynchronous inputs aside. A macro's input is captured by the clock pin of its own port.
# Pairs are grouped by the functional domains of launch and capture.
set pairs [dict create]
set skipped_pins {CLK GATE GATE_N SCD SCE RESET_B SET_B clk0 clk1}
foreach capture_clock [dict keys $latency(func)] {
  set inst [[get_pins [string map {[ \\[ ] \\]} $capture_clock]] instance]
  foreach input [get_pins -of_objects $inst -filter "direction == input"] {
    set lib_pin [get_property $input lib_pin_name]
    if {$lib_pin in $skipped_pins} {
      continue
    }
    set capture $capture_clock
    if {[dict exists $latency(func) "[get_full_name $inst]/clk0"]} {
      if {![regexp {([01])$} [regsub {\[[0-9]+\]$} $lib_pin {}] -> port]} {
        continue
      }
      set capture "[get_full_name $inst]/clk$port"
    }
    foreach start [get_fanin -to $input -startpoints_only] {
      set launch [get_full_name $start]
      if {![dict exists $domain $launch]} {
        continue
      }
      dict set pairs "[dict get $domain $launch] [dict get $domain $capture]" "$launch $capture" 1
    }
  }
}

# Skew is the capture latency less the launch latency, each midway between early and late,
# so that the derates do not count as skew.
proc middle {mode pin} {
  lassign [dict get $::latency($mode) $pin] early late
  expr {($early + $late) / 2.0}
}

proc path_skew {mode from to} {
  set worst 0.0
  set worst_path ""
  set count 0
  if {[dict exists $::pairs "$from $to"]} {
    foreach pair [dict keys [dict get $::pairs "$from $to"]] {
      lassign $pair launch capture
      set skew [expr {[middle $mode $capture] - [middle $mode $launch]}]
      if {abs($skew) > abs($worst)} {
        set worst $skew
        set worst_path [join $pair " -> "]
      }
      incr count
    }
  }
  list $count $worst $worst_path
}

# reports
set domain_pairs {
  clk_core clk_core clk_half clk_half clk_qtr clk_qtr clk_ring clk_ring
  clk_core clk_half clk_half clk_core clk_core clk_qtr clk_qtr clk_core clk_half clk_qtr clk_qtr clk_half
}
# The ring and the other domains share scan_clk in test mode, so their capture paths count.
set capture_pairs {
  clk_ring clk_core clk_core clk_ring clk_ring clk_half clk_half clk_ring clk_ring clk_qtr clk_qtr clk_ring
}

foreach {mode name source pair_list} [list \
  func clocks "from the clk_core pin (clk_ring from its own pin)" $domain_pairs \
  shift clocks_shift "of scan_clk from the clk_core pin, by functional domain" [concat $domain_pairs $capture_pairs]] {
  set report $reports/$stage.$name.$corner.txt
  set file [open $report w]
  puts $file "$stage, $mode mode, $corner corner: clock latency $source, derates included\n"
  puts $file [format "%-10s %6s %10s %10s %10s %10s  %s" clock sinks "min early" "max late" "late span" "limit" "latest sink"]
  foreach clock {clk_core clk_half clk_qtr clk_ring} {
    set early_min 1e9
    set late_min 1e9
    set late_max -1e9
    set latest ""
    set count 0
    dict for {pin clock_of} $domain {
      if {$clock_of ne $clock || ![dict exists $latency($mode) $pin]} {
        continue
      }
      lassign [dict get $latency($mode) $pin] early late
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

  puts $file "\nworst skew on register pairs, capture less launch latency, each midway between early and late\n"
  puts $file [format "%-10s %-10s %6s %8s %8s  %s" from to pairs skew limit "worst pair"]
  foreach {from to} $pair_list {
    lassign [path_skew $mode $from $to] count worst worst_path
    puts $file [format "%-10s %-10s %6d %8.3f %8.3f  %s" $from $to $count $worst $clock_skew_limit $worst_path]
  }
  close $file
  puts [exec cat $report]
}
