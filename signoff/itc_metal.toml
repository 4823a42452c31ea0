name = "itc-metal"
include = ["signoff/itc.limits.toml", "signoff/itc.common.toml"]
design = "eco/metal/design.json"

[files]
synth = "build/metal/synth/itc.v"
def = "build/flow/results/asap7/itc/metal/6_final.def"
gds = "build/flow/results/asap7/itc/metal/6_final.gds"

# A metal-only change: every base-layer object of release 1.1 stays, and the upper masks too
[frozen]
start = "build/flow/results/asap7/itc/eco/6_final.def"
keep = ["ports", "base_layers", "pins", "pin_order", "outline", "clock_tree"]
layers = ["V5", "M6", "V6", "M7", "V7", "M8", "V8", "M9", "V9", "Pad"]
except = [
    # the overflow flop, a spare DFFHQNx1 whose clock pin moves from its tie net to the drop record's clock leaf
    "spare_dffhqn_12",
]
reason = "Release 1.2 fixes three register behaviours with spare cells that release 1.1 placed. The spare flop that becomes the DROP_CAUSE overflow bit is the one new clock sink, on the leaf of the settings clock that the drop record's valid flop uses. Only M1 to M5 and V1 to V4 are rewired."

# no cell is added, removed, moved or resized: thresholds stay too
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# the 31 nets whose pins the change moves (11 new, 3 spare tie nets and 17 existing), and two nets for each
# of up to four spare buffers that a repair may add
[[goal]]
figure = "nets_rerouted"
max = 39

# hand-off views, built by make metal-views
[[rebuilt]]
committed = "views/1.2/itc.lef"
built = "build/views/1.2/itc.lef"

[[rebuilt]]
committed = "views/1.2/itc_ss.lib"
built = "build/views/1.2/itc_ss.lib"

[[rebuilt]]
committed = "views/1.2/itc_tt.lib"
built = "build/views/1.2/itc_tt.lib"

[[rebuilt]]
committed = "views/1.2/itc_ff.lib"
built = "build/views/1.2/itc_ff.lib"

[[rebuilt]]
committed = "views/1.2/itc_func.sdc"
built = "build/views/1.2/itc_func.sdc"

[[rebuilt]]
committed = "views/1.2/itc_shift.sdc"
built = "build/views/1.2/itc_shift.sdc"

[[rebuilt]]
committed = "views/1.2/clock_report_ss.txt"
built = "build/views/1.2/clock_report_ss.txt"

[[rebuilt]]
committed = "views/1.2/clock_report_ff.txt"
built = "build/views/1.2/clock_report_ff.txt"
