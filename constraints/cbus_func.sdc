# clk_core
# The core period sets the speed grade. CORE_PERIOD, a Tcl or an environment variable, gives
# it in ns; unset, it is the base grade's 12.0 ns. The divided clocks, the coprocessor ports'
# budgets and the bounds on the crossings and resets follow from it.
if {[info exists ::CORE_PERIOD] && $::CORE_PERIOD ne ""} {
    set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)] && $::env(CORE_PERIOD) ne ""} {
    set core_period $::env(CORE_PERIOD)
} else {
    set core_period 12.0
}
if {![string is double -strict $core_period] || $core_period <= 0} {
    error "CORE_PERIOD must be a period in ns, not '$core_period'"
}
create_clock -name clk_core -period $core_period [get_ports clk_core]

# divided clocks
proc divider_gate {rate} {
    set found {}
    foreach cell [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*" *] {
        if {[string match "*clkgen*$rate*" [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {[llength $found] != 1} {
        error "divider gate for $rate: [llength $found] clock gates match"
    }
    get_pins -of_objects $found -filter "direction == output"
}

# The divider gates in the clock generator pass one clk_core pulse in two or four, so each
# output is a generated clock with the core's edges. Every path between the three rates is
# timed, with no group or exception among them.
create_generated_clock -name clk_half -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 5} [divider_gate half]
create_generated_clock -name clk_qtr -source [get_ports clk_core] -master_clock clk_core \
    -edges {1 2 9} [divider_gate qtr]

# In the low-power layout each SRAM port has a clock gate of its own on clk_core, and the gates
# of the ports on the divided clocks pass only edges of those clocks. Their outputs are left to
# carry clk_core, so every path to and from such a port is timed against the core period,
# half or a quarter of what it has, and no clock beyond the locked ones is made.

# clk_ring
create_clock -name clk_ring -period 50.0 [get_ports clk_ring]

# uncertainty
set_clock_uncertainty -setup 0.36 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# test inputs
# The chip holds test_mode and scan_en low outside test, so the ring clock mux selects
# clk_ring, the reset synchronizers are not bypassed and every flop takes its functional D.
# Shift and capture are timed in the shift mode.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] cbus_common.sdc]

source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival clk_core]
set half_outside [at_mean_arrival clk_half]
set qtr_outside [at_mean_arrival clk_qtr]
set ring_outside [at_mean_arrival clk_ring]

# engine command ports
set_input_delay {*}$core_outside -max 5.4 [get_ports {cmd_valid cmd_data}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {cmd_valid cmd_data}]
set_output_delay {*}$core_outside -max 5.4 [get_ports cmd_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports cmd_ready]

# pull ports
set pull_inputs [get_ports {pull_req_ready pull_data_valid pull_data}]
set pull_outputs [get_ports {pull_req_valid pull_req_xfer pull_req_len pull_req_ctx pull_data_ready}]
set_input_delay {*}$core_outside -max 5.4 $pull_inputs
set_input_delay {*}$core_outside -min 0.0 $pull_inputs
set_output_delay {*}$core_outside -max 5.4 $pull_outputs
set_output_delay {*}$core_outside -min 0.0 $pull_outputs

# push buses
set push_outputs [get_ports {push_valid push_engine push_xfer push_ctx push_last push_err push_data}]
set_input_delay {*}$core_outside -max 5.4 [get_ports push_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports push_ready]
set_output_delay {*}$core_outside -max 6.0 $push_outputs
set_output_delay {*}$core_outside -min 0.0 $push_outputs

# clock phase outputs
# The chip aligns the coprocessors' clocks to these outputs, which cross to the coprocessors'
# side of the die, so they get the push buses' split of 6.0 ns outside and 5.64 ns inside.
set_output_delay {*}$core_outside -max 6.0 [get_ports {phase_half phase_qtr}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {phase_half phase_qtr}]

# half-rate coprocessors
set half_period [expr {2 * $core_period}]
set half_names {qdr0_* qdr1_* dram_*}
set half_inputs [get_ports -filter "direction == input" $half_names]
set half_outputs [get_ports -filter "direction == output" $half_names]
set_input_delay {*}$half_outside -max [expr {0.4 * $half_period}] $half_inputs
set_input_delay {*}$half_outside -min 0.0 $half_inputs
set_output_delay {*}$half_outside -max [expr {0.4 * $half_period}] $half_outputs
set_output_delay {*}$half_outside -min 0.0 $half_outputs

# hash unit
set qtr_period [expr {4 * $core_period}]
set hash_inputs [get_ports -filter "direction == input" hash_*]
set hash_outputs [get_ports -filter "direction == output" hash_*]
set_input_delay {*}$qtr_outside -max [expr {0.4 * $qtr_period}] $hash_inputs
set_input_delay {*}$qtr_outside -min 0.0 $hash_inputs
set_output_delay {*}$qtr_outside -max [expr {0.4 * $qtr_period}] $hash_outputs
set_output_delay {*}$qtr_outside -min 0.0 $hash_outputs

# register ring
set_input_delay {*}$ring_outside -max 20.0 [get_ports {ring_in_valid ring_in_data}]
set_input_delay {*}$ring_outside -min 0.0 [get_ports {ring_in_valid ring_in_data}]
set_output_delay {*}$ring_outside -max 20.0 [get_ports {ring_out_valid ring_out_data}]
set_output_delay {*}$ring_outside -min 0.0 [get_ports {ring_out_valid ring_out_data}]

# scan ports
set_input_delay {*}$core_outside -max 6.0 [get_ports scan_in]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_in]
set_output_delay {*}$core_outside -max 6.0 [get_ports scan_out]
set_output_delay {*}$core_outside -min 0.0 [get_ports scan_out]

# ring handshake
# Request and acknowledge cross between clk_ring and clk_core through two-flop synchronizers,
# and the held address, data and status words are read only after the level that goes with
# them has been synchronized. Every path across is bounded to one core period, so that the
# words settle before that level, two cycles of the receiving clock later, lets them be read.
# The bound follows the grade's core period, the shorter of the two clocks.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# Hold is not checked across the asynchronous boundary, since the synchronizers absorb it.
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]

