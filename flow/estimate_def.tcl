# DEF and netlist of a database, for the power estimate (flow/estimate.mk).
# ESTIMATE_DB names the database, ESTIMATE_DEF and ESTIMATE_V the files
# that it writes.
foreach name {ESTIMATE_DB ESTIMATE_DEF ESTIMATE_V} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "Error: $name is not set"
        exit 1
    }
}
if {![file isfile $::env(ESTIMATE_DB)]} {
    puts "Error: no database $::env(ESTIMATE_DB)"
    exit 1
}
read_db $::env(ESTIMATE_DB)
write_def $::env(ESTIMATE_DEF)
write_verilog $::env(ESTIMATE_V)
