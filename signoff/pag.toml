include = "signoff/pag.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/flow/synth/pag.v"
def = "build/flow/6_final.def"
gds = "build/flow/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/pag_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pag_shift.sdc"]

[[mode]]
name = "mbist"
sdc = ["constraints/pag_mbist.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.v"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

[power]
workload = "test=virus"
mode = "func"
