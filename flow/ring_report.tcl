source [file join [file dirname [info script]] common.tcl]

# The two level crossings of the ring handshake, one corner a session. A crossing's data path
# runs from the launching register's clock pin to the synchronizer's input, and its clock
# difference is the launch clock's latest arrival less the capture clock's earliest.
set corner $::env(CORNER)
set stage $::env(STAGE)
read_corners $corner
read_db $results/$stage.odb
setup_timing
read_constraints_with_tree func
read_parasitics $stage

proc clock_arrival {pin side} {
  with_output_to_variable text [list report_arrival -scene func_$::corner -digits 4 $pin]
  if {![regexp -line {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text match clock early late]} {
    error "no clock arrival at [get_full_name $pin]"
  }
  expr {$side eq "late" ? $late : $early}
}

# distance between the two registers' origins, in um
proc register_distance {launch capture} {
  set block [ord::get_db_block]
  set points {}
  foreach name [list $launch $capture] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "no placed register $name"
    }
    lappend points {*}[$inst getLocation]
  }
  lassign $points x1 y1 x2 y2
  expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double([$block getDbUnitsPerMicron])}
}

set report $results/reports/$stage.ring.$corner.txt
set file [open $report w]
puts $file "$stage, func mode, $corner corner: ring handshake crossings, clock arrivals from each clock's pin\n"
puts $file [format "%-12s %10s %10s %10s %10s %9s  %s" crossing "data path" "launch" "capture" "difference" "distance" "path"]
foreach {crossing launch capture} {
  request u_ring_node.req u_ring_resp.u_req_sync
  acknowledge u_ring_resp.ack u_ring_node.u_ack_sync
} {
  set from [ring_register $launch]
  set to [ring_sync_input $capture]
  with_output_to_variable text [list report_checks -scene func_$corner -path_delay max -digits 4 -from $from -to $to]
  if {![regexp -line {^\s*([-0-9.]+)\s+data arrival time} $text match path_delay]} {
    error "$crossing crossing: no timed path from [get_full_name $from]"
  }
  set launch_clock [clock_arrival [get_pins -of_objects $from -filter "lib_pin_name == CLK"] late]
  set capture_clock [clock_arrival [get_pins -of_objects [$to instance] -filter "lib_pin_name == CLK"] early]
  set distance [register_distance [get_full_name $from] [get_full_name [$to instance]]]
  puts $file [format "%-12s %10.4f %10.4f %10.4f %10.4f %9.1f  %s -> %s" $crossing $path_delay $launch_clock \
    $capture_clock [expr {$launch_clock - $capture_clock}] $distance [get_full_name $from] [get_full_name $to]]
}
close $file
puts "wrote $report"
