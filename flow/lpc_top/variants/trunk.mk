# A clk trunk from the pin, held out of the base: on the routed wires its
# taps part by up to 0.2 ns, and the top missed setup by 0.134 ns at its
# best (run 015).
# clk comes in at the middle of the north edge. Its trunk forks there into
# two branches along the north band, with two taps each, and a drop down
# the channel between u_path1 and u_path2 to a tap in the south strip; the
# tree builder works below the taps only.
export CLOCK_TRUNK_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CLOCK = clk
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_NORTH_TAPS = 4
