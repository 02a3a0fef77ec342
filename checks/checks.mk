# PROJECT CHECKS
# The scan and reset checks read a copy of the flow's latest results for a
# level, taken into build/checks/LEVEL/layout: the routed layout once the flow
# has finished, the placed one before. The timing checks read what sign-off
# read, each level's final netlist and extraction in its sign-off folder, and
# run once for each grade, on that grade's sign-off runs and budgets. The
# flow's and sign-off's folders are only read.
OPENROAD      ?= openroad
STA           ?= sta
CHECK_THREADS ?= 3
CHECK_DIR     := build/checks
CHECK_LEVELS  := lpc_path lpc_top
FLAT_MODES    := func shift mbist

# SIGN-OFF OUTPUTS
# Of LEVEL at GRADE, from the configuration of that grade. An ECO's checks
# set CONFIG_SUFFIX to read its configurations' runs (lpc_path_161_eco1).
CONFIG_SUFFIX  ?=
SLOW_CORNER    := slow_1p08V_125C
FAST_CORNER    := fast_1p32V_m40C
check_config    = $(call grade_config,$(1),$(2))$(CONFIG_SUFFIX)
signoff_out     = build/signoff/$(call check_config,$(1),$(2))
signoff_netlist = $(call signoff_out,$(1),$(2))/layout/final.v
signoff_spef    = $(call signoff_out,$(1),$(2))/parasitics/$(3).spef

# The partition's configuration at the grade, whose port budgets bind as in
# its sign-off run.
port_budgets    = signoff/$(call check_config,lpc_path,$(1)).toml

# Names of the form check-sram-LEVEL-GRADE
stem_level      = $(firstword $(subst -, ,$(1)))
stem_grade      = $(lastword $(subst -, ,$(1)))

# The top's ports count from the reference pins of the top's sign-off run
# at the grade, in the same mode and corner. CHECK_REFERENCE=flat lets the
# constraints pick the flat netlist's own pins instead.
CHECK_REFERENCE ?=
reference_sdc   = $(or $(CHECK_REFERENCE),$(call signoff_out,lpc_top,$(1))/timing/$(2)/$(3)/effective.sdc)

# Sign-off annotates every loaded net, so the timing checks allow no driver
# of one to go without parasitics.
UNANNOTATED_LIMIT ?= 0

KIT_VERILOG  = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
SRAM_MODELS  = $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/verilog/$(sram).v)
FAST_LIBS    = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
               $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_fast_1p32V_m55C.lib)
LEVEL_LEFS   = $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef)

# An ECO's checks give each level's results and sign-off folders of their own.
check_results = $(or $($(1)_CHECK_RESULTS),build/$(1)/flow/results/$(PLATFORM)/$(1)/$($(1)_VARIANT))
check_layout  = $(CHECK_DIR)/$(1)/layout
partition_lef = $(call check_layout,lpc_path)/lpc_path.lef

.PHONY: checks check-reset-x check-flat check-budgets $(GRADES:%=check-flat-%) $(GRADES:%=check-budgets-%)
checks: $(CHECK_LEVELS:%=check-floorplan-%) $(CHECK_LEVELS:%=check-scan-%) check-reset-x \
    $(CHECK_LEVELS:%=check-sram-%) check-flat check-budgets check-antenna-lpc_top check-delay-cells

# FLOORPLAN
# Utilization (the cells at the start of global placement, from the
# floorplan step's database, with the placed spares), keep-outs, pin sides,
# macro orientation, chains and routing layers of each level's placed
# layout. An item in signoff/pending is OPEN, as in sign-off.
.PHONY: $(CHECK_LEVELS:%=check-floorplan-%)
$(CHECK_LEVELS:%=check-floorplan-%): check-floorplan-%:
	mkdir -p build/checks/$*
	CHECK_DB=$(call check_results,$*)/2_floorplan.odb $(PNR) flow/checks/start_area.tcl \
	    > build/checks/$*/start_area.txt
	python3 flow/checks/floorplan_check.py $* --def $(call check_results,$*)/3_place.def \
	    --netlist build/$*/synth/$*.v --config flow/$*/config.mk \
	    --start-area build/checks/$*/start_area.txt --pending signoff/pending \
	    $(if $(filter lpc_top,$*),--lef build/lpc_path/final/lpc_path.lef)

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
# Setup against the margin at the slow corner, hold at the fast one. The
# partition is timed alone against its port budgets, and the top flat, with
# the partition's netlist and extraction in every instance.
CHECK_SRAM := $(foreach level,$(CHECK_LEVELS),$(GRADES:%=check-sram-$(level)-%))
.PHONY: $(CHECK_LEVELS:%=check-sram-%) $(CHECK_SRAM)
check-sram-lpc_path: $(GRADES:%=check-sram-lpc_path-%)
check-sram-lpc_top: $(GRADES:%=check-sram-lpc_top-%)

