include = "signoff/mre_egress.limits.toml"
design = "designs/mre_egress.json"
patience = 3

[files]
synth = "build/mre_egress/synth.v"
def = "build/mre_egress/final.def"
gds = "build/mre_egress/final.gds"

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[mode]]
name = "func"
sdc = ["constraints/mre_egress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_egress.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
