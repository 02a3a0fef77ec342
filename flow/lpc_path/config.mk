export DESIGN_NAME = lpc_path
export PLATFORM = ihp-sg13g2

PROJECT_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
FLOW_DIR = $(PROJECT_DIR)/flow
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS = RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# DESIGN
export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/lpc_path/synth/lpc_path.v
export VERILOG_FILES ?= $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(PROJECT_DIR)/constraints/lpc_path.sdc

# LIBRARIES
# Both corners carry the SRAM views, so repair sees the macros at each.
export CORNERS = slow fast
export ADDITIONAL_LEFS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lef/$(ram).lef)
export ADDITIONAL_SLOW_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/lib/$(ram)_typ_1p20V_25C.lib)
export ADDITIONAL_GDS = $(foreach ram,$(SRAMS),$(SRAM_DIR)/gds/$(ram).gds)
export LOAD_ADDITIONAL_FILES = 0
export NUM_CORES ?= 8

# FLOORPLAN
# The outline, macro places and pins come from the measured cell area. The
# utilization counts the cells at the start of global placement with the
# spare islands, one for every SPARE_LOGIC_CELLS logic cells. The outline is
# release 1.0's core (released), or the one that the floorplan step's search
# derives with the top (derived), which reads the top's netlist.
export MACRO_PLACE_HALO = 10 10
export SPARE_LOGIC_CELLS = 1300
FLOORPLAN_OUTLINE ?= released
TOP_NETLIST ?= $(PROJECT_DIR)/build/lpc_top/synth/lpc_top.v
FLOORPLAN_SEARCH = $(if $(filter derived,$(FLOORPLAN_OUTLINE)),--top-netlist $(abspath $(TOP_NETLIST)))
export FLOORPLAN_DIR = $(PROJECT_DIR)/build/lpc_path/floorplan
CELL_LEF_DIR = $(FLOW_HOME)/platforms/ihp-sg13g2/lef
FLOORPLAN_LEFS = $(CELL_LEF_DIR)/sg13g2_tech.lef $(CELL_LEF_DIR)/sg13g2_stdcell.lef $(ADDITIONAL_LEFS)
FLOORPLAN_RESULT := $(shell python3 $(FLOW_DIR)/floorplan.py lpc_path \
    --netlist $(abspath $(SYNTH_NETLIST_FILES)) \
    $(foreach lef,$(FLOORPLAN_LEFS),--lef $(lef)) \
    --halo $(word 1,$(MACRO_PLACE_HALO)) --spare-script $(FLOW_DIR)/spare_cells.tcl \
    --spare-logic-cells $(SPARE_LOGIC_CELLS) --outline $(FLOORPLAN_OUTLINE) $(FLOORPLAN_SEARCH) \
    --out $(FLOORPLAN_DIR) >&2 || echo failed)
ifneq ($(FLOORPLAN_RESULT),)
  $(error floorplan generation failed)
endif
include $(FLOORPLAN_DIR)/outline.mk
export FOOTPRINT_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS = $(FLOW_DIR)/tracks.tcl
export FASTROUTE_TCL = $(FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal5
export REMOVE_ABC_BUFFERS = 0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl

# POWER GRID
export PDN_TCL = $(FLOW_DIR)/pdn_path.tcl

# PLACEMENT
# Scan chains by clock port, with the scan port index of each chain
export SCAN_CHAINS = clk {0 1 2 3 4 5 6} ring_clk 7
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
export SPARE_CONTROL_UNITS = u_regs. u_ring_node. u_fir.sum_ u_fir.cor_
export SPARE_HALO = $(word 1,$(MACRO_PLACE_HALO))
export SPARE_CLOCK = clk
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/write_def.tcl
export PLACE_DENSITY = 0.62

# CLOCK TREE
# The fanout limit of the cells' Liberty binds the tree as well.
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100

# Each SRAM's clock gate is tapped higher up the tree, so that the macros
# clock about 0.8 ns ahead of the registers' mean at the slow corner:
# their clock-to-output leaves the read registers too little of 6.2 ns
# otherwise, and the early clock takes hold cells off the macros' inputs.
export CLOCK_BALANCE_TCL = $(FLOW_DIR)/sram_clock.tcl
export SRAM_CLOCK_EARLY = 0.8

# Timing repair waits for the port budgets, which count from the built tree.
# SRAM inputs need up to 1.06 ns of hold at the slow corner, so hold repair
# keeps a margin.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
# Each signal port keeps one buffer through the repairs that follow.
export PORT_BUFFERS_TCL = $(FLOW_DIR)/port_buffers.tcl
export LEVEL_SDC = $(PROJECT_DIR)/constraints/lpc_path.sdc
export HOLD_SLACK_MARGIN = 0.1

# ROUTING AND FILL
# Decap cells break the Metal1 spacing rule beside some cells.
export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# FINAL REPORT
# The final extraction, which the views and the flat timing read, takes
# the technology LEF's via resistance.
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/via_resistance.tcl

# EXPERIMENTS
# A variant of the flow may change settings in a file of its own.
-include $(FLOW_DIR)/lpc_path/variants/$(FLOW_VARIANT).mk
