# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# TopMetal2 straps run the whole width, so that the supply can be fed at the
# west and east die edges. TopMetal1 straps carry it down to the rails.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal2
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -pitch 75.6 -offset 13.6
add_pdn_stripe -grid core -layer TopMetal2 -width 6.0 -pitch 50.4 -offset 12.6 \
    -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# PARTITIONS
# Their supply pins are TopMetal1 straps, so the top's TopMetal2 straps land
# on them wherever they cross.
define_pdn_grid -name paths -macro -cells lpc_path -grid_over_boundary
add_pdn_connect -grid paths -layers {TopMetal1 TopMetal2}

# REFERENCE HISTORY AND ERROR CAPTURE
# Two pairs of Metal5 straps cross each macro's supply pins. Signals that
# pass the reference history between partition 0's pins and the centre
# route over it on Metal5, and the partition's pitch of 10.08 took a
# quarter of those tracks.
define_pdn_grid -name rams -macro -cells RM_IHPSG13_1P_256x32_c2_bm_bist -grid_over_boundary
add_pdn_stripe -grid rams -layer Metal5 -width 2.0 -pitch 60.48 -offset 15.12
add_pdn_connect -grid rams -layers {Metal4 Metal5}
add_pdn_connect -grid rams -layers {Metal5 TopMetal1}
