# Top level with four hardened lane partitions and eight capture SRAMs
include = ["signoff/tfb_top.limits.toml", "signoff/tfb_top.sources.toml", "signoff/tfb_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tfb_top/synth.v"
def = "build/tfb_top/final.def"
gds = "build/tfb_top/final.gds"

# Power on the sustained workload: release 1.3 takes back 15% of release 1.2.1's 239.7 mW (run S7)
# before the chip's power budget is frozen.
[[goal]]
figure = "power_mw"
max = 204
