# scan_clk
set scan_period 40.0
create_clock -name scan_clk -period $scan_period [get_ports clk_core]
set_clock_uncertainty -setup 0.36 [get_clocks scan_clk]
set_clock_uncertainty -hold 0.05 [get_clocks scan_clk]

# test inputs
# test_mode selects clk_core for the ring domain and bypasses the reset synchronizers, so
# every flop is clocked by scan_clk. scan_en is left free: at 1 the chains shift, with every
# clock gate open through its test enable, and at 0 each flop captures its functional D,
# so the crossings between the ring and core flops are paths of this one clock as well.
set_case_analysis 1 [get_ports test_mode]

# The tester holds both resets inactive while the chains shift and capture.
set_case_analysis 1 [get_ports {rst_core_n rst_ring_n}]

source [file join [file dirname [info script]] cbus_common.sdc]

source /opt/signoff/sdc.tcl
set scan_outside [at_mean_arrival scan_clk]

# scan ports
set_input_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] [get_ports scan_in]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] [get_ports scan_out]
set_output_delay {*}$scan_outside -min 0.0 [get_ports scan_out]
set_input_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] [get_ports scan_en]
set_input_delay {*}$scan_outside -min 0.0 [get_ports scan_en]

# functional ports
# The tester holds them while the chains shift. They get half the scan period each way so
# that the paths they start and end stay bounded.
set held_names {cmd_* pull_* push_* qdr0_* qdr1_* dram_* hash_* ring_* phase_*}
set held_inputs [get_ports -filter "direction == input" $held_names]
set held_outputs [get_ports -filter "direction == output" $held_names]
set_input_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] $held_inputs
set_input_delay {*}$scan_outside -min 0.0 $held_inputs
set_output_delay {*}$scan_outside -max [expr {0.5 * $scan_period}] $held_outputs
set_output_delay {*}$scan_outside -min 0.0 $held_outputs
