# Top level of release 1.2.1: release 1.2's top after the metal-only ECO realign_playback_count
include = ["signoff/tfb_top.limits.toml", "signoff/tfb_top.sources.toml", "signoff/tfb_top.common.toml"]
design = "build/eco/realign_playback_count/src/design.json"
patience = 3

[files]
synth = "build/eco/realign_playback_count/synth/synth.v"
def = "build/eco/realign_playback_count/tfb_top/final.def"
gds = "build/eco/realign_playback_count/tfb_top/final.gds"

# The change takes an a21oi and an inverter of spare cluster 041 (scripts/eco_diff.py,
# flow/eco/spares.tcl) and routes the six nets on their pins again. The detailed router keeps their
# wires, adds the new branches, and moves three neighbouring nets out of the way, one of them the met5
# run of lane_enable[15] near the north edge. Run E3 changed these nine nets, on li1 to met5 and
# every contact and via layer between. A layer named in [frozen] must stay as released, so none is
# named: the fix uses them all, and base_layers holds the cells below li1.
[frozen]
start = "build/tfb_top/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "clock_tree"]
reason = "release 1.2's top is changed in metal and vias alone, on the spare cells' inputs and outputs and the nets that reach them"

[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 9
