# Egress partition, functional mode (ps, fF)

# Core clock
# The speed grade sets the period: CLK_PERIOD_PS comes from the grade's design file through the
# Makefile, and from each level's sign-off configuration.
if {![info exists ::env(CLK_PERIOD_PS)]} { error "constraints: CLK_PERIOD_PS, the core clock period of the speed grade, is not set" }
set clk_period $::env(CLK_PERIOD_PS)
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan enable held off
# Only functional paths are timed in this mode; shift has its own file.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The bank and descriptor macros have a typical view only, so they carry twice the cell derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram_256x128 */fakeregfile_32x46}]

# Drivers and loads
set data_inputs [get_ports {rst_n wr_* pt_disable* cr_return* scan_in*}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y $data_inputs
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports {clk scan_en}]
set_load 10 [get_ports {eg_*}]
set_load 4 [get_ports {pt_ret_* scan_out*}]

# Port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# Egress ports
# The MACs take 500 ps, and the top's buffer and wire in the south strip 40 ps more.
set_output_delay {*}$outside -max 540 [get_ports {eg_*}]
set_output_delay {*}$outside -min 0 [get_ports {eg_*}]

# Input budgets
# Each is the latest arrival after this partition's mean clock, midway between early and late as the
# budgets count, that flat timing of both grades' tops measured, with room to spare. The measured
# figures below come from the first tops of both grades with these constraints (make top-arrivals).

# Credit returns from the MACs
# The MACs take 500 ps and the top's input buffer in the south strip the rest. With a minimum of 0
# the top put two hold buffers after each input buffer, which brought the returns to 640 ps. The
# minimum of -15 ps moves most of that padding into the partition, which has the time for it; at
# -30 ps its padding left the return registers, clocked early, at +16.8 ps.
set_input_delay {*}$outside -max 620 [get_ports {cr_return*}]
set_input_delay {*}$outside -min -15 [get_ports {cr_return*}]

# Write bus from the top
# Its launch register sits at the centre of the north strip, about 300 um from the far end of an
# outer partition. The faster grade's top brings it within 633 ps. The standard grade's top, timed
# at 1.0 ns, leaves the repeaters slower (724 ps at u_egress0), and that grade's partition has the
# 91 ps to take it.
switch -- $clk_period {
  1000 { set_input_delay {*}$outside -max 760 [get_ports {wr_*}] }
  909 { set_input_delay {*}$outside -max 650 [get_ports {wr_*}] }
  default { error "constraints: no write-bus budget for a core clock of $clk_period ps" }
}

# The write bus never arrives sooner than 28 ps after the mean at FF, since it leaves the launch
# register through the north strip's repeaters. Its minimum of 20 ps spares the input register the
# hold buffers that a minimum of 0 would ask for.
set_input_delay {*}$outside -min 20 [get_ports {wr_*}]

# Port disables from the top's register core
# Their registers stand on a late branch of the top's tree: 526 to 549 ps were measured at the
# faster grade's tops and 575 to 639 ps at the standard grade's. At 680 ps the faster grade's
# partition kept only +23 ps, with the hold buffers of an early capture register on the path.
switch -- $clk_period {
  1000 { set_input_delay {*}$outside -max 680 [get_ports {pt_disable*}] }
  909 { set_input_delay {*}$outside -max 560 [get_ports {pt_disable*}] }
  default { error "constraints: no port-disable budget for a core clock of $clk_period ps" }
}
set_input_delay {*}$outside -min 0 [get_ports {pt_disable*}]

# Reset from the top's own flop of the reset pipeline
# That flop stays in the top's spare regions, up to 140 um from this pin (partition 3), on a late
# branch of the top's tree: 324 and 399 ps were measured.
set_input_delay {*}$outside -max 450 [get_ports rst_n]
set_input_delay {*}$outside -min 0 [get_ports rst_n]

# Returns to the top's admission counters
# The same wire back to the centre of the north strip and the counter update take 650 ps.
set_output_delay {*}$outside -max 650 [get_ports {pt_ret_*}]
set_output_delay {*}$outside -min 0 [get_ports {pt_ret_*}]

# Scan chain ends
# The top gates the chain ends into partition 0 with scan_en, so in this mode that copy's scan inputs
# hold at 0. Partitions 1 to 3 take the last chain flop of the partition before them, so their scan
# inputs toggle in this mode, but no flop takes them while scan_en is 0. The layout times them all
# the same, with the enable left free, at the arrivals that flat timing measures in mode shift: 414
# and 563 ps at SS (from a gated flop of the frame FIFO on a late branch of the top's tree), and
# never sooner than 24 ps at FF.
# The minimum of 10 ps spares the first flop of each chain most of the hold buffers that a minimum
# of 0 asked for (69 to 105 ps of them, which cost up to 41 ps of setup at 0.909 ns).
set_input_delay {*}$outside -max 600 [get_ports {scan_in*}]
set_input_delay {*}$outside -min 10 [get_ports {scan_in*}]
set_output_delay {*}$outside -max 650 [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out*}]
