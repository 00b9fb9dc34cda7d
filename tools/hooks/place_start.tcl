# Price power in placement and repair, so that registers line up along their clock
# The estimate is the timer's, since the storm activity of the level is not known at this stage.
set_opt_config -area_per_power 1
