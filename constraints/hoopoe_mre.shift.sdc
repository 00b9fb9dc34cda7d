# Hoopoe-MRE top, scan shift mode

# Times are in ps and loads in fF, the units of the ASAP7 libraries.

# Create the clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name mgmt_clk -period 10000 [get_ports mgmt_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Hold the scan enable for shifting, so that every flop of a chain takes its scan input.
set_case_analysis 1 [get_ports scan_en]

# Derate cells and nets
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The alias tables and the ingress buffer have typical views only, so their own delays get twice the derate.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Drive and load every port
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [get_ports {in_ready reg_ack reg_rdata* scan_out*}]
set_load 10 [get_ports {eg_*}]

source /opt/signoff/sdc.tcl

# Ingress bus from the switch core
set core_side [at_mean_arrival clk]
set ingress [get_ports {in_valid in_sof in_eof in_port* in_words* in_data*}]
set_input_delay {*}$core_side -max 400 $ingress
set_input_delay {*}$core_side -min 0 $ingress
set_output_delay {*}$core_side -max 400 [get_ports in_ready]
set_output_delay {*}$core_side -min 0 [get_ports in_ready]

# Egress ports and credit returns to the MACs
set_output_delay {*}$core_side -max 500 [get_ports {eg_*}]
set_output_delay {*}$core_side -min 0 [get_ports {eg_*}]
set_input_delay {*}$core_side -max 500 [get_ports {cr_return*}]
set_input_delay {*}$core_side -min 0 [get_ports {cr_return*}]

# Scan ports, driven by the tester through 4 ns of the shift period
set core_scan [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_side -max 4000 $core_scan
set_input_delay {*}$core_side -min 0 $core_scan
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_side -max 4000 $core_scan_out
set_output_delay {*}$core_side -min 0 $core_scan_out

# Register port on the management clock
set mgmt_side [at_mean_arrival mgmt_clk]
set register_in [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$mgmt_side -max 2500 $register_in
set_input_delay {*}$mgmt_side -min 0 $register_in
set_output_delay {*}$mgmt_side -max 2500 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$mgmt_side -min 0 [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$mgmt_side -max 4000 [get_ports {scan_in[8]}]
set_input_delay {*}$mgmt_side -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$mgmt_side -max 4000 [get_ports {scan_out[8]}]
set_output_delay {*}$mgmt_side -min 0 [get_ports {scan_out[8]}]

# The resets are asynchronous. Each enters a two-stage reset synchronizer in its own domain, and a
# two-stage synchronizer in the other domain that holds the register handshake on that side.
# Launch each on its own clock only to give its wire a start, bound that wire by one period of its
# own domain, and leave its hold unchecked.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock mgmt_clk 0 [get_ports mgmt_rst_n]
set_max_delay 10000 -ignore_clock_latency -from [get_ports mgmt_rst_n]
set_false_path -hold -from [get_ports mgmt_rst_n]

# The register port crosses between the asynchronous clocks through two-stage synchronizers on its
# request and acknowledge. The address and data held towards the core, and the read data held towards
# the management side, are taken only once the request or acknowledge has passed its synchronizer.
# Bound every crossing by one shift clock period, so that the held words settle before the synchronized
# handshake arrives, and leave hold unchecked because the clocks have no fixed phase.
set_max_delay 10000 -ignore_clock_latency -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks mgmt_clk] -to [get_clocks clk]
set_max_delay 10000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks mgmt_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks mgmt_clk]
