include = "signoff/ifs.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/asap7/ifs/base/1_2_yosys.v"
def = "build/flow/results/asap7/ifs/base/6_final.def"
gds = "build/flow/results/asap7/ifs/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and chained after global placement; the RTL ties scan_out low"
