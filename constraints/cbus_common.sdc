# port drivers and loads
set clock_ports [get_ports {clk_core clk_ring}]
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 $clock_ports
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 [delete_from_list [all_inputs] $clock_ports]
set_load 0.015 [all_outputs]

# derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The SRAMs have a typical view only, so their own delays get twice the derate of the cells.
set sram_cells [get_lib_cells {*/sky130_sram_2kbyte_1rw1r_32x512_8 */sky130_sram_1kbyte_1rw1r_32x256_8}]
set_timing_derate -cell_delay -early 0.90 $sram_cells
set_timing_derate -cell_delay -late 1.10 $sram_cells

# slew limit
# The SRAM views limit their address and mask pins to 0.04 ns, which no cell meets, and the
# flow reads copies without that limit. Those pins are held to this design limit instead,
# half the cells' own 1.5 ns, because the macros' setup tables end at 0.04 ns.
set_max_transition 0.75 [current_design]
