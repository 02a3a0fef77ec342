# HOLD CELLS ON SRAM INPUTS AND PARTITION PINS
# Hold repair works in nanoseconds, so a faster grade must not add delay
# cells where the macros and the partitions take their inputs. The ceilings
# are release 1.2.1's counts by this script on its final netlists.
DELAY_CELLS_LEFS := $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)
lpc_path_DELAY_CELLS_MAX ?= sram_inputs=100
lpc_top_DELAY_CELLS_MAX  ?= sram_inputs=215 partition_pins=518

.PHONY: check-delay-cells $(CHECK_LEVELS:%=check-delay-cells-%)
check-delay-cells: $(CHECK_LEVELS:%=check-delay-cells-%)

$(CHECK_LEVELS:%=check-delay-cells-%): check-delay-cells-%:
	python3 checks/delay_cells.py --netlist build/$*/final/$*.v --top $* \
	    $(foreach lef,$(DELAY_CELLS_LEFS) $(if $(filter lpc_top,$*),build/lpc_path/final/lpc_path.lef),--lef $(lef)) \
	    $(if $(filter lpc_top,$*),--partition lpc_path) \
	    $(foreach limit,$($*_DELAY_CELLS_MAX),--max $(limit))

# CAUSES OF THE WORST PATHS
# The 200 worst clk paths of a level's stage (PATHS_STAGE, the tree's by
# default) with placement parasitics, sorted by cause. Not part of checks.
PATHS_STAGE ?= 4_cts
PATHS_COUNT ?= 200

.PHONY: $(CHECK_LEVELS:%=path-causes-%)
$(CHECK_LEVELS:%=path-causes-%): path-causes-%:
	mkdir -p $(CHECK_DIR)/$*
	PATHS_DB=$(call check_results,$*)/$(PATHS_STAGE).odb \
	PATHS_SDC=$(call check_results,$*)/$(PATHS_STAGE).sdc \
	PATHS_LIBS="$(SLOW_LIBS) $(if $(filter lpc_top,$*),$(PARTITION_RESULTS)/lpc_path_slow.lib)" \
	PATHS_COUNT=$(PATHS_COUNT) \
	PATHS_JSON=$(CHECK_DIR)/$*/paths_$(PATHS_STAGE).json \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR) -threads $(CHECK_THREADS) checks/path_causes.tcl
	python3 checks/path_causes.py $(CHECK_DIR)/$*/paths_$(PATHS_STAGE).json | tee $(CHECK_DIR)/$*/path_causes_$(PATHS_STAGE).txt

# DENSITY OF THE TOP'S NORTH BAND
# Placement density bin by bin over the band of the top's placed DEF, with
# the method and bin size in the script. Not part of checks.
.PHONY: band-density
band-density:
	python3 checks/band_density.py --def $(call check_results,lpc_top)/3_place.def \
	    $(foreach lef,$(TECH_LEF) $(DELAY_CELLS_LEFS) build/lpc_path/final/lpc_path.lef,--lef $(lef)) \
	    --halo $$(sed -n 's/^export MACRO_PLACE_HALO = \([0-9.]*\).*/\1/p' flow/lpc_top/config.mk)