$(CHECK_SRAM): sram_level = $(call stem_level,$*)
$(CHECK_SRAM): sram_grade = $(call stem_grade,$*)
$(filter check-sram-lpc_top-%,$(CHECK_SRAM)): flat_partition = lpc_path

$(CHECK_SRAM): check-sram-%:
	mkdir -p $(CHECK_DIR)/$(sram_level)
	@echo "$(sram_level) at clk $(call grade_period,$(sram_grade)) ns: $(call signoff_out,$(sram_level),$(sram_grade))"
	failed=0; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; extraction=$(SLOW_CORNER); \
	    if [ $$corner = fast ]; then libs="$(FAST_LIBS)"; extraction=$(FAST_CORNER); fi; \
	    log=$(CHECK_DIR)/$(sram_level)/sram-$(sram_grade)-$$corner.log; \
	    CLK_PERIOD=$(call grade_period,$(sram_grade)) \
	    CHECK_CORNER=$$corner \
	    CHECK_LIBS="$$libs" \
	    CHECK_TOP=$(sram_level) \
	    CHECK_TOP_NETLIST=$(call signoff_netlist,$(sram_level),$(sram_grade)) \
	    CHECK_TOP_SPEF=$(call signoff_spef,$(sram_level),$(sram_grade),$$extraction) \
	    CHECK_PARTITION=$(flat_partition) \
	    CHECK_PARTITION_NETLIST=$(if $(flat_partition),$(call signoff_netlist,$(flat_partition),$(sram_grade))) \
	    CHECK_PARTITION_SPEF=$(if $(flat_partition),$(call signoff_spef,$(flat_partition),$(sram_grade),$$extraction)) \
	    CHECK_SDC=constraints/$(sram_level).sdc \
	    CHECK_UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	    $(STA) -no_init -threads $(CHECK_THREADS) -exit checks/sram_slack.tcl > $$log 2>&1 || failed=1; \
	    sed -n '/^SRAM pin slack/,/^$$/p' $$log; \
	    grep "^sram_slack" $$log; \
	    grep -Eq "^sram_slack $(sram_level) $$corner: (PASS|FAIL)" $$log \
	        || { echo "sram_slack $(sram_level) $$corner: FAIL, no verdict"; tail -n 3 $$log; failed=1; }; \
	done; \
	exit $$failed

# FLAT TIMING
# One session for each mode and corner, as sign-off times them.
check-flat: $(GRADES:%=check-flat-%)

$(GRADES:%=check-flat-%): check-flat-%:
	mkdir -p $(CHECK_DIR)/flat/$*
	@echo "lpc_top at clk $(call grade_period,$*) ns: $(call signoff_out,lpc_top,$*), $(call signoff_out,lpc_path,$*)"
	failed=0; \
	for corner in slow fast; do \
	    libs="$(SLOW_LIBS)"; extraction=$(SLOW_CORNER); \
	    if [ $$corner = fast ]; then libs="$(FAST_LIBS)"; extraction=$(FAST_CORNER); fi; \
	    for mode in $(FLAT_MODES); do \
	        log=$(CHECK_DIR)/flat/$*/$$mode-$$corner.log; \
	        CLK_PERIOD=$(call grade_period,$*) \
	        SIGNOFF_MODE=$$mode \
	        CHECK_CORNER=$$corner \
	        CHECK_LIBS="$$libs" \
	        CHECK_TOP=lpc_top \
	        CHECK_PARTITION=lpc_path \
	        CHECK_TOP_NETLIST=$(call signoff_netlist,lpc_top,$*) \
	        CHECK_PARTITION_NETLIST=$(call signoff_netlist,lpc_path,$*) \
	        CHECK_TOP_SPEF=$(call signoff_spef,lpc_top,$*,$$extraction) \
	        CHECK_PARTITION_SPEF=$(call signoff_spef,lpc_path,$*,$$extraction) \
	        CHECK_SDC=constraints/lpc_top.sdc \
	        CHECK_REFERENCE_SDC=$(call reference_sdc,$*,$$mode,$$extraction) \
	        CHECK_UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	        $(STA) -no_init -threads $(CHECK_THREADS) -exit checks/flat_timing.tcl > $$log 2>&1 || failed=1; \
	        grep "^Reference pin" $$log; \
	        grep "^flat_timing" $$log; \
	        grep -Eq "^flat_timing $$mode $$corner: (PASS|FAIL)" $$log \
	            || { echo "flat_timing $$mode $$corner: FAIL, no verdict"; tail -n 3 $$log; failed=1; }; \
	    done; \
	done; \
	exit $$failed

