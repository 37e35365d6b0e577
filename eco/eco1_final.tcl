source [file join [file dirname [info script]] .. flow common.tcl]

read_corners
foreach lef $::env(LEF_FILES) {
  read_lef $lef
}
read_def $results/3_splice.def
setup_timing
read_constraints_with_tree

write_db $results/cbus_eco1.odb
write_def $results/cbus_eco1.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results/cbus_eco1.v

# checks
# The change touches no chain, so the chains are traced as the base stitched them.
trace_scan_chains $::env(SCAN_CHAINS)
check_antennas -report_file $reports/cbus_eco1.antennas.rpt
drt::check_drc -output_file $reports/cbus_eco1.drc.rpt

# timing on extracted wires
extract_corners cbus_eco1
report_placement cbus_eco1
set misses [check_modes cbus_eco1]
if {[llength $misses]} {
  error "cbus_eco1: violations in [join $misses {, }] (see $reports/cbus_eco1.modes.txt), which spares or metal must mend"
}
