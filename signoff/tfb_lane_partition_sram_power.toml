# Lane partition's power in the top's workload variants with the SRAMs working
include = ["signoff/tfb_lane_partition.toml"]
name = "tfb_lane_partition_sram_power-$mode"

[vars]
mode = "capture"

[power]
workload = "test=workload +workload_mode=$mode"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
