# Keszthely-TFB lane partition: the specification's limits.
kind = "block"
kit = "sky130hd"

# Planned 16,500 cells, corrected to 6,300 at the first synthesis; the ceiling allows twice the
# corrected size, since synthesis settings move the count.
cells = 12600

[limits]
# The partition's share of the 3% per rail.
ir_drop_pct = 1.0

[routing]
top_layer = "met4"
top_supply_layer = "met4"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.316
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline at RTL freeze: a core at 60% utilization of the placed cells, about 0.19 mm2 of die
# with its pin margins.
[[goal]]
figure = "die_area_um2"
max = 200000
