# Egress partition power grid

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: rails, M5 and M6 straps, and M7 straps that are the partition's supply pins
# The top drops its M8 straps onto the M7 pins, so M7 runs the full core height.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing [expr {$m5_pitch / 2 - $m5_width}] -pitch $m5_pitch -offset [expr {$m5_pitch / 4}]
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing [expr {$m6_pitch / 2 - $m6_width}] -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Space the M6 to M7 cuts to the deck's V6 spacing, which the default array breaks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Bank grid: the M5 straps that cross each bank take its M4 supply stripes
define_pdn_grid -name banks -voltage_domains CORE -macro -cells $bank_master \
  -orient $macro_orients -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid banks -layers {M4 M5}

# Descriptor grid: dense M5 and M6 straps over the macro, fed by the two M7 straps that cross it
# The straps stand at fixed offsets from the macro's edges, clear of its pin edge and of the ends
# of its M4 supply stripes. They replace the core straps over the macro and its keep-out.
define_pdn_grid -name descriptor -voltage_domains CORE -macro -cells $desc_master \
  -orient $macro_orients -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid descriptor -layer M5 -width $m5_width -spacing [expr {$desc_m5_pitch / 2 - $m5_width}] -pitch $desc_m5_pitch -offset $desc_m5_offset
add_pdn_stripe -grid descriptor -layer M6 -width $m6_width -spacing [expr {$desc_m6_pitch / 2 - $m6_width}] -pitch $desc_m6_pitch -offset $desc_m6_offset
add_pdn_connect -grid descriptor -layers {M4 M5}
add_pdn_connect -grid descriptor -layers {M5 M6}
add_pdn_connect -grid descriptor -layers {M6 M7} -cut_pitch {0.08 0.08}

pdngen
