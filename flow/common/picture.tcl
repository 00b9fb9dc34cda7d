# Layout pictures

set build $::env(BUILD_DIR)
set stage [expr {[info exists ::env(PICTURE_STAGE)] ? $::env(PICTURE_STAGE) : "place"}]
set reports $build/reports
file mkdir $reports

# Read the stage's DEF with the kit's and the macros' LEFs
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] { read_lef $lef }
read_def $build/$stage.def

# Draw the whole layout, then the cells alone
save_image -resolution 0.1 $reports/$stage.png
save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock false} $reports/$stage.cells.png

# Route a placed layout globally and draw its congestion
if {$stage eq "place"} {
  source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
  set_routing_layers -signal M2-M6 -clock M4-M6
  set_global_routing_layer_adjustment M2-M6 0.25
  global_route -allow_congestion
  save_image -resolution 0.1 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} -display_option [list "Heat Maps/Routing Congestion" true] $reports/$stage.congestion.png
}
puts "flow: pictures of $stage in $reports"
puts "flow: done picture"
