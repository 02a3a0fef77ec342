# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# Rails join the TopMetal1 straps directly. The straps are the block's
# supply pins, which the top reaches from TopMetal2. Their pitch and offset
# come from the floorplan, which sets them so that straps of each net cross
# every supply pin of the turned coefficient banks.
source $::env(FLOORPLAN_DIR)/grid.tcl
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
    -offset $strap_offset -starts_with POWER
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# HISTORY AND CAPTURE
# Their Metal4 supply pins run upright, so Metal5 straps cross them and
# meet the core straps above.
define_pdn_grid -name rams -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width 2.0 -pitch 10.08 -offset 2.52
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}

# COEFFICIENT BANKS
# Turned on their side, the banks' Metal4 supply pins run across, under the
# core straps, which land on them through Metal5 pads.
define_pdn_grid -name banks -macro -cells RM_IHPSG13_1P_64x64_c2_bm_bist -grid_over_boundary
add_pdn_connect -grid banks -layers {Metal4 TopMetal1}
