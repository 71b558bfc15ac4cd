# Top level of release 1.1: release 1.0's top after the functional ECO playback_refused_realign
include = ["signoff/tfb_top.limits.toml", "signoff/tfb_top.sources.toml", "signoff/tfb_top.common.toml"]
design = "build/eco/playback_refused_realign/src/design.json"
patience = 3

[files]
synth = "build/eco/playback_refused_realign/synth/synth.v"
def = "build/eco/playback_refused_realign/tfb_top/final.def"
gds = "build/eco/playback_refused_realign/tfb_top/final.gds"

# The ECO adds one a21o gate and one buffer for its far input, and routes again the five nets on
# their pins (scripts/eco_diff.py, flow/eco/functional.tcl). The fillers on the sites that the two
# cells take are removed, which the check does not count. The detailed router clears spacing around
# the new wires by routing again neighbouring nets in its search windows: 72 of them in run E2, so
# 77 nets in all.
[frozen]
start = "build/tfb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.0's top is changed only by the cells that the change needs and the nets that reach them"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 2

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 80
