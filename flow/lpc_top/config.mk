export DESIGN_NAME = lpc_top
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_DIR)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAM = RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/lpc_top/synth/lpc_top.v
export VERILOG_FILES ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/lpc_top.sdc

# LIBRARIES
# The partition is placed from its abstract and the timing views written
# after its placement, one corner in each.
PARTITION_RESULTS ?= build/lpc_path/flow/results/ihp-sg13g2/lpc_path/base
PARTITION_VIEWS = $(if $(filter /%,$(PARTITION_RESULTS)),$(PARTITION_RESULTS),$(PROJECT_DIR)/$(PARTITION_RESULTS))
export CORNERS = slow fast
# The partition's abstract with its gates counted on every layer for the
# antenna rule, as sign-off counts them
export ADDITIONAL_LEFS = $(SRAM_DIR)/lef/$(SRAM).lef $(PARTITION_VIEWS)/lpc_path_antenna.lef
export ADDITIONAL_SLOW_LIBS = $(SRAM_DIR)/lib/$(SRAM)_slow_1p08V_125C.lib $(PARTITION_VIEWS)/lpc_path_slow.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_DIR)/lib/$(SRAM)_fast_1p32V_m55C.lib $(PARTITION_VIEWS)/lpc_path_fast.lib
export ADDITIONAL_TYP_LIBS = $(SRAM_DIR)/lib/$(SRAM)_typ_1p20V_25C.lib $(PARTITION_VIEWS)/lpc_path_typ.lib
export ADDITIONAL_GDS = $(SRAM_DIR)/gds/$(SRAM).gds $(PARTITION_VIEWS)/6_final.gds
export LOAD_ADDITIONAL_FILES = 0
export NUM_CORES ?= 8

# FLOORPLAN
# The partitions sit in one row with their own outline, and the 2:1 top
# outline follows from it. The utilization counts the cells at the start of
# global placement with the spare islands, one for every SPARE_LOGIC_CELLS
# logic cells.
export MACRO_PLACE_HALO = 10 10
export SPARE_LOGIC_CELLS = 1300
FLOORPLAN_OUTLINE ?= released
export FLOORPLAN_DIR = $(PROJECT_DIR)/build/lpc_top/floorplan
PARTITION_FLOORPLAN ?= $(PROJECT_DIR)/build/lpc_path/floorplan/floorplan.json
CELL_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOORPLAN_LEFS = $(CELL_LEF_DIR)/sg13g2_tech.lef $(CELL_LEF_DIR)/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
FLOORPLAN_RESULT := $(shell python3 $(FLOW_DIR)/floorplan.py lpc_top \
    --netlist $(abspath $(SYNTH_NETLIST_FILES)) --partition-plan $(PARTITION_FLOORPLAN) \
    $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)) \
    --halo $(word 1,$(MACRO_PLACE_HALO)) --spare-script $(FLOW_DIR)/spare_cells.tcl \
    --spare-logic-cells $(SPARE_LOGIC_CELLS) --outline $(FLOORPLAN_OUTLINE) \
    --out $(FLOORPLAN_DIR) >&2 || echo failed)
ifneq ($(FLOORPLAN_RESULT),)
  $(error floorplan generation failed)
endif
include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute_top.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn_top.tcl

# PLACEMENT
# The top's own chains, by clock port, with the scan port index of each
export SCAN_CHAINS = clk {32 33 34 35 36 37 38} ring_clk 39
# Each SRAM's read registers are kept beside its data outputs, and the
# register behind each partition data pin beside that pin.
export READ_REGISTERS_TCL = $(FLOW_DIR)/read_registers.tcl
export PORT_REGISTERS_TCL = $(FLOW_DIR)/port_registers.tcl
export PORT_REGISTERS_HALO = $(word 1,$(MACRO_PLACE_HALO))
export PRE_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/place_regions.tcl
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
# Spare islands, one for every SPARE_LOGIC_CELLS logic cells (set with the
# floorplan, which counts them), half of them beside the control and status
# logic (cells named with these prefixes)
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/spare_cells.tcl
export SPARE_CONTROL_UNITS = u_regs. u_node0. u_sequencer. u_ctrl_tree. u_bist_ctrl.
export SPARE_HALO = $(word 1,$(MACRO_PLACE_HALO))
export SPARE_CLOCK = clk
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_def.tcl
# The top's logic belongs in the north band. A dense target keeps it there,
# since logic that spills into the south strip sends its wires up the
# channels, which then overflow.
export PLACE_DENSITY = 0.80

