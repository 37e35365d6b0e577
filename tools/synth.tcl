set out $::env(SYNTH_OUT)
file mkdir $out
set_thread_count $::env(SYNTH_THREADS)

# libraries
# The slow cells come first, since the first library sets the units, and the SRAM views last.
foreach lib $::env(SYNTH_LIBS) {
    read_liberty $lib
}
read_lef -tech $::env(SYNTH_TECH_LEF)
read_lef -library $::env(SYNTH_CELL_LEF)

# cells
set_dont_use {sky130_fd_sc_hd__probe* sky130_fd_sc_hd__lpflow_* sky130_fd_sc_hd__dl*}

# Every flop is swapped for its scan twin after the floorplan, so a flop without one is not used.
foreach cell [get_lib_cells {*/sky130_fd_sc_hd__df* */sky130_fd_sc_hd__edf*}] {
    set name [get_name $cell]
    regsub {__(e?)df} $name {__s\1df} twin
    if {![llength [get_lib_cells -quiet */$twin]]} {
        set_dont_use $name
    }
}

# sources
set include_args {}
foreach dir $::env(SYNTH_INCLUDE) {
    lappend include_args -include $dir
}
read_rtl -top $::env(SYNTH_TOP) {*}$include_args $::env(SYNTH_RTL)

set_reset_inputs $::env(SYNTH_RESETS)

# registers
# Registers keep their names and are never merged, joined to constants or inverted, so that the
# equivalence check and sign-off's register comparison pair them one to one with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

link_design

# Clock gates and the ring clock mux are kit cells placed in the RTL. They stay as written, also
# where an enable turns out constant.
set hand_cells [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__*" *]
if {[llength $hand_cells]} {
    set_dont_touch $hand_cells
}

# constraints
read_sdc -read_dir $::env(SYNTH_SDC_HELPER) $::env(SYNTH_SDC)

# The layout swaps each flop for its scan twin. At the slow corner the twins of the reset and
# enable flops need up to 0.45 ns more setup, so synthesis aims 0.4 ns short of sign-off.
set_clock_uncertainty -setup [expr {0.36 + 0.4}] [all_clocks]

synthesize -stages $out/stages

# results
write_netlist $out/$::env(SYNTH_TOP).v
report_results > $out/results.txt
report_estimate -path_count 4 > $out/estimate.txt
report_checks -path_count 40 -group_path_count 10 -format end > $out/endpoints.txt
report_checks -path_count 10 -group_path_count 3 > $out/paths.txt
report_wns > $out/wns.txt
report_tns > $out/tns.txt
report_cell_usage -flat > $out/cells.txt
