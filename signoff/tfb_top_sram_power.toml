# Top level with the SRAMs working: the workload run's capture or playback variant
include = ["signoff/tfb_top.limits.toml", "signoff/tfb_top.sources.toml", "signoff/tfb_top.common.toml"]
design = "design.json"
name = "tfb_top_sram_power-$mode"
patience = 3

# The released top by default; an ECO'd top is named by its folder under build/eco.
[vars]
mode = "capture"
top = "build/tfb_top"
synth = "build/synth/tfb_top/synth.v"

[files]
synth = "$synth"
def = "$top/final.def"
gds = "$top/final.gds"

# The limits' 5 mW per SRAM is still added here to each macro's Liberty power, so power_mw counts a
# working SRAM twice. Take the figure from make power-modes, which leaves the 5 mW out.
[power]
workload = "test=workload +workload_mode=$mode"
from_ns = "power_from_ns"
to_ns = "power_to_ns"
