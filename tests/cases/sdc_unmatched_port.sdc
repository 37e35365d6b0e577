create_clock -name clk_core -period 12.0 [get_ports clk_core]
set_input_delay -clock clk_core 5.4 [get_ports cmd_vaild]
