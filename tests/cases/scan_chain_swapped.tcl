source flow/common.tcl

read_db $results/7_scan_stitch.odb

# two neighbours of chain 2 change places in the chain
set block [ord::get_db_block]
set listing [open $results/7_scan_stitch.chains]
set members {}
while {[gets $listing line] >= 0} {
  if {[lindex $line 0] == 2} {
    lappend members [lindex $line end]
  }
}
close $listing
set first [$block findInst [lindex $members 10]]
set second [$block findInst [lindex $members 11]]
set first_input [[$first findITerm SCD] getNet]
set second_input [[$second findITerm SCD] getNet]
[$first findITerm SCD] disconnect
[$second findITerm SCD] disconnect
[$first findITerm SCD] connect $second_input
[$second findITerm SCD] connect $first_input

trace_scan_chains $results/7_scan_stitch.chains
