kind = "block"
kit = "sky130hd"
cells = 68000

[limits]
ir_drop_pct = 3

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 5.0

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 12.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 24.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_qtr"
modes = ["func"]
period_ns = 48.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "clk_ring"
modes = ["func"]
period_ns = 50.0
uncertainty_ns = [0.05, 0.36]

[[timing.clock]]
name = "scan_clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.36]

[[timing.port]]
name = "cmd_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "pull_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 5.4]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "push_*"
modes = ["func"]
input_ns = [0.0, 5.4]
output_ns = [0.0, 6.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "qdr*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "dram_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "hash_*"
modes = ["func"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[timing.port]]
name = "ring_*"
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 15

[[goal]]
figure = "bench_cmd_per_cycle"
min = 1.75

[[goal]]
figure = "bench_push_per_cycle"
min = 1.75

[[goal]]
figure = "bench_cmd_latency_half"
max = 7

# The compact derivative's slot: a 1.6:1 die of at most 4,071,000 um2 (about 2,552 x 1,595 um),
# 80% of the base's 5,088,967 um2, with the same interfaces on the same edges.
[[goal]]
figure = "die_area_um2"
max = 4071000

[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"
