# Partition synthesis

set top    $::env(SYNTH_TOP)
set outdir $::env(SYNTH_OUT_DIR)
set_thread_count $::env(THREADS)

# Read the slow corner, standard cells ahead of the macros so that ps and fF are the units
read_liberty {*}$::env(SYNTH_LIBS)
read_liberty {*}$::env(MACRO_LIBS)
read_lef $::env(TECH_LEF) {*}$::env(CELL_LEFS) {*}$::env(MACRO_LEFS)
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Bar the cells that the layout steps must not meet
set_dont_use $::env(DONT_USE_CELLS)

# Keep every register of the RTL under its own name and polarity
# The sign-off RTL comparison pairs registers by name, and the scan swap needs QN flops.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Clock gates: each instance of the RTL's wrapper becomes the kit's integrated clock gate
# (MRE_CLOCK_GATE_CELL), and synthesis makes none of its own, so that every gate is named in the RTL
set_clock_gating -off

# Read the RTL and the functional constraints
read_rtl -top $top -define MRE_CLOCK_GATE_CELL=1 {*}[split [string trim $::env(SYNTH_RTL)]]
link_design $top
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Build
synthesize -effort $::env(SYNTH_EFFORT) -stages $outdir/synth_stages
report_results
report_estimate -path_count 4
report_cell_usage -flat

# Write
write_netlist $outdir/synth.v
write_register_record $outdir/synth_registers.tsv
