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

# The ECO starts from the final top with its spares and may add cells and reroute nets, nothing else
[frozen]
start = "build/hoopoe_mre/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gates of the old counter cones that the patch leaves without loads, as scripts/eco_patch.py
# lists them in build/hoopoe_mre_eco/eco/removed.tsv
except = [
  "_10064_",
  "_11331_",
  "_11332_",
  "_11333_",
  "_11334_",
  "_11335_",
  "_11336_",
  "_11337_",
  "_11338_",
  "_11340_",
  "_11341_",
  "_11342_",
  "_11343_",
  "_11344_",
  "_11345_",
  "_11346_",
  "_11347_",
  "_11348_",
  "_11350_",
  "_11351_",
  "_12703_",
  "_12704_",
  "_12705_",
  "_12706_",
  "_12707_",
  "_12708_",
  "_12709_",
  "_12710_",
  "_12711_",
  "_12714_",
  "_12715_",
  "_12716_",
  "_12717_",
  "_12718_",
  "_12719_",
  "_12956_",
  "_12957_",
  "_12958_",
  "_13557_",
  "_13558_",
  "_14287_",
  "_14288_",
  "_14289_",
  "_14290_",
  "_14291_",
  "_14292_",
  "_14293_",
  "_14294_",
  "_14295_",
  "_14296_",
  "_14298_",
  "_14299_",
  "_14300_",
  "_14301_",
  "_14302_",
  "_14303_",
  "_14304_",
  "_14305_",
  "_14306_",
  "_14307_",
  "_14308_",
  "_14309_",
  "_14310_",
  "_14311_",
  "_14312_",
  "_14313_",
  "_14314_",
  "_14317_",
  "_14318_",
  "_14319_",
  "_14320_",
  "_14321_",
  "_14322_",
  "_14323_",
  "_14324_",
  "_14325_",
  "_14326_",
  "_14327_",
  "_14328_",
  "_14329_",
  "_14330_",
  "_14331_",
  "_14332_",
  "_14333_",
  "_14334_",
  "_14335_",
  "_14336_",
  "_14337_",
  "_14338_",
  "_14339_",
  "_14340_",
  "_14341_",
  "_14342_",
  "_14343_",
  "_14344_",
  "_14345_",
  "_14346_",
  "_14347_",
  "_14348_",
  "_14349_",
  "_14350_",
  "_14351_",
  "_14352_",
  "_14353_",
  "_14355_",
  "_14356_",
  "_14357_",
  "_14358_",
  "_14359_",
  "_14361_",
  "_14362_",
  "_14363_",
  "_14364_",
  "_14365_",
  "_14366_",
  "_14367_",
  "_14368_",
  "_14369_",
  "_14370_",
  "_14371_",
  "_14372_",
  "_14373_",
  "_14374_",
  "_14375_",
  "_14376_",
  "_14377_",
  "_14378_",
  "_14379_",
  "_14380_",
  "_14381_",
  "_14382_",
  "_14383_",
  "_14384_",
  "_14385_",
  "_14386_",
  "_14387_",
  "_14388_",
  "_14389_",
  "_14390_",
  "_14391_",
  "_14392_",
  "_14393_",
  "_14394_",
  "_14395_",
  "_14396_",
  "_14397_",
  "_14398_",
  "_14399_",
  "_14400_",
  "_14401_",
  "_14402_",
  "_14403_",
  "_14404_",
  "_14405_",
  "_14406_",
  "_14407_",
  "_14408_",
  "_14409_",
  "_14410_",
  "_14411_",
  "_14412_",
  "_14413_",
  "_14414_",
  "_14415_",
  "_14416_",
  "_14418_",
  "_14419_",
  "_14420_",
  "_14421_",
  "_14422_",
  "_14423_",
  "_14424_",
  "_14425_",
  "_14426_",
  "_14427_",
  "_14428_",
  "_14429_",
  "_14430_",
  "_14431_",
  "_14432_",
  "_14433_",
  "_14434_",
  "_14435_",
  "_14436_",
  "_14437_",
  "_14438_",
  "_14440_",
  "_14441_",
  "_14443_",
  "_14444_",
  "_14445_",
  "_14446_",
  "_14447_",
  "_14448_",
  "_14449_",
  "_14450_",
  "_14451_",
  "_14452_",
  "_14454_",
  "remap7852",
  "remap7853",
  "remap7874",
  "remap7890",
  "remap7892",
  "remap7893",
  "remap7894",
  "remap7895"
]
reason = "the counters' old next-state cones, which the clear replaces; nothing else reads them"

# The ECO's own targets, set from the patch before its layout run: on release 2.1's top the edits
# add 211 gates, remove 207 and touch 302 nets. Repair buffers and the fill that closes the rows may
# at most double the cells added and removed, no start cell may move or change size, and the router
# may reroute up to five times the touched nets, since it moves neighbours out of their way.
[[goal]]
figure = "cells_added"
max = 422

[[goal]]
figure = "cells_removed"
max = 414

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 1510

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
