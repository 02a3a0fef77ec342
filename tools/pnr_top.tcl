# The top's repairs: one per cent of the clock period is worth 20 per cent
# of cell area (the router's default prices it near 3).
set_opt_config -area_per_period 20
