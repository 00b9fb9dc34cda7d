# Stage set-up

set design  $::env(DESIGN)
set build   $::env(BUILD_DIR)
set reports $build/reports
file mkdir $reports

# Source a tool hook if the tool has one for this point
proc flow_hook {name} {
  set path [file join $::env(FLOW_HOOKS) $name.tcl]
  if {[file exists $path]} {
    puts "flow: hook $name"
    uplevel #0 [list source $path]
  }
}

# Repair hold up to the margin, with the options that the router's hook gives for it
proc repair_hold {margin} {
  set ::hold_options {}
  flow_hook hold_repair
  repair_timing -hold -hold_margin $margin {*}$::hold_options
}

# Read technology, cells and macros
proc read_physical {} {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS)] {
    read_lef $lef
  }
}

# Read the Liberty of each corner, cells ahead of the typical-only macros
proc read_corners {corners} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set where [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [concat $::env(LIBS_$corner) $::env(MACRO_LIBS)] {
      read_liberty {*}$where $lib
    }
  }
}

# Open a saved stage for timing
proc open_stage {stage corners} {
  read_physical
  read_corners $corners
  read_db $::build/$stage.odb
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_dont_use $::env(DONT_USE_PNR)
}

# Value of a trial switch from the environment, or its default, which is the release flow
proc flow_switch {name default allowed} {
  set value $default
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    set value $::env($name)
  }
  if {$allowed ne "" && $value ni $allowed} {
    flow_fail "$name is '$value', not one of $allowed"
  }
  if {$value ne $default} {
    puts "flow: trial switch $name = $value"
  }
  return $value
}

# Stop the stage with a message
proc flow_fail {message} {
  puts "flow: FAIL $message"
  exit 1
}

# Write the timing figures of one stage
proc report_stage {stage} {
  set path $::reports/$stage.timing.rpt
  puts "flow: writing $path"
  report_tns > $path
  report_wns >> $path
  report_worst_slack -max >> $path
  report_worst_slack -min >> $path
  report_checks -path_delay max -group_path_count 10 -fields {fanout cap slew input_pins} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 5 -fields {fanout cap slew input_pins} -digits 1 >> $path
  report_design_area >> $path
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $path
  puts "flow: $stage worst setup slack [format %.1f [worst_slack -max]] ps, total negative [format %.1f [total_negative_slack -max]] ps, worst hold slack [format %.1f [worst_slack -min]] ps"
}
