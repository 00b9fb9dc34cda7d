include = ["signoff/hoopoe_mre_eco.limits.toml", "flow/top/bumps.toml"]
design = "designs/hoopoe_mre_eco.json"
patience = 3

# The partition's views; CI points this at the placed partition's views
[vars]
egress_views = "build/mre_egress/views"

# Power and IR over the storm's steady state, between the figures that the run prints
[power]
from_ns = "storm_from_ns"
to_ns = "storm_to_ns"

# The patched copy's synthesis netlist and the ECO's layout
[files]
synth = "build/hoopoe_mre_eco/synth.v"
def = "build/hoopoe_mre_eco/final.def"
gds = "build/hoopoe_mre_eco/final.gds"

# The ECO starts from the clock-gated final top and may add cells and reroute nets, nothing else
[frozen]
start = "build/hoopoe_mre/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gates of the old counter cones that the patch leaves without loads, as scripts/eco_patch.py
# lists them in build/hoopoe_mre_eco/eco/removed.tsv
except = [
  "_11198_",
  "_11199_",
  "_11337_",
  "_11338_",
  "_11339_",
  "_11340_",
  "_11341_",
  "_11343_",
  "_11344_",
  "_11345_",
  "_11346_",
  "_11347_",
  "_11348_",
  "_11350_",
  "_11352_",
  "_11353_",
  "_11356_",
  "_11357_",
  "_11358_",
  "_11395_",
  "_11396_",
  "_11705_",
  "_11706_",
  "_11707_",
  "_11708_",
  "_11709_",
  "_11710_",
  "_11711_",
  "_11714_",
  "_11715_",
  "_11865_",
  "_11866_",
  "_11869_",
  "_11871_",
  "_12020_",
  "_12676_",
  "_13011_",
  "_13012_",
  "_13197_",
  "_13198_",
  "_13205_",
  "_13206_",
  "_13472_",
  "_13473_",
  "_13930_",
  "_13931_",
  "_14486_",
  "_14487_",
  "_14488_",
  "_14489_",
  "_14490_",
  "_14491_",
  "_14492_",
  "_14493_",
  "_14494_",
  "_14495_",
  "_14496_",
  "_14497_",
  "_14499_",
  "_14500_",
  "_14501_",
  "_14502_",
  "_14503_",
  "_14504_",
  "_14505_",
  "_14506_",
  "_14507_",
  "_14508_",
  "_14509_",
  "_14510_",
  "_14511_",
  "_14512_",
  "_14514_",
  "_14515_",
  "_14516_",
  "_14517_",
  "_14518_",
  "_14519_",
  "_14520_",
  "_14521_",
  "_14522_",
  "_14523_",
  "_14524_",
  "_14525_",
  "_14526_",
  "_14527_",
  "_14528_",
  "_14529_",
  "_14530_",
  "_14531_",
  "_14533_",
  "_14534_",
  "_14535_",
  "_14536_",
  "_14537_",
  "_14538_",
  "_14539_",
  "_14540_",
  "_14541_",
  "_14542_",
  "_14544_",
  "_14545_",
  "_14546_",
  "_14547_",
  "_14548_",
  "_14549_",
  "_14550_",
  "_14551_",
  "_14552_",
  "_14553_",
  "_14554_",
  "_14555_",
  "_14556_",
  "_14557_",
  "_14558_",
  "_14559_",
  "_14560_",
  "_14561_",
  "_14562_",
  "_14563_",
  "_14564_",
  "_14565_",
  "_14566_",
  "_14567_",
  "_14568_",
  "_14569_",
  "_14570_",
  "_14571_",
  "_14572_",
  "_14573_",
  "_14574_",
  "_14575_",
  "_14576_",
  "_14577_",
  "_14578_",
  "_14579_",
  "_14580_",
  "_14581_",
  "_14582_",
  "_14583_",
  "_14584_",
  "_14585_",
  "_14586_",
  "_14587_",
  "_14588_",
  "_14589_",
  "_14590_",
  "_14591_",
  "_14592_",
  "_14593_",
  "_14594_",
  "_14595_",
  "_14596_",
  "_14597_",
  "_14598_",
  "_14599_",
  "_14600_",
  "_14601_",
  "_14602_",
  "_14603_",
  "_14604_",
  "_14605_",
  "_14606_",
  "_14607_",
  "_14608_",
  "_14609_",
  "_14610_",
  "_14611_",
  "_14612_",
  "_14613_",
  "_14614_",
  "_14615_",
  "_14620_",
  "_14621_",
  "_14622_",
  "_14623_",
  "_14624_",
  "_14625_",
  "_14626_",
  "_14627_",
  "_14629_",
  "_14630_",
  "_14631_",
  "_14634_",
  "_14635_",
  "_14636_",
  "_14637_",
  "_14638_",
  "_14639_",
  "_14640_",
  "_14641_",
  "_14642_",
  "_14643_",
  "_14644_",
  "_14645_",
  "rebuffer6428",
  "remap8019",
  "remap8032",
  "remap8039",
  "remap8040",
  "remap8044",
  "remap8047",
  "remap8048",
  "remap8050",
  "remap8051",
  "remap8161",
  "remap8162",
  "remap8166",
  "remap8168",
  "remap8170",
  "remap8173",
  "remap8174"
]
reason = "the counters' old next-state cones, which the clear replaces; nothing else reads them"

# The ECO's own targets, set from the patch before its layout run: on release 2.0's top the edits
# add 212 gates, remove 212 and touch 307 nets. Repair buffers and the fill that closes the rows may
# at most double the cells added and removed, no start cell may move or change size, and the router
# may reroute up to five times the touched nets, since it moves neighbours out of their way.
[[goal]]
figure = "cells_added"
max = 424

[[goal]]
figure = "cells_removed"
max = 424

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1535

# Storm power of the block at TT, as for the released top: the partitions' clock gates and the top's
# on the frame FIFO, the tree masks and the launch's frame head; the ECO's cones add about 0.01 mW
[[goal]]
figure = "power_mw"
max = 120.0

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
gds = "build/mre_egress/final.gds"
lib = { slow = "$egress_views/mre_egress_SS.lib", typical = "$egress_views/mre_egress_TT.lib", fast = "$egress_views/mre_egress_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/hoopoe_mre.func.sdc"]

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
to = ["u_reset.u_mgmt_sync.u_sync.stage0"]
reason = "the management reset is an outside pin, synchronized on mgmt_clk"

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
built = "build/hoopoe_mre/bumps.toml"

[[rebuilt]]
committed = "flow/top/bumps.csv"
built = "build/hoopoe_mre/bumps.csv"
