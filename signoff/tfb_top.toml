# Top level with four hardened lane partitions and eight capture SRAMs
include = ["signoff/tfb_top.limits.toml", "signoff/tfb_top.sources.toml", "signoff/tfb_top.common.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/tfb_top/synth.v"
def = "build/tfb_top/final.def"
gds = "build/tfb_top/final.gds"