# The ring node sends a read's data bytes a fixed 14 ring cycles after its header, without
# waiting for the handshake, so the request and acknowledge levels must cross quickly. Their
# data paths are held to 4.0 ns in every grade, which with 3.5 ns of clock tree difference on
# each crossing keeps the sum of both crossings under the 16 ns that the frame delay allows.
proc ring_register {name} {
    set pattern "^[string map {. {\.}} $name](_reg|\[^A-Za-z0-9_\]|$)"
    set found {}
    foreach cell [all_registers -cells] {
        if {[regexp $pattern [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {[llength $found] != 1} {
        error "ring handshake register $name: [llength $found] flops match"
    }
    return $found
}
proc ring_sync_input {name} {
    get_pins -of_objects [ring_register $name.sync_stage1] -filter "lib_pin_name == D"
}
set_max_delay 4.0 -ignore_clock_latency -from [ring_register u_ring_node.req] \
    -to [ring_sync_input u_ring_resp.u_req_sync]
set_max_delay 4.0 -ignore_clock_latency -from [ring_register u_ring_resp.ack] \
    -to [ring_sync_input u_ring_node.u_ack_sync]

# resets
# Both resets are asserted asynchronously and released through a synchronizer in each domain
# that they clear, so their pins get a bound of one core period and no hold check. The zero
# input delay only gives the timer a clock for them, without which it counts the first
# synchronizer stages as unconstrained.
set_input_delay {*}$core_outside 0.0 [get_ports {rst_core_n rst_ring_n}]
set_max_delay $core_period -ignore_clock_latency -from [get_ports {rst_core_n rst_ring_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_ring_n}]
