# Aim the leaves at the settings' clock slew, which the tree builder otherwise takes from the cells' limits
set ::cts_options [list -max_slew $::clock_max_slew]
