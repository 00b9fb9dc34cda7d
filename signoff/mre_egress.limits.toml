# Egress partition of Hoopoe-MRE: the specification's limits.
kind = "block"
kit = "asap7"
cells = 50000

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"

[power]
workload = "test=storm"
macro_mw = { fakeram_256x128 = 4.0, fakeregfile_32x46 = 0.6 }

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Partition outline at 54% utilization, fixed at RTL freeze (134.03 x 135.0 um)
[[goal]]
figure = "die_area_um2"
max = 18100
