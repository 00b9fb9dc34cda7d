include = "signoff/mre_egress_1100.limits.toml"
design = "designs/mre_egress_1100.json"
patience = 3

# Power and IR over the storm's steady state, between the figures that the run prints
[power]
from_ns = "storm_from_ns"
to_ns = "storm_to_ns"

[files]
synth = "build/mre_egress_1100/synth.v"
def = "build/mre_egress_1100/final.def"
gds = "build/mre_egress_1100/final.gds"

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

# The core clock's period in ps, as the design file gives it
[[mode]]
name = "func"
sdc = ["constraints/mre_egress.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/mre_egress.shift.sdc"]

# Port budgets of the partition, as its functional constraints give them (plan, section Port
# budgets): the egress budget leaves room for the top's buffer and wire, and the inputs take the
# arrivals that flat timing of both grades' tops measured (make top-arrivals). The write bus's
# minimum of 20 ps is what the north strip's repeaters always add, the scan inputs' 10 ps what the
# top's chain ends always add, and the credit returns' -15 ps leaves their hold padding to the
# partition.

[[timing.port]]
name = "*"
input_ns = [0.02, 0.40]
output_ns = [0.0, 0.54]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

[[timing.port]]
name = "eg_*"
output_ns = [0.0, 0.54]
load_ff = 10

[[timing.port]]
name = "cr_*"
input_ns = [-0.015, 0.62]

[[timing.port]]
name = "wr_*"
input_ns = [0.02, 0.65]

[[timing.port]]
name = "pt_*"
output_ns = [0.0, 0.65]

[[timing.port]]
name = "pt_disable*"
input_ns = [0.0, 0.56]

# The reset comes from the top's own flop, whose late clock the flat timing measures
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.45]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.01, 4.0]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 4.0]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.01, 0.60]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.65]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# Storm power at TT at 1.1 GHz: the standard grade's goal of 26.2 mW at the same energy per cycle,
# so 1.1 times as much (section Faster speed grade of the plan)
[[goal]]
figure = "power_mw"
max = 28.8
