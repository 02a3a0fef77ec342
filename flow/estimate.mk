# POWER ESTIMATE AFTER CLOCK TREE SYNTHESIS
# Sign-off's power check extracts parasitics from routed wires, so it cannot
# judge a clock-tree database. This estimate takes the placement's parasitics
# and the workload's activity on the database's netlist instead. It ranks
# attempts only.
ESTIMATE_DB      ?= build/lpc_path/flow/results/$(PLATFORM)/lpc_path/$(lpc_path_VARIANT)/4_cts.odb
ESTIMATE_DIR     ?= build/estimate/lpc_path
ESTIMATE_MODE    ?= func
ESTIMATE_DESIGN  := designs/lpc_path.json
ESTIMATE_SCOPE   := estimate_tb/tb/dut/u_path0
ESTIMATE_MIN_PCT := 95
# The workload's run as sign-off starts it: its plusargs, then the first
# clock's period
ESTIMATE_PLUSARGS ?= $(shell python3 -c 'import json; d = json.load(open("$(ESTIMATE_DESIGN)")); \
    print(next(a for a in d["bench"]["plusargs"] if "test=workload" in a), "+period_ns=%g" % d["clocks"][0]["period_ns"])')
ESTIMATE_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_typ_1p20V_25C.lib)
ESTIMATE_MODELS := $(SRAM_DIR)/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v tb/lpc_sram_model.sv
ESTIMATE_CELLS  := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

# The database and everything that the estimate reads
$(ESTIMATE_DIR)/inputs.sha: FORCE
	@test -f $(ESTIMATE_DB) || { echo "estimate-lpc_path: no clock-tree database $(ESTIMATE_DB)"; exit 1; }
	$(call stamp,$(ESTIMATE_DB) flow/estimate.mk flow/estimate_def.tcl flow/estimate_files.py flow/estimate_tb.sv \
	    flow/estimate_saif.py flow/estimate_power.tcl tools/tools.mk constraints/lpc_path.sdc $(ESTIMATE_DESIGN) \
	    $(RTL) $(ESTIMATE_MODELS) $(ESTIMATE_LIBS),\
	    $(ESTIMATE_DB) $(ESTIMATE_MODE) $(ESTIMATE_PLUSARGS))

$(ESTIMATE_DIR)/lpc_path.v: $(ESTIMATE_DIR)/inputs.sha
	rm -rf $(ESTIMATE_DIR)/sim $(ESTIMATE_DIR)/power $(ESTIMATE_DIR)/power.txt $@
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_DEF=$(ESTIMATE_DIR)/lpc_path.def ESTIMATE_V=$@.new \
	$(PNR) flow/estimate_def.tcl > $(ESTIMATE_DIR)/def.log 2>&1 || { tail -n 5 $(ESTIMATE_DIR)/def.log; exit 1; }
	mv $@.new $@

# The workload on the netlist; the bench's last line must be BENCH PASS.
$(ESTIMATE_DIR)/sim/activity.saif: $(ESTIMATE_DIR)/lpc_path.v
	rm -rf $(ESTIMATE_DIR)/sim
	python3 flow/estimate_files.py --work $(ESTIMATE_DIR)/sim \
	    --cells $(ESTIMATE_CELLS)/sg13g2_stdcell.v --primitives $(ESTIMATE_CELLS)/sg13g2_udp.v \
	    --netlist $(ESTIMATE_DIR)/lpc_path.v --design $(ESTIMATE_DESIGN) \
	    $(ESTIMATE_MODELS:%=--model %) --wrapper flow/estimate_tb.sv
	$(call sim_saif_build,$(ESTIMATE_DIR)/sim/files.f,estimate_tb,$(ESTIMATE_DIR)/sim/obj) \
	    > $(ESTIMATE_DIR)/sim/build.log 2>&1 || { tail -n 20 $(ESTIMATE_DIR)/sim/build.log; exit 1; }
	$(call sim_saif_run,$(ESTIMATE_DIR)/sim/obj,$(ESTIMATE_PLUSARGS) +saif=$(ESTIMATE_DIR)/sim/run.saif) \
	    > $(ESTIMATE_DIR)/sim/run.log 2>&1 || { tail -n 20 $(ESTIMATE_DIR)/sim/run.log; exit 1; }
	@grep -v '^- ' $(ESTIMATE_DIR)/sim/run.log | tail -n 1 | grep -qx 'BENCH PASS' && ! grep -q 'BENCH FAIL' $(ESTIMATE_DIR)/sim/run.log \
	    || { echo "estimate-lpc_path: the workload fails on the netlist; see $(ESTIMATE_DIR)/sim/run.log"; tail -n 5 $(ESTIMATE_DIR)/sim/run.log; exit 1; }
	mv $(ESTIMATE_DIR)/sim/run.saif $@

