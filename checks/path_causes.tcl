# WORST PATHS OF A PLACED OR ROUTED STAGE
foreach lib $::env(PATHS_LIBS) {
    read_liberty $lib
}
read_db $::env(PATHS_DB)
read_sdc $::env(PATHS_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
report_checks -path_delay max -group_path_count $::env(PATHS_COUNT) -endpoint_path_count 1 \
    -format json -fields {capacitance slew fanout} > $::env(PATHS_JSON)
