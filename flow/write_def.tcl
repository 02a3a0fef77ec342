# Placed DEF for the early sign-off run and the floorplan check
write_def $::env(RESULTS_DIR)/3_place.def
