# PROJECT CHECKS
# Each check reads a copy of the flow's latest results for a level, taken
# into build/checks/LEVEL/layout: the routed layout once the flow has
# finished, the placed one before. The flow's folders are only read.
OPENROAD      ?= openroad
STA           ?= sta
CHECK_THREADS ?= 3
CHECK_DIR     := build/checks
CHECK_LEVELS  := lpc_path lpc_top

# Sign-off's own extraction can stand in for the flow's SPEF in flat timing,
# once a full sign-off run of both levels has written it (FLAT_PARASITICS=signoff).
FLAT_PARASITICS ?= flow
FLAT_MODES      := func shift mbist

KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS  = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
FAST_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
LEVEL_LEFS   = $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

check_results = build/$(1)/flow/results/$(PLATFORM)/$(1)/$(FLOW_VARIANT)
check_layout  = $(CHECK_DIR)/$(1)/layout
partition_lef = $(call check_layout,lpc_path)/lpc_path.lef

.PHONY: checks check-reset-x check-flat
checks: $(CHECK_LEVELS:%=check-scan-%) check-reset-x $(CHECK_LEVELS:%=check-sram-%) check-flat

# LAYOUT COPIES
# The netlist is written from the DEF, so that it is the one placed or
# routed. A placed level gets parasitics estimated from placement, and the
# partition's abstract lets the top's DEF be read without the flow's views.
.PHONY: $(CHECK_LEVELS:%=check-layout-%)
check-layout-lpc_top: check-layout-lpc_path

$(CHECK_LEVELS:%=check-layout-%): check-layout-%:
	rm -rf $(call check_layout,$*)
	mkdir -p $(call check_layout,$*)
	results=$(call check_results,$*); layout=$(call check_layout,$*); \
	if [ -f $$results/6_final.def ]; then \
	    cp $$results/6_final.def $$layout/$*.def && cp $$results/6_final.spef $$layout/$*.spef || exit 1; \
	    echo routed > $$layout/stage; \
	else \
	    cp $$results/3_place.def $$layout/$*.def || exit 1; \
	    echo placed > $$layout/stage; \
	fi; \
	VIEW_DEF=$$layout/$*.def \
	VIEW_LEFS="$(LEVEL_LEFS) $(if $(filter lpc_top,$*),$(partition_lef))" \
	VIEW_VERILOG=$$layout/$*.v \
	VIEW_ABSTRACT=$(if $(filter lpc_path,$*),$$layout/$*.lef) \
	VIEW_SPEF=$$(grep -q placed $$layout/stage && echo $$layout/$*.estimated.spef) \
	VIEW_LIBS="$(SLOW_LIBS)" \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/def_views.tcl > $$layout/views.log 2>&1 \
	    || { tail -n 20 $$layout/views.log; exit 1; }
	@echo "$*: $$(cat $(call check_layout,$*)/stage) layout copied to $(call check_layout,$*)"

# SCAN SHIFT
# The top's chains run through the four partitions, so its netlist is
# simulated with the partition's.
.PHONY: $(CHECK_LEVELS:%=check-scan-%)
$(CHECK_LEVELS:%=check-scan-%): check-scan-%: check-layout-%
	python3 checks/scan_shift.py --top $* \
	    --netlist $(call check_layout,$*)/$*.v \
	    $(if $(filter lpc_top,$*),--netlist $(call check_layout,lpc_path)/lpc_path.v) \
	    --cells $(KIT_VERILOG)/sg13g2_stdcell.v \
	    --primitives $(KIT_VERILOG)/sg13g2_udp.v \
	    $(SRAM_MODELS:%=--macro %) \
	    --testbench checks/scan_shift_tb.sv \
	    --work $(CHECK_DIR)/$*/scan \
	    --simulate "$(call sim_gate_run,$(CHECK_DIR)/$*/scan/files.f,scan_shift_tb)"

# FOUR-STATE RESET
check-reset-x:
	sh checks/reset_x.sh $(CHECK_DIR)/reset_x \
	    "$(call sim_run,$(CHECK_DIR)/reset_x/files.f,reset_x_tb)" \
	    $(KIT_VERILOG)/sg13g2_udp.v $(KIT_VERILOG)/sg13g2_stdcell.v $(SRAM_MODELS) \
	    $(RTL) checks/reset_x_tb.sv

