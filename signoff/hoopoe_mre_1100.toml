include = ["signoff/hoopoe_mre_1100.limits.toml", "flow/top/bumps.toml"]
design = "designs/hoopoe_mre_1100.json"
patience = 3

# The partition's views; CI points this at the placed partition's views
[vars]
egress_views = "build/mre_egress_1100/views"

# Power and IR over the storm's steady state, between the figures that the run prints
[power]
from_ns = "storm_from_ns"
to_ns = "storm_to_ns"

[files]
synth = "build/hoopoe_mre_1100/synth.v"
def = "build/hoopoe_mre_1100/final.def"
gds = "build/hoopoe_mre_1100/final.gds"

# The memories' timing views without power (scripts/macro_power_views.py), so that each
# memory's power is the specification's figure alone, given at one access per cycle
[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]
lib = { typical = "build/views/macros/fakeram_256x64.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]
lib = { typical = "build/views/macros/fakeregfile_64x64.lib" }

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]
lib = { typical = "build/views/macros/fakeram_256x128.lib" }

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/macros/fakeregfile_32x46.v"]
lib = { typical = "build/views/macros/fakeregfile_32x46.lib" }

[[macro]]
name = "mre_egress"
lef = "$egress_views/mre_egress.lef"
gds = "build/mre_egress_1100/final.gds"
lib = { slow = "$egress_views/mre_egress_SS.lib", typical = "$egress_views/mre_egress_TT.lib", fast = "$egress_views/mre_egress_FF.lib" }

# The core clock's period in ps, as the design file gives it
[[mode]]
name = "func"
sdc = ["constraints/hoopoe_mre.func.sdc"]
vars = { CLK_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/hoopoe_mre.shift.sdc"]

# Drivers and loads of the pins that the specification's entries leave out (clocks, resets, scan)
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4

# Scan in mode func: the chains' ports keep the ingress budget of the north edge
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

# Mode shift keeps every functional budget, and the scan ports get 4 ns of the 10 ns shift period
[[timing.port]]
name = "in_*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]

[[timing.port]]
name = "eg_*"
modes = ["shift"]
output_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "cr_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
load_ff = 10

[[timing.port]]
name = "reg_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# Clock-domain crossings of the register port and the reset inputs
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset.u_core_sync.u_sync.stage0", "u_reset.u_core_up_sync.stage0"]
reason = "the core reset is an outside pin, synchronized on clk for the core and on mgmt_clk for the register port's management side"

[[crossing]]
scheme = "reset"
from = ["mgmt_rst_n"]
to = ["u_reset.u_mgmt_sync.u_sync.stage0", "u_reset.u_mgmt_up_sync.stage0"]
reason = "the management reset is an outside pin, synchronized on mgmt_clk for the management side and on clk for the register port's core side"

[[crossing]]
scheme = "synchroniser"
from = ["u_reg_mgmt.request", "u_reg_core.core_ack"]
reason = "the register port's four-phase request and acknowledge levels"

[[crossing]]
scheme = "qualified"
from = ["u_reg_mgmt.hold_addr", "u_reg_mgmt.hold_write", "u_reg_mgmt.hold_wdata"]
to = ["u_reg_core.access_addr", "u_reg_core.access_write", "u_reg_core.access_wdata"]
reason = "held on the management side from before the request rises until the acknowledge is seen, and taken on clk only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_reg_core.core_rdata"]
to = ["u_reg_mgmt.reg_rdata"]
reason = "held on the core side while the acknowledge is high, and taken on mgmt_clk only after the synchronized acknowledge"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted after the floorplan"

# The committed bump map and feed points must be the ones that the floorplan writes
[[rebuilt]]
committed = "flow/top/bumps.toml"
built = "build/hoopoe_mre_1100/bumps.toml"

[[rebuilt]]
committed = "flow/top/bumps.csv"
built = "build/hoopoe_mre_1100/bumps.csv"

# Storm power at TT at 1.1 GHz: the standard grade's goal of 120.0 mW at the same energy per cycle,
# so 1.1 times as much (section Faster speed grade of the plan)
[[goal]]
figure = "power_mw"
max = 132.0
