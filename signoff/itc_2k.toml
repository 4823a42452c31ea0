name = "itc-2k"
include = ["signoff/itc_2k.limits.toml", "signoff/itc_2k.common.toml"]
design = "d2k/design.json"

[files]
synth = "build/d2k/synth/itc.v"
def = "build/flow/results/asap7/itc/d2k/6_final.def"
gds = "build/flow/results/asap7/itc/d2k/6_final.gds"

# hand-off views, built by make d2k-views
[[rebuilt]]
committed = "views/3.0/itc.lef"
built = "build/views/3.0/itc.lef"

[[rebuilt]]
committed = "views/3.0/itc_ss.lib"
built = "build/views/3.0/itc_ss.lib"

[[rebuilt]]
committed = "views/3.0/itc_tt.lib"
built = "build/views/3.0/itc_tt.lib"

[[rebuilt]]
committed = "views/3.0/itc_ff.lib"
built = "build/views/3.0/itc_ff.lib"

[[rebuilt]]
committed = "views/3.0/itc_func.sdc"
built = "build/views/3.0/itc_func.sdc"

[[rebuilt]]
committed = "views/3.0/itc_shift.sdc"
built = "build/views/3.0/itc_shift.sdc"

[[rebuilt]]
committed = "views/3.0/clock_report_ss.txt"
built = "build/views/3.0/clock_report_ss.txt"

[[rebuilt]]
committed = "views/3.0/clock_report_ff.txt"
built = "build/views/3.0/clock_report_ff.txt"

# own checks, each shown failing on its bad input from tests/cases, with the derivative's way memory in the
# planted floorplans
[[fault]]
name = "slvt_heavy"
build = "cp tests/cases/slvt_heavy.v build/flow/results/asap7/itc/d2k/6_final.v"
command = "tclsh scripts/check_slvt.tcl build/flow/results/asap7/itc/d2k/6_final.v"
says = "3 of 4 standard cells are SLVT"
needs = ["build/flow/results/asap7/itc/d2k/6_final.v"]

[[fault]]
name = "hold_heavy"
build = "cp tests/cases/hold_heavy.def build/flow/results/asap7/itc/d2k/6_final.def"
command = "make --no-print-directory check-hold-buffers ITC_WAY_MASTER=fakeram7_128x64 OWN_HOLD_DEFS=build/flow/results/asap7/itc/d2k/6_final.def"
says = "58.33% of standard-cell area, limit under 10%: FAIL"
needs = ["build/flow/results/asap7/itc/d2k/6_final.def"]

[[fault]]
name = "hold_delay_heavy"
build = "cp tests/cases/hold_delay_heavy.def build/flow/results/asap7/itc/d2k/6_final.def"
command = "make --no-print-directory check-hold-buffers ITC_WAY_MASTER=fakeram7_128x64 OWN_HOLD_DEFS=build/flow/results/asap7/itc/d2k/6_final.def"
says = "11.88% of standard-cell area, limit under 10%: FAIL"
needs = ["build/flow/results/asap7/itc/d2k/6_final.def"]

[[fault]]
name = "macro_overlap"
build = "sed s/fakeram_256x64/fakeram7_128x64/ tests/cases/macro_overlap.def > build/flow/results/asap7/itc/d2k/3_3_place_gp.def"
command = "ITC_WAY_MASTER=fakeram7_128x64 CHECK_DEF=build/flow/results/asap7/itc/d2k/3_3_place_gp.def CHECK_MODE=func CHECK_ONLY=macros openroad -exit -no_splash -threads 2 scripts/check_place.tcl"
says = "overlaps"
needs = ["build/flow/results/asap7/itc/d2k/3_3_place_gp.def"]

[[fault]]
name = "supply_pin_open"
build = "cp tests/cases/supply_pin_open.def build/flow/results/asap7/itc/d2k/3_3_place_gp.def"
command = "ITC_WAY_MASTER=fakeram7_128x64 CHECK_DEF=build/flow/results/asap7/itc/d2k/3_3_place_gp.def CHECK_MODE=func CHECK_ONLY=supplies openroad -exit -no_splash -threads 2 scripts/check_place.tcl"
says = "1 supply pins off their net"
needs = ["build/flow/results/asap7/itc/d2k/3_3_place_gp.def"]

[[fault]]
name = "pin_on_wrong_edge"
build = "sed s/fakeram_256x64/fakeram7_128x64/ tests/cases/pin_on_wrong_edge.def > build/flow/results/asap7/itc/d2k/3_3_place_gp.def"
command = "ITC_WAY_MASTER=fakeram7_128x64 CHECK_DEF=build/flow/results/asap7/itc/d2k/3_3_place_gp.def CHECK_STAGE=pins openroad -exit -no_splash -threads 2 scripts/check_floorplan.tcl"
says = "{in_valid on east}: FAIL"
needs = ["build/flow/results/asap7/itc/d2k/3_3_place_gp.def"]
