# Egress partition layout picture

set build $::env(BUILD_DIR)
set out $::env(PICTURE_OUT)
file mkdir [file dirname $out]

# Read the routed DEF with the kit's and the macros' LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/final.def

# Map the cell density in 3 um bins
# At this width a cell or a wire is under a pixel, so the map shows the placement better than they do.
gui::set_heatmap Placement GridX 3
gui::set_heatmap Placement GridY 3
gui::set_heatmap Placement rebuild

# Draw the macros over the map, without wires, fill and names
set hidden {}
foreach control {{Nets/Signal} {Nets/Clock} {Nets/Power} {Nets/Ground} {Instances/Physical/Fill cell} {Misc/Instances/Names}} {
  lappend hidden -display_option [list $control false]
}
save_image -width $::env(PICTURE_WIDTH) {*}$hidden -display_option [list {Heat Maps/Placement Density} true] $out
puts "flow: picture of the routed partition in $out, [file size $out] bytes"
puts "flow: done picture"