# SRAM PIN SLACK
# The top times its partitions by the Liberty views that the flow wrote.
.PHONY: $(CHECK_LEVELS:%=check-sram-%)
check-sram-lpc_top: partition_views = $(call check_layout,lpc_top)/lpc_path

$(CHECK_LEVELS:%=check-sram-%): check-sram-%: check-layout-%
	$(if $(partition_views),cp $(PARTITION_RESULTS)/lpc_path_slow.lib $(partition_views)_slow.lib)
	$(if $(partition_views),cp $(PARTITION_RESULTS)/lpc_path_fast.lib $(partition_views)_fast.lib)
	layout=$(call check_layout,$*); \
	CHECK_DESIGN=$$layout/$*.def \
	CHECK_LEFS="$(LEVEL_LEFS) $(if $(partition_views),$(partition_lef))" \
	CHECK_SLOW_LIBS="$(SLOW_LIBS) $(if $(partition_views),$(partition_views)_slow.lib)" \
	CHECK_FAST_LIBS="$(FAST_LIBS) $(if $(partition_views),$(partition_views)_fast.lib)" \
	CHECK_SDC=constraints/$*.sdc \
	CHECK_SPEF=$$(grep -q routed $$layout/stage && echo $$layout/$*.spef) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) checks/sram_slack.tcl > $(CHECK_DIR)/$*/sram.log 2>&1; \
	status=$$?; \
	sed -n '/^SRAM pin slack/,/^sram_slack/p' $(CHECK_DIR)/$*/sram.log; \
	[ $$status -eq 0 ] || { tail -n 3 $(CHECK_DIR)/$*/sram.log; exit 1; }

# FLAT TIMING
# One session for each mode and corner. Clocks are propagated only when
# both levels are routed, since a placed level has no clock tree.
check-flat: check-layout-lpc_top
	mkdir -p $(CHECK_DIR)/flat
	top=$(call check_layout,lpc_top); partition=$(call check_layout,lpc_path); failed=0; \
	tree=0; \
	if grep -q routed $$top/stage && grep -q routed $$partition/stage; then tree=1; fi; \
	for corner in slow fast; do \
	    top_netlist=$$top/lpc_top.v; partition_netlist=$$partition/lpc_path.v; \
	    top_spef=$$top/lpc_top.spef; partition_spef=$$partition/lpc_path.spef; \
	    [ -f $$top_spef ] || top_spef=$$top/lpc_top.estimated.spef; \
	    [ -f $$partition_spef ] || partition_spef=$$partition/lpc_path.estimated.spef; \
	    if [ "$(FLAT_PARASITICS)" = signoff ]; then \
	        top_netlist=build/signoff/lpc_top/layout/final.v; \
	        partition_netlist=build/signoff/lpc_path/layout/final.v; \
	        top_spef=build/signoff/lpc_top/parasitics/$$corner.spef; \
	        partition_spef=build/signoff/lpc_path/parasitics/$$corner.spef; \
	        tree=1; \
	    fi; \
	    libs="$(SLOW_LIBS)"; \
	    [ $$corner = fast ] && libs="$(FAST_LIBS)"; \
	    for mode in $(FLAT_MODES); do \
	        SIGNOFF_MODE=$$mode \
	        CHECK_CORNER=$$corner \
	        CHECK_LIBS="$$libs" \
	        CHECK_TOP=lpc_top \
	        CHECK_PARTITION=lpc_path \
	        CHECK_TOP_NETLIST=$$top_netlist \
	        CHECK_PARTITION_NETLIST=$$partition_netlist \
	        CHECK_TOP_SPEF=$$top_spef \
	        CHECK_PARTITION_SPEF=$$partition_spef \
	        CHECK_SDC=constraints/lpc_top.sdc \
	        CHECK_CLOCK_TREE=$$tree \
	        $(STA) -no_init -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl \
	            > $(CHECK_DIR)/flat/$$mode-$$corner.log 2>&1 || failed=1; \
	        grep "^flat_timing" $(CHECK_DIR)/flat/$$mode-$$corner.log \
	            || { echo "flat_timing $$mode $$corner: FAIL, no verdict"; tail -n 3 $(CHECK_DIR)/flat/$$mode-$$corner.log; failed=1; }; \
	    done; \
	done; \
	exit $$failed
