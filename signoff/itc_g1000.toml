name = "itc-g1000"
include = ["signoff/itc_g1000.limits.toml", "signoff/itc_g1000.common.toml"]
design = "g1000/design.json"

[files]
synth = "build/g1000/synth/itc.v"
def = "build/flow/results/asap7/itc/g1000/6_final.def"
gds = "build/flow/results/asap7/itc/g1000/6_final.gds"

# A new implementation that takes release 1.2's place in the chip: the outline, the signal pins in their
# places and the top power grid stay
[frozen]
start = "build/flow/results/asap7/itc/metal/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9", "V9", "Pad"]
reason = "Release 2.0 replaces release 1.2 in the chip's floorplan unchanged: the same outline, the same signal pins on the same layers and places, and the same M8 and M9 straps, whose M9 straps are the block's power pins. Macros, cells, the grid below M8, the clock tree and the routing are new."

# hand-off views, built by make g1000-views
[[rebuilt]]
committed = "views/2.0/itc.lef"
built = "build/views/2.0/itc.lef"

[[rebuilt]]
committed = "views/2.0/itc_ss.lib"
built = "build/views/2.0/itc_ss.lib"

[[rebuilt]]
committed = "views/2.0/itc_tt.lib"
built = "build/views/2.0/itc_tt.lib"

[[rebuilt]]
committed = "views/2.0/itc_ff.lib"
built = "build/views/2.0/itc_ff.lib"

[[rebuilt]]
committed = "views/2.0/itc_func.sdc"
built = "build/views/2.0/itc_func.sdc"

[[rebuilt]]
committed = "views/2.0/itc_shift.sdc"
built = "build/views/2.0/itc_shift.sdc"

[[rebuilt]]
committed = "views/2.0/clock_report_ss.txt"
built = "build/views/2.0/clock_report_ss.txt"

[[rebuilt]]
committed = "views/2.0/clock_report_ff.txt"
built = "build/views/2.0/clock_report_ff.txt"
