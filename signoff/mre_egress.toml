include = "signoff/mre_egress.limits.toml"
design = "designs/mre_egress.json"
patience = 3

# Power and IR over the storm's steady state, between the figures that the run prints
[power]
from_ns = "storm_from_ns"
to_ns = "storm_to_ns"

[files]
synth = "build/mre_egress/synth.v"
def = "build/mre_egress/final.def"
gds = "build/mre_egress/final.gds"

# The memories' timing views without power (scripts/macro_power_views.py), so that each
# memory's power is the specification's figure alone, given at one access per cycle
[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
lib = { typical = "build/views/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
lib = { typical = "build/views/macros/fakeregfile_32x46.lib" }

[[mode]]
name = "func"
sdc = ["constraints/mre_egress.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mre_egress.shift.sdc"]

# Port budgets of the partition, derived from the top's in the plan (section Port budgets):
# the egress and credit budgets leave room for the top's buffer and wire, and the write bus and
# returns meet the top's launch register and admission across the north strip. The write bus's
# minimum of 20 ps is what the north strip's repeaters always add (section Port budgets).

[[timing.port]]
name = "*"
input_ns = [0.02, 0.54]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "eg_*"
output_ns = [0.0, 0.54]
load_ff = 10

[[timing.port]]
name = "cr_*"
input_ns = [0.0, 0.54]

[[timing.port]]
name = "wr_*"
input_ns = [0.02, 0.65]

[[timing.port]]
name = "pt_*"
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.65]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.65]
output_ns = [0.0, 0.65]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Storm power at TT: release 1.1 drew 28.38 mW, 16.97 of it in the memories at the specification's
# figures and 11.41 in logic and clock. The bound takes 10% off the logic and clock: 0.29 mW from flops
# swapped to RVT where slack allows, 0.3 mW from fewer and smaller clock-tree leaves, and the rest from
# setup buffers and upsized gates given back where paths have slack
[[goal]]
figure = "power_mw"
max = 27.24
