# Keszthely-TFB top level: the specification's limits.
kind = "block"
kit = "sky130hd"

# Planned 34,000 cells; the ceiling allows twice that, since synthesis settings move the count.
cells = 68000

[limits]
# 3% per rail in total, of which 1% is the partition's own.
ir_drop_pct = 2.0

[routing]
top_layer = "met5"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "sc_clk"
modes = ["func"]
period_ns = 100.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.0, 3.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "fast_*"
modes = ["func"]
input_ns = [0.0, 4.2]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "link_*"
modes = ["func"]
output_ns = [0.0, 3.7]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 50.0]
output_ns = [0.0, 50.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[goal]]
figure = "bench_max_latency_clocks"
max = 12

[[goal]]
figure = "bench_clocks_per_frame"
max = 3.0

# Outline at RTL freeze: 3,634.0 x 1,816.96 um, the area that 55% utilization and the SRAM
# field give, about 2:1 and within the 7 mm2 limit.
[[goal]]
figure = "die_area_um2"
max = 6610000

[[goal]]
figure = "die_aspect_ratio"
value = "die_width_um / die_height_um"
min = 1.9
max = 2.1
