# Constraints of one mode written out flat for the hand-off, with the port
# budgets referred to the final layout's clock arrival as sign-off reads them.
foreach lib $::env(HANDOFF_LIBS) {
    read_liberty $lib
}
read_verilog $::env(HANDOFF_NETLIST)
link_design $::env(HANDOFF_TOP)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $::env(HANDOFF_OUT)
puts "wrote $::env(HANDOFF_OUT) for mode $::env(SIGNOFF_MODE)"
exit
