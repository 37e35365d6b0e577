# Port delays in the hand-off SDC count from the register that sign-off takes as each clock's
# reference. Sign-off times in OpenSTA, whose at_mean_arrival counts every register clock pin,
# latches included, while the router gets the helper's variant for tools without OpenSTA's
# inner commands, which counts rising edge-triggered flops alone. The registers are therefore
# picked here, in a session that reads the layout and constraints as sign-off reads them.
set corner $::env(CORNER)
set mode $::env(MODE)

foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
foreach lib $::env(LIB_FILES) {
  read_liberty $lib
}
read_def $::env(DEF_FILE)

# The parasitics go in ahead of the constraints, because the constraints pick the registers
# as they are read.
read_spef $::env(SPEF_FILE)
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)

set picks {}
foreach clock [all_clocks] {
  set name [get_full_name $clock]
  set pins [lsort -unique [lmap key [array names ::clock_arrival::chosen $name,*] {
    get_full_name $::clock_arrival::chosen($key)
  }]]
  if {[llength $pins] != 1} {
    error "$mode at $corner: the constraints pick [llength $pins] reference registers for $name"
  }
  lappend picks [list $name [lindex $pins 0]]
  puts "handoff refs: $mode at $corner, $name at [lindex $pins 0]"
}

set file [open $::env(OUT_FILE) w]
puts $file [join $picks \n]
close $file
