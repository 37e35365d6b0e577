source [file join [file dirname [info script]] common.tcl]

read_corners
read_db $results/11_repair.odb
setup_timing
read_constraints_with_tree

# fill
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $results/cbus_final.odb
write_def $results/cbus_final.def
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $results/cbus_final.v

# checks
trace_scan_chains $results/7_scan_stitch.chains
check_antennas -report_file $reports/cbus_final.antennas.rpt
drt::check_drc -output_file $reports/cbus_final.drc.rpt

# timing on extracted wires
extract_corners cbus_final
report_placement cbus_final
check_modes cbus_final
