# Top layout picture

set build $::env(BUILD_DIR)
set out $::env(PICTURE_OUT)
file mkdir [file dirname $out]

# Read the routed DEF with the kit's, the memories' and the partition's LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $build/final.def

# Draw the macros, cells and signal wires without the M8 and M9 straps, which cover the whole die
save_image -width $::env(PICTURE_WIDTH) -display_option {Nets/Power false} -display_option {Nets/Ground false} $out
puts "flow: picture of the routed top in $out, [file size $out] bytes"
puts "flow: done picture"
