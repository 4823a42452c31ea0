name = "itc-metal"
include = ["signoff/itc.limits.toml", "signoff/itc.common.toml"]
design = "eco/metal/design.json"

[files]
synth = "build/metal/synth/itc.v"
def = "build/flow/results/asap7/itc/r12/6_final.def"
gds = "build/flow/results/asap7/itc/r12/6_final.gds"

# A new layout that keeps release 1.0's place in the chip: the outline, the signal pins in their places and the
# top power grid stay
[frozen]
start = "build/flow/results/asap7/itc/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V8", "M9", "V9", "Pad"]
reason = "Release 1.2 is laid out again from its RTL and must still fit the chip's floorplan of release 1.0: the same outline, the same signal pins on the same layers and places, and the same M8 and M9 straps, whose M9 straps are the block's power pins. The pins and straps of release 1.0 are those of the earlier metal-only release 1.2, which release 2.0 was held to. Macros, cells, the grid below M8, the clock tree and the routing are new."

# hand-off views, built by make r12-views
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

# own checks, each shown failing on its bad input from tests/cases
[[fault]]
name = "slvt_heavy"
build = "cp tests/cases/slvt_heavy.v build/flow/results/asap7/itc/r12/6_final.v"
command = "tclsh scripts/check_slvt.tcl build/flow/results/asap7/itc/r12/6_final.v"
says = "3 of 4 standard cells are SLVT"
needs = ["build/flow/results/asap7/itc/r12/6_final.v"]

[[fault]]
name = "hold_heavy"
build = "cp tests/cases/hold_heavy.def build/flow/results/asap7/itc/r12/6_final.def"
command = "make --no-print-directory check-hold-buffers OWN_HOLD_DEFS=build/flow/results/asap7/itc/r12/6_final.def"
says = "58.33% of standard-cell area, limit under 10%: FAIL"
needs = ["build/flow/results/asap7/itc/r12/6_final.def"]

[[fault]]
name = "macro_overlap"
build = "cp tests/cases/macro_overlap.def build/flow/results/asap7/itc/r12/3_3_place_gp.def"
command = "CHECK_DEF=build/flow/results/asap7/itc/r12/3_3_place_gp.def CHECK_MODE=func CHECK_ONLY=macros openroad -exit -no_splash -threads 2 scripts/check_place.tcl"
says = "overlaps"
needs = ["build/flow/results/asap7/itc/r12/3_3_place_gp.def"]

[[fault]]
name = "supply_pin_open"
build = "cp tests/cases/supply_pin_open.def build/flow/results/asap7/itc/r12/3_3_place_gp.def"
command = "CHECK_DEF=build/flow/results/asap7/itc/r12/3_3_place_gp.def CHECK_MODE=func CHECK_ONLY=supplies openroad -exit -no_splash -threads 2 scripts/check_place.tcl"
says = "1 supply pins off their net"
needs = ["build/flow/results/asap7/itc/r12/3_3_place_gp.def"]

[[fault]]
name = "pin_on_wrong_edge"
build = "cp tests/cases/pin_on_wrong_edge.def build/flow/results/asap7/itc/r12/3_3_place_gp.def"
command = "CHECK_DEF=build/flow/results/asap7/itc/r12/3_3_place_gp.def CHECK_STAGE=pins openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl"
says = "{in_valid on east}: FAIL"
needs = ["build/flow/results/asap7/itc/r12/3_3_place_gp.def"]
