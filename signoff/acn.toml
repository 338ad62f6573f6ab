include = "signoff/acn.limits.toml"
design = "design.json"

[files]
synth = "build/acn/synth/acn.v"
def = "build/acn/final/acn.def"
gds = "build/acn/final/acn.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and their chains are put in by the layout flow after synthesis"
