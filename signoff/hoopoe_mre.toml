include = "signoff/hoopoe_mre.limits.toml"
design = "designs/hoopoe_mre.json"
patience = 3

[files]
synth = "build/hoopoe_mre/synth.v"
def = "build/hoopoe_mre/final.def"
gds = "build/hoopoe_mre/final.gds"

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]

[[macro]]
name = "mre_egress"
lef = "build/mre_egress/views/mre_egress.lef"
gds = "build/mre_egress/final.gds"
lib = { slow = "build/mre_egress/views/mre_egress_SS.lib", typical = "build/mre_egress/views/mre_egress_TT.lib", fast = "build/mre_egress/views/mre_egress_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hoopoe_mre.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hoopoe_mre.shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"
