# Top level of release 1.3.1: release 1.3's top after the ECO playback_after_strobe_move
include = ["signoff/tfb_top.limits.toml", "signoff/tfb_top.sources.toml", "signoff/tfb_top.common.toml"]
design = "build/eco/playback_after_strobe_move/src/design.json"
patience = 3

[files]
synth = "build/eco/playback_after_strobe_move/synth/synth.v"
def = "build/eco/playback_after_strobe_move/tfb_top/final.def"
gds = "build/eco/playback_after_strobe_move/tfb_top/final.gds"

# The spare clusters cannot carry the change (run E4), so flow/eco/functional.tcl adds its gates
# beside the registers that they feed, in their strongest drive, with the buffers that the repair on
# placement puts on the new nets, and legalizes them into free sites with every released cell locked.
# The fillers on the sites that the new cells take are removed, which the check does not count.
[frozen]
start = "build/tfb_top/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "release 1.3's top is changed only by the cells that the change needs and the nets that reach them"

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# Run E4 added 76 gates and 155 buffers (231 cells), and the repair on the routed database resized
# one released cell. The detailed router clears room for the new wires by routing again the
# neighbouring nets in its search windows, so 1,258 nets changed in all.
[[goal]]
figure = "cells_added"
max = 231

[[goal]]
figure = "cells_resized"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 1258

# Power on the sustained workload, as for release 1.3
[[goal]]
figure = "power_mw"
max = 204