# Repair keeps a fifth of each slew and capacitance limit in hand, at
# placement and again after routing. Sign-off's slow corner carries 12% more
# wire capacitance than the flow's extraction.
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The tree balances the top's registers against each partition's clock pin
# and the insertion delay that its views give. Each clock gate is first
# placed at the centre of its registers.
export PRE_CTS_TCL = $(FLOW_DIR)/gate_placement.tcl
export CTS_CLUSTER_SIZE = 8
# No distance between the tree's buffers is set. The tree builder takes any
# such limit as at least 40 rows (151.2 um) and keeps each hop under it, and
# the way from the clk pin at the north centre to the partitions and the
# south strip then takes some twenty stages in a deep tree whose branches
# run back and forth along the band. Left to space its buffers by their
# drive, it builds the upper levels of sg13g2_buf_16.
# Buffers alone: the clock balances read the rise arrival at every node of a
# tree, and the tree builder, left to choose, built ring_clk of inverters.
export CTS_BUF_LIST = sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16

# The tree builder balances every clock pin of a partition with the largest
# insertion delay of its view, that of clk, which left the top's ring_clk
# registers 1 ns late. After the tree, delay buffers come out of their
# branches until they meet the view's ring_clk insertion delay.
export BALANCE_CLOCKS = ring_clk
export BALANCE_VIEW = $(PARTITION_VIEWS)/lpc_path_slow.lib
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/clock_balance.tcl

# Timing repair waits for the port budgets, which count from the built tree.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Each signal port keeps one buffer through the repairs that follow.
export PORT_BUFFERS_TCL = $(FLOW_DIR)/port_buffers.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/lpc_top.sdc
export HOLD_SLACK_MARGIN = 0.1

# ROUTING AND FILL
# Every sink of clk, the partitions' pins and the SRAMs' too, is evened out
# on the global routes, ahead of that stage's repairs, and again on the
# extracted wires, ahead of the routed repair. Hold is repaired after the
# tree and on the extracted wires only: the global routes place the
# partitions up to 0.1 ns off, and padding against that broke the port
# budgets.
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/partition_antennas.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/global_route_repair.tcl
export POST_DETAIL_ROUTE_TCL = $(FLOW_DIR)/post_route.tcl
export TREE_BALANCE_TCL = $(FLOW_DIR)/tree_balance.tcl
export BALANCE_TREE_CLOCK = clk
export BALANCE_PARTITION = lpc_path
export BALANCE_FAST_VIEW = $(PARTITION_VIEWS)/lpc_path_fast.lib
# The SRAMs' clock pins are balanced this far ahead of the registers. A
# read takes up to 5.26 ns from the macro's clock at the slow corner, 5.52
# with the 5% derate, which with the register's setup, the 0.22 ns
# uncertainty and the 0.35 ns that the SRAM pin check keeps leaves no room
# in the 6.2004 ns period for a read register clocked with its macro.
# The macros' inputs want the clock ahead too, at the fast corner: their
# hold time (0.30 ns) and the hold uncertainty (0.05 ns) exceed the
# clock-to-output of the registers that write them (0.17 ns), and the 5%
# derates take about 0.1 ns more on the branches that the two do not share.
# The macros' short branches scale less between corners than the registers'
# chains of small buffers, so the advance at the fast corner is well under
# half that at the slow corner. The write and address paths have over 2 ns
# of setup to give.
export SRAM_CLOCK_ADVANCE = 1.0
# Hold repair pads a pin once and keeps the padding when the routed balance
# moves the clocks, so the hold cells on the partitions' pins are then taken
# out or made smaller down this list, smallest delay first, to the margin.
# Each clk port group has a ceiling on the delay that the top adds at the
# slow corner: its share at 161.28 MHz less the external budget and 0.1 ns.
export HOLD_SIZING_TCL = $(FLOW_DIR)/hold_sizing.tcl
export HOLD_CELLS = sg13g2_buf_1 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
export HOLD_SIZING_MARGIN = 0.07
export HOLD_CEILINGS = fb_* 0.743 cor_* 0.821
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINAL REPORT
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/via_resistance.tcl

# EXPERIMENTS
# A variant of the flow may change settings in a file of its own.
-include $(FLOW_DIR)/lpc_top/variants/$(FLOW_VARIANT).mk
