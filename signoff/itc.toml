include = "signoff/itc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/itc.v"
def = "build/flow/results/asap7/itc/base/6_final.def"
gds = "build/flow/results/asap7/itc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/itc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/itc_shift.sdc"]

# own simulation models, since the kit's OR writes together or have the wrong ports
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

# scan chains are stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

[power]
workload = "test=workload"
