# ECO 1: PATH CLIP FLAG
# The patches apply to a copy of the tree: rtl/ and tb/ stay as released.
ECO1_PATCHES := eco/eco1_rtl.patch eco/eco1_bench.patch
ECO1_LOGIC   := eco/eco1_logic.tcl
ECO1_SOURCE  := build/eco1/source
ECO1_RTL     := $(RTL:%=$(ECO1_SOURCE)/%)
ECO1_PATH    := build/lpc_path_eco1
ECO1_TOP     := build/lpc_top_eco1

ECO_CONFIGS += $(foreach level,lpc_path lpc_top,$(foreach grade,$(GRADES),signoff/$(call grade_config,$(level),$(grade))_eco1.toml))
ECO_HANDOFF += handoff-lpc_path_eco1 handoff-lpc_top_eco1
ECO_CHECKS  += checks-eco1

# PATCHED COPY
build/eco1/source.sha: FORCE
	$(call stamp,$(ECO1_PATCHES) $(RTL) $(sort $(wildcard tb/* tests/cases/* model/*.py)),)

$(ECO1_SOURCE)/patched: build/eco1/source.sha
	rm -rf $(ECO1_SOURCE)
	mkdir -p $(ECO1_SOURCE)
	cp -r rtl tb tests model $(ECO1_SOURCE)/
	for patch in $(ECO1_PATCHES); do \
	    patch -d $(ECO1_SOURCE) -p1 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

.PHONY: eco1-source
eco1-source: $(ECO1_SOURCE)/patched

# SYNTHESIS OF THE PATCHED PARTITION
$(ECO1_PATH)/synth/inputs.sha: $(ECO1_SOURCE)/patched FORCE
	$(call stamp,$(ECO1_RTL) constraints/lpc_path.sdc $(SYNTH_SCRIPT) tools/tools.mk $(SLOW_LIBS),\
	    $(SYNTH_EFFORT) $(SYNTH_CLOCK_GATING))

$(ECO1_PATH)/synth/lpc_path.v: $(ECO1_PATH)/synth/inputs.sha
	rm -rf $(ECO1_PATH)/synth/stages $@
	SYNTH_TOP=lpc_path \
	SYNTH_DIR=$(ECO1_PATH)/synth \
	SYNTH_RTL="$(ECO1_RTL)" \
	SYNTH_BLACKBOX="" \
	SYNTH_SDC=constraints/lpc_path.sdc \
	SYNTH_LIBS="$(SLOW_LIBS)" \
	SYNTH_TECH_LEF=$(TECH_LEF) \
	SYNTH_CELL_LEF=$(CELL_LEF) \
	SYNTH_THREADS=$(THREADS) \
	SYNTH_EFFORT=$(SYNTH_EFFORT) \
	SYNTH_CLOCK_GATING=$(SYNTH_CLOCK_GATING) \
	$(SYNTH) > $(ECO1_PATH)/synth/synth.log 2>&1 || { tail -n 30 $(ECO1_PATH)/synth/synth.log; exit 1; }
	@cat $(ECO1_PATH)/synth/reports/summary.txt

.PHONY: synth-lpc_path_eco1
synth-lpc_path_eco1: $(ECO1_PATH)/synth/lpc_path.v

# ECO STAGE
# From the base's final database, in a work folder of its own under the
# partition's settings, then the flow's finish steps on its result.
eco1_base    = $(call eco_results,lpc_path)/6_final.odb
eco1_work    = $(ECO1_PATH)/eco
eco1_results = $(eco1_work)/results/$(PLATFORM)/lpc_path/$(lpc_path_VARIANT)
eco1_orfs    = $(call orfs,lpc_path) WORK_HOME=$(eco1_work)

$(eco1_work)/inputs.sha: layout-lpc_path FORCE
	$(call stamp,$(eco1_base) $(ECO1_LOGIC) flow/eco_spares.tcl flow/via_resistance.tcl \
	    constraints/lpc_path.sdc $(call level_flow_files,lpc_path) tools/tools.mk,)

$(eco1_results)/5_route.odb: $(eco1_work)/inputs.sha
	rm -rf $(foreach folder,results logs reports objects,$(eco1_work)/$(folder)/$(PLATFORM)/lpc_path/$(lpc_path_VARIANT))
	mkdir -p $(eco1_results)
	ECO_DB=$(eco1_base) ECO_LOGIC=$(CURDIR)/$(ECO1_LOGIC) \
	$(eco1_orfs) RUN_SCRIPT=$(CURDIR)/flow/eco_spares.tcl RUN_LOG_NAME_STEM=5_4_eco run

$(eco1_results)/6_final.gds: $(eco1_results)/5_route.odb
	$(eco1_orfs) -o $(eco1_results)/5_route.odb -o $(eco1_results)/5_route.sdc finish

.PHONY: eco1-lpc_path layout-lpc_path_eco1
eco1-lpc_path: $(eco1_results)/6_final.gds
	@cat $(eco1_work)/reports/$(PLATFORM)/lpc_path/$(lpc_path_VARIANT)/5_4_eco_changes.rpt

layout-lpc_path_eco1: eco1-lpc_path
	mkdir -p $(ECO1_PATH)/final
	$(call update,$(eco1_results)/6_final.def,$(ECO1_PATH)/final/lpc_path.def)
	$(call update_gds,$(eco1_results)/6_final.gds,$(ECO1_PATH)/final/lpc_path.gds)
	$(call update,$(eco1_results)/6_final.v,$(ECO1_PATH)/final/lpc_path.v)

# PARTITION VIEWS
# As the base's: sign-off's extraction, one session for each corner.
$(ECO1_PATH)/rc.sha: layout-lpc_path_eco1 FORCE
	$(call stamp,$(ECO1_PATH)/final/lpc_path.def signoff/lpc_path_eco1.toml signoff/common/lpc_path.toml \
	    signoff/lpc_path.limits.toml,)

build/signoff/lpc_path_eco1_rc/parasitics/slow_1p08V_125C.spef: $(ECO1_PATH)/rc.sha $(ECO1_PATH)/synth/lpc_path.v
	$(SIGNOFF) run signoff/lpc_path_eco1.toml --only parasitics --out build/signoff/lpc_path_eco1_rc -j $(THREADS)

$(eco1_results)/lpc_path_slow.lib: $(eco1_results)/6_final.gds \
    build/signoff/lpc_path_eco1_rc/parasitics/slow_1p08V_125C.spef constraints/lpc_path.sdc
	cp $(eco1_results)/6_final.odb $(eco1_results)/7_views.odb
	cp constraints/lpc_path.sdc $(eco1_results)/7_views.sdc
	for pair in $(VIEW_CORNERS); do \
	    cp build/signoff/lpc_path_eco1_rc/parasitics/$${pair#*:}.spef $(eco1_results)/7_views.spef && \
	    SDC_VIEWS=1 $(eco1_orfs) do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=$${pair%%:*} || exit 1; \
	done

$(eco1_results)/lpc_path_antenna.lef: $(eco1_results)/lpc_path_slow.lib
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $(eco1_results)/lpc_path.lef > $@

.PHONY: handoff-lpc_path_eco1
handoff-lpc_path_eco1: $(eco1_results)/lpc_path_slow.lib $(eco1_results)/lpc_path_antenna.lef
	$(call update,$(eco1_results)/lpc_path.lef,$(ECO1_PATH)/final/lpc_path.lef)
	for corner in slow typ fast; do \
	    $(call update,$(eco1_results)/lpc_path_$$corner.lib,$(ECO1_PATH)/final/lpc_path_$$corner.lib); \
	done
	for pair in $(VIEW_CORNERS); do \
	    $(call update,build/signoff/lpc_path_eco1_rc/parasitics/$${pair#*:}.spef,$(ECO1_PATH)/final/lpc_path_$${pair%%:*}.spef); \
	done
	$(call handoff_sdcs,$(ECO1_PATH)/final,lpc_path,$(SLOW_LIBS))

# TOP
# The base top's final layout in a work folder of its own, whose GDS is
# merged again with the changed partition's, and whose views take the
# changed partition's timing.
eco1_top_base    = $(call eco_results,lpc_top)
eco1_top_work    = $(ECO1_TOP)/eco
eco1_top_results = $(eco1_top_work)/results/$(PLATFORM)/lpc_top/$(lpc_top_VARIANT)
eco1_top_orfs    = $(call orfs,lpc_top) WORK_HOME=$(eco1_top_work) PARTITION_RESULTS=$(eco1_results)
ECO1_TOP_FILES  := 6_final.odb 6_final.def 6_final.v 6_final.sdc 6_final.spef

$(eco1_top_work)/inputs.sha: layout-lpc_top handoff-lpc_path_eco1 FORCE
	$(call stamp,$(ECO1_TOP_FILES:%=$(eco1_top_base)/%) $(eco1_results)/6_final.gds \
	    $(eco1_results)/lpc_path.lef $(call level_flow_files,lpc_top) tools/tools.mk,)

$(eco1_top_results)/6_final.gds: $(eco1_top_work)/inputs.sha
	rm -rf $(foreach folder,results logs reports objects,$(eco1_top_work)/$(folder)/$(PLATFORM)/lpc_top/$(lpc_top_VARIANT))
	mkdir -p $(eco1_top_results) $(eco1_top_work)/logs/$(PLATFORM)/lpc_top/$(lpc_top_VARIANT)
	cp $(ECO1_TOP_FILES:%=$(eco1_top_base)/%) $(eco1_top_results)/
	$(eco1_top_orfs) do-gds

.PHONY: layout-lpc_top_eco1
layout-lpc_top_eco1: $(eco1_top_results)/6_final.gds
	mkdir -p $(ECO1_TOP)/final
	$(call update,$(eco1_top_results)/6_final.def,$(ECO1_TOP)/final/lpc_top.def)
	$(call update_gds,$(eco1_top_results)/6_final.gds,$(ECO1_TOP)/final/lpc_top.gds)
	$(call update,$(eco1_top_results)/6_final.v,$(ECO1_TOP)/final/lpc_top.v)

$(ECO1_TOP)/rc.sha: layout-lpc_top_eco1 handoff-lpc_path_eco1 FORCE
	$(call stamp,$(ECO1_TOP)/final/lpc_top.def signoff/lpc_top_eco1.toml signoff/common/lpc_top.toml \
	    signoff/lpc_top.limits.toml $(ECO1_PATH)/final/lpc_path.lef,)

build/signoff/lpc_top_eco1_rc/parasitics/slow_1p08V_125C.spef: $(ECO1_TOP)/rc.sha
	$(SIGNOFF) run signoff/lpc_top_eco1.toml --only parasitics --out build/signoff/lpc_top_eco1_rc -j $(THREADS)

$(eco1_top_results)/lpc_top_slow.lib: $(eco1_top_results)/6_final.gds \
    build/signoff/lpc_top_eco1_rc/parasitics/slow_1p08V_125C.spef constraints/lpc_top.sdc
	cp $(eco1_top_results)/6_final.odb $(eco1_top_results)/7_views.odb
	cp constraints/lpc_top.sdc $(eco1_top_results)/7_views.sdc
	for pair in $(VIEW_CORNERS); do \
	    cp build/signoff/lpc_top_eco1_rc/parasitics/$${pair#*:}.spef $(eco1_top_results)/7_views.spef && \
	    SDC_VIEWS=1 $(eco1_top_orfs) do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=$${pair%%:*} || exit 1; \
	done

# BASE TOP FOR THE FROZEN CHECK
# Sign-off reads an older database schema than the router writes, and it
# refuses the base top's DEF as the start, since that file equals the ECO'd
# top's. The base top's final DEF is read into a database by the OpenROAD that
# sign-off runs.
FROZEN_EXE  ?= openroad
ECO1_FROZEN := $(ECO1_TOP)/frozen/lpc_top_base.odb
ECO1_FROZEN_LEFS = $(TECH_LEF) $(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) \
    build/lpc_path/final/lpc_path.lef

$(ECO1_TOP)/frozen.sha: handoff-lpc_top FORCE
	$(call stamp,build/lpc_top/final/lpc_top.def $(ECO1_FROZEN_LEFS) flow/frozen_start.tcl,$(FROZEN_EXE))

$(ECO1_FROZEN): $(ECO1_TOP)/frozen.sha
	mkdir -p $(@D)
	FROZEN_LEFS="$(ECO1_FROZEN_LEFS)" FROZEN_DEF=build/lpc_top/final/lpc_top.def FROZEN_DB=$@.new \
	    $(FROZEN_EXE) -exit -no_init flow/frozen_start.tcl > $(@D)/write.log 2>&1 || { tail -n 20 $(@D)/write.log; exit 1; }
	mv $@.new $@

.PHONY: handoff-lpc_top_eco1
handoff-lpc_top_eco1: $(eco1_top_results)/lpc_top_slow.lib $(ECO1_FROZEN)
	$(call update,$(eco1_top_results)/lpc_top.lef,$(ECO1_TOP)/final/lpc_top.lef)
	for corner in slow typ fast; do \
	    $(call update,$(eco1_top_results)/lpc_top_$$corner.lib,$(ECO1_TOP)/final/lpc_top_$$corner.lib); \
	done
	for pair in $(VIEW_CORNERS); do \
	    $(call update,build/signoff/lpc_top_eco1_rc/parasitics/$${pair#*:}.spef,$(ECO1_TOP)/final/lpc_top_$${pair%%:*}.spef); \
	done
	$(call handoff_sdcs,$(ECO1_TOP)/final,lpc_top,$(SLOW_LIBS) $(ECO1_PATH)/final/lpc_path_slow.lib)

# MASKS
# The masks that the change touched in the partition, and the top's own
# layout, which must be the base's on every layer.
.PHONY: check-masks-eco1
check-masks-eco1:
	mkdir -p build/checks/eco1
	python3 checks/mask_changes.py --start build/lpc_path/final/lpc_path.def \
	    --final $(ECO1_PATH)/final/lpc_path.def | tee build/checks/eco1/masks_lpc_path.txt
	python3 checks/mask_changes.py --start build/lpc_top/final/lpc_top.def \
	    --final $(ECO1_TOP)/final/lpc_top.def --unchanged > build/checks/eco1/masks_lpc_top.txt; \
	    status=$$?; cat build/checks/eco1/masks_lpc_top.txt; exit $$status

# OWN CHECKS ON THE CHANGED LAYOUT
# Masks, scan shift, four-state reset on the patched RTL, and at each grade
# SRAM pin slack, flat timing and port budgets, read from the ECO's results
# and its configurations' sign-off folders.
.PHONY: checks-eco1
checks-eco1: $(ECO1_SOURCE)/patched
	$(MAKE) -k check-masks-eco1 check-scan-lpc_path check-scan-lpc_top check-reset-x check-sram-lpc_path \
	    check-sram-lpc_top check-flat check-budgets check-antenna-lpc_top \
	    CHECK_DIR=build/checks/eco1 \
	    ANTENNA_TOP_GDS=$(ECO1_TOP)/final/lpc_top.gds \
	    ANTENNA_PARTITION_GDS=$(ECO1_PATH)/final/lpc_path.gds \
	    RTL="$(ECO1_RTL)" \
	    lpc_path_CHECK_RESULTS=$(eco1_results) \
	    lpc_top_CHECK_RESULTS=$(eco1_top_results) \
	    CONFIG_SUFFIX=_eco1

# PICTURE
# The rewired spares and the new wires, close up, drawn by a Python that
# has KLayout's module
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

.PHONY: picture-lpc_path_eco1
picture-lpc_path_eco1: layout-lpc_path_eco1
	$(PICTURE_PYTHON) flow/eco_picture.py --def $(ECO1_PATH)/final/lpc_path.def \
	    $(foreach lef,$(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef),--lef $(lef)) \
	    --nets 'eco1_*' u_regs.clip --png runs/lpc_path_eco1.png --pixels 700