$(ESTIMATE_DIR)/power/activity.tcl: $(ESTIMATE_DIR)/sim/activity.saif
	mkdir -p $(@D)
	python3 flow/estimate_saif.py $< --scope $(ESTIMATE_SCOPE) --out $@.new
	mv $@.new $@

# Groups from the mode's SDC, then power; the figures go to power.txt.
$(ESTIMATE_DIR)/power.txt: $(ESTIMATE_DIR)/power/activity.tcl
	rm -f $@
	for step in groups power; do \
	    ESTIMATE_STEP=$$step \
	    ESTIMATE_OUT=$(ESTIMATE_DIR)/power \
	    ESTIMATE_DB=$(ESTIMATE_DB) \
	    ESTIMATE_LIBS="$(ESTIMATE_LIBS)" \
	    ESTIMATE_SDC=constraints/lpc_path.sdc \
	    ESTIMATE_MODE=$(ESTIMATE_MODE) \
	    ESTIMATE_RC=$(PLATFORM_DIR)/setRC.tcl \
	    ESTIMATE_ACTIVITY=$(ESTIMATE_DIR)/power/activity.tcl \
	    $(PNR_ESTIMATE) flow/estimate_power.tcl > $(ESTIMATE_DIR)/power/$$step.log 2>&1 \
	        || { tail -n 5 $(ESTIMATE_DIR)/power/$$step.log; exit 1; }; \
	done
	sed -n 's/^ESTIMATE //p' $(ESTIMATE_DIR)/power/power.log > $@.new
	@for figure in power_mw clock_power_mw sequential_power_mw combinational_power_mw macro_power_mw annotated_pins_pct; do \
	    grep -Eq "^$$figure [0-9.]+$$" $@.new || { echo "estimate-lpc_path: no $$figure in $(ESTIMATE_DIR)/power/power.log"; exit 1; }; \
	done
	@awk '$$1 == "annotated_pins_pct" && $$2 < $(ESTIMATE_MIN_PCT) { exit 1 }' $@.new \
	    || { echo "estimate-lpc_path: the workload gives activity to under $(ESTIMATE_MIN_PCT)% of the pins; see $(ESTIMATE_DIR)/power/unannotated.txt"; exit 1; }
	mv $@.new $@

.PHONY: estimate-lpc_path
estimate-lpc_path: $(ESTIMATE_DIR)/power.txt
	@awk -v db="$(ESTIMATE_DB)" '{ f[$$1] = $$2 } END { \
	    printf "lpc_path power estimate after clock tree synthesis\n"; \
	    printf "  database %s\n", db; \
	    printf "  workload %.0f ns, typical corner, mode $(ESTIMATE_MODE), parasitics estimated from placement\n", f["workload_ns"]; \
	    printf "  total           %8.3f mW\n", f["power_mw"]; \
	    printf "  clock network   %8.3f mW\n", f["clock_power_mw"]; \
	    printf "  sequential      %8.3f mW\n", f["sequential_power_mw"]; \
	    printf "  combinational   %8.3f mW\n", f["combinational_power_mw"]; \
	    printf "  macro           %8.3f mW\n", f["macro_power_mw"]; \
	    printf "  (internal %.3f, switching %.3f, leakage %.4f mW; activity on %.2f%% of %d pins)\n", \
	        f["internal_power_mw"], f["switching_power_mw"], f["leakage_power_mw"], f["annotated_pins_pct"], f["pins"] }' \
	    $(ESTIMATE_DIR)/power.txt