# PORT BUDGETS
# Both sides of every partition port, timed flat at the slow corner in each
# mode, against the budgets of the partition's sign-off configuration at the
# grade. PORT_BUDGETS names another configuration to read them from. The
# top's side of every clk group keeps 0.1 ns of its budget.
BUDGET_MARGIN_CLOCKS ?= clk
BUDGET_TOP_MARGIN    ?= 0.1
check-budgets: $(GRADES:%=check-budgets-%)

$(GRADES:%=check-budgets-%): check-budgets-%:
	mkdir -p $(CHECK_DIR)/budgets/$*
	@echo "lpc_top at clk $(call grade_period,$*) ns: $(call signoff_out,lpc_top,$*), $(call signoff_out,lpc_path,$*)"
	failed=0; \
	for mode in $(FLAT_MODES); do \
	    log=$(CHECK_DIR)/budgets/$*/$$mode.log; \
	    CLK_PERIOD=$(call grade_period,$*) \
	    SIGNOFF_MODE=$$mode \
	    CHECK_LIBS="$(SLOW_LIBS)" \
	    CHECK_TOP=lpc_top \
	    CHECK_PARTITION=lpc_path \
	    CHECK_TOP_NETLIST=$(call signoff_netlist,lpc_top,$*) \
	    CHECK_PARTITION_NETLIST=$(call signoff_netlist,lpc_path,$*) \
	    CHECK_TOP_SPEF=$(call signoff_spef,lpc_top,$*,$(SLOW_CORNER)) \
	    CHECK_PARTITION_SPEF=$(call signoff_spef,lpc_path,$*,$(SLOW_CORNER)) \
	    CHECK_SDC=constraints/lpc_top.sdc \
	    CHECK_REFERENCE_SDC=$(call reference_sdc,$*,$$mode,$(SLOW_CORNER)) \
	    CHECK_BUDGETS=$(or $(PORT_BUDGETS),$(call port_budgets,$*)) \
	    CHECK_MARGIN_CLOCKS="$(BUDGET_MARGIN_CLOCKS)" \
	    CHECK_TOP_MARGIN=$(BUDGET_TOP_MARGIN) \
	    CHECK_UNANNOTATED_LIMIT=$(UNANNOTATED_LIMIT) \
	    $(STA) -no_init -threads $(CHECK_THREADS) -exit checks/port_budgets.tcl > $$log 2>&1 || failed=1; \
	    sed -n '/^Port budgets/,/^$$/p' $$log; \
	    grep "^Reference pin" $$log; \
	    grep "^port_budgets" $$log; \
	    grep -Eq "^port_budgets $$mode: (PASS|FAIL)" $$log \
	        || { echo "port_budgets $$mode: FAIL, no verdict"; tail -n 3 $$log; failed=1; }; \
	done; \
	exit $$failed

# POWER BREAKDOWN
# A level's power on the workload by unit, register group and clock gate,
# from the instance power, activity, final netlist and report of its whole
# sign-off run. POWER_SOURCE reads a copy laid out as the release copies
# (power/instances.tsv, activity.tcl, LEVEL.v, report.json) instead, such
# as a copy kept from an earlier release. POWER_GRADE picks the grade's run.
# Not part of checks.
POWER_SOURCE ?=
POWER_TOP    ?= 0
POWER_GRADE  ?= 138
power_inputs  = $(if $(POWER_SOURCE),--instances $(POWER_SOURCE)/power/instances.tsv \
    --activity $(POWER_SOURCE)/activity.tcl --netlist $(POWER_SOURCE)/$(1).v \
    --report $(POWER_SOURCE)/report.json,--signoff $(call signoff_out,$(1),$(POWER_GRADE)))

.PHONY: $(CHECK_LEVELS:%=power-breakdown-%)
$(CHECK_LEVELS:%=power-breakdown-%): power-breakdown-%:
	mkdir -p $(CHECK_DIR)/$*
	rm -f $(CHECK_DIR)/$*/power_breakdown.rst
	python3 checks/power_breakdown.py $(call power_inputs,$*) --top $(POWER_TOP) \
	    --out $(CHECK_DIR)/$*/power_breakdown.rst
	@echo "$*: power breakdown in $(CHECK_DIR)/$*/power_breakdown.rst"
