source [file join [file dirname [info script]] common.tcl]

read_timing
read_db $results/4_pdn.odb
setup_timing
check_constraints

# Resizing and buffering wait for the detailed placement step, so that utilization here
# is that of the netlist, the scan flops and the taps. The placement is driven by wire length
# alone, because timing weights pull the request registers of the engine ports along the
# command bus, up to 1.4 mm apart, and the bank trees below their hold gates then put the
# latest sinks 0.7 ns over the insertion limit.
global_placement -density $place_density -keep_resize_below_overflow 0

# A legal placement lets the early sign-off judge taps and keep-outs on this database.
set_placement_padding -masters $padded_cells -left $tie_padding -right $tie_padding
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_placement 5_place_global " before electrical repair"

write_db $results/5_place_global.odb
write_def $results/5_place_global.def

# The taps carry no logic, so the netlist for the equivalence check leaves them out.
write_verilog -remove_cells [list $tap_master] $results/5_place_global.v
