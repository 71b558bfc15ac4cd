# Lane partition, hardened and placed four times at the top
include = "signoff/tfb_lane_partition.limits.toml"
design = "designs/tfb_lane_partition.json"

[files]
synth = "build/synth/tfb_lane_partition/synth.v"
def = "build/tfb_lane_partition/final.def"
gds = "build/tfb_lane_partition/final.gds"

# Power on the sustained workload: the plan of release 1.3 expects 12.6 mW of the partition (run
# B1), and the goal leaves 0.4 mW for the estimate, so that the four partitions stay within 52 mW of
# the top's 204 mW.
[[goal]]
figure = "power_mw"
max = 13.0

[[mode]]
name = "func"
sdc = ["constraints/tfb_lane_partition.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tfb_lane_partition.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# Port budgets
# Lanes come straight from the top's lane pins and keep the top's budget. Every other port faces a
# register at the top, so each side gets about half of the period less uncertainty: 4.0 ns.
[[timing.port]]
name = "lane_data*"
input_ns = [0.0, 3.3]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "*"
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

# The testbench runs the partition inside the top, whose capture SRAMs need their model.
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partition takes its reset already synchronized and bypassed by the top, so scan needs no test control inside it; the pin stays for a uniform scan interface"
