# A clk trunk from the pin, held out of the base until it meets the grade's
# bar at sign-off.
# clk comes in at the middle of the north edge. Its trunk forks there into
# two branches along the north band, with two taps each, and a drop down
# the channel between u_path1 and u_path2 to a tap in the south strip. Each
# partition clock pin has a driver of its own on the branch above it.

# FLOORPLAN
export FASTROUTE_TCL = $(FLOW_DIR)/trunk_fastroute.tcl
# The trunk's cells are placed and fixed ahead of global placement, after
# the placement regions, with 12 sites kept beside each.
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/trunk_floorplan.tcl
export CLOCK_TRUNK_CLOCK = clk
export CLOCK_TRUNK_CELL = sg13g2_buf_16
export CLOCK_TRUNK_NORTH_TAPS = 4
export CLOCK_TRUNK_KEPT_SITES = 12

# CLOCK TREE
# The sinks move to the taps by placed cluster, and the tree builder works
# below the taps only. Sinks of a unit more than 150 um apart in x form
# clusters of their own.
export CLOCK_TRUNK_TCL = $(FLOW_DIR)/clock_trunk.tcl
export CLOCK_TRUNK_CLUSTER_GAP = 150
# The upper levels of the tree run on Metal4 and Metal5, where a buffer
# every 150 um only adds delay. The ring_clk branches to the partitions
# took 15 buffers and left the top's ring registers 3.7 ns late at sign-off.
export CTS_BUF_DISTANCE = 200

# ROUTING
# The taps and the partition drivers are matched together on the global
# routes and on the extracted wires. The partitions keep the balance's
# offset after the top's mean at the fast corner. tap_0 launches the worst
# paths into tap_1, which share only the root and the first branch, so it
# is left 0.08 ns ahead of the other taps.
export TRUNK_MATCH_TCL = $(FLOW_DIR)/trunk_match.tcl
export TRUNK_PARTITION_OFFSET = 0.06
export TRUNK_TAP_LEADS = clktrunk_tap_0 0.08
