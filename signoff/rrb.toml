include = "signoff/rrb.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/rrb/synth/rrb.v"
def = "build/rrb/final.def"
gds = "build/rrb/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/rrb_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rrb_shift.sdc"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement; the RTL ties scan_out low"

[power]
mode = "func"
workload = "test=workload"
