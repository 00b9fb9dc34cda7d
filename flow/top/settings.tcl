# Top layout settings

# Floorplan
set edge_margin      5.4
set channel          6.0
set south_strip      5.94
set north_strip      49.95
set core_margin      1.08
set partition_master mre_egress
set alias_master     fakeram_256x64
set buffer_master    fakeregfile_64x64
set macro_orients    {R0 MY}
set macro_halo       1.08
set pin_gap          10.0
set pin_keepout      2.0

# Taps
set tap_master       TAPCELL_ASAP7_75t_L
set tap_distance     20

# Pins
set pin_layer        M5
set ingress_pitch    0.48
set register_pitch   0.96
set scan_pitch       0.96
set port_pins        {eg_valid eg_sof eg_eof eg_half eg_err eg_data eg_live cr_return}

# Power grid, pitches per rail
set rail_width       0.018
set m5_width         0.12
set m5_pitch         2.16
set m6_width         0.288
set m6_pitch         4.32
set m7_width         0.544
set m7_pitch         10.8
set m8_width         1.6
set m8_pitch         5.2
set m9_width         1.6
set m9_pitch         5.2
set bump_pitch       50.0
set bump_pad         16.0

# Routing
set signal_layers    M2-M7
set clock_layers     M4-M7

# Placement
set place_density    0.55

# Scan: eight core chains through the partitions, one management chain
set scan_chains      8
set scan_enable      scan_en
set unscanned_flops  {*_sync.stage0$* *_sync.q$* *.u_sync.stage0$* *.u_sync.q$*}

# Spare groups: regions of the grid as x0 y0 x1 y1 in um with columns and rows of groups
# The north strip's flops stand from the register port to just east of the second alias table:
# west of the first alias table, under and between the ingress buffer's slices. The management
# reset synchronizers follow their pin into the register port's span, so two groups stand there.
# The 4 um along the north edge hold the ingress pins' buffers.
set spare_regions {
  {96.0 170.0 140.0 185.8 2 1}
  {140.0 145.8 226.0 185.8 4 3}
  {239.7 145.8 326.0 158.6 5 1}
  {239.7 159.0 244.7 185.8 1 1}
  {258.2 159.0 263.3 185.8 1 1}
  {276.7 159.0 288.9 185.8 1 1}
  {302.4 159.0 307.5 185.8 1 1}
  {321.0 159.0 326.0 185.8 1 1}
  {347.9 145.8 352.0 185.8 1 3}
}
set spare_keepouts       {{0.0 185.81 570.0 195.0}}

# Flops kept inside the spare regions after each global placement
# Each partition's reset pipeline ends in two flops with one load each, the last at its partition's
# rst_n pin. The pins of partitions 0 and 3 (x = 72.6 and 492.7 um) lie outside the regions, so the
# placer may leave either flop anywhere on the way there: the faster grade's first top put partition
# 0's at its pin, 49 um from the nearest spares. Inside the regions the reset still meets the
# partition's budget of 450 ps with room: flat timing put it at most 323 ps after the partition's
# mean clock on both grades' tops, with partition 3's flop 140 um from its pin. A group at each
# outer pin would instead add spare flops on a branch of the tree of their own.
set region_flops {u_reset.partition_*}
set spare_pin_clearance  4.0
set spare_reach          20.0

# Port buffers: the smallest RVT buffer that the layout may use, since the ports' loads set their power
set port_buffer       BUFx2_ASAP7_75t_R

# Clock tree and repair
set clock_root_buffer BUFx12_ASAP7_75t_L
# Integrated clock gates of the RTL, sized like a leaf buffer (flow/common/clock_gates.tcl)
set clock_gate_cell   ICGx8DC_ASAP7_75t_L
# Buffers that may delay an early partition clock pin, and the spread left alone (plan: 10 ps)
set partition_pin_buffers {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L}
set partition_pin_spread  4
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew    30
set hold_margin       10
set route_adjustment  0.25

# Fill, in every flavour, since a gap takes the implant of the cells beside it
set fill_cells {}
foreach flavour {L R SL} {
  foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$flavour
  }
}
