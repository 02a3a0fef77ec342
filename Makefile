include tools/tools.mk

# PLATFORM
FLOW_HOME    ?= /opt/orfs/flow
PDK_ROOT     ?= /opt/pdk
PLATFORM     := ihp-sg13g2
PLATFORM_DIR := $(FLOW_HOME)/platforms/$(PLATFORM)
SRAM_DIR     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS        := RM_IHPSG13_1P_64x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

# Standard cells first, macros last
SLOW_LIBS := $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $(foreach sram,$(SRAMS),$(SRAM_DIR)/lib/$(sram)_slow_1p08V_125C.lib)
TECH_LEF  := $(PLATFORM_DIR)/lef/sg13g2_tech.lef
CELL_LEF  := $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef

SIGNOFF      ?= signoff
LEVELS       := lpc_path lpc_top
NETLISTS     := $(foreach level,$(LEVELS),build/$(level)/synth/$(level).v)
THREADS      ?= 4
# Each level's results stand under a variant of its own, so that an
# experiment on the top leaves the partition's layout alone.
lpc_path_VARIANT ?= base
lpc_top_VARIANT  ?= base

# OUTLINE
# released: release 1.0's partition core, which the 1.x abstracts fix.
# derived: the outline that the floorplan step's search derives from both
# netlists (release 2.0's), for which the partition's floorplan reads the
# top's netlist. Build each in a tree of its own: both write the same
# folders.
FLOORPLAN_OUTLINE ?= released
outline_inputs = $(if $(and $(filter lpc_path,$(1)),$(filter derived,$(FLOORPLAN_OUTLINE))),build/lpc_top/synth/lpc_top.v)

# CLOCK GRADES
# One layout serves both grades and is built at the faster one's clk period,
# the constraints' default. Sign-off, the own checks and the hand-off give
# each grade's period to the constraints in CLK_PERIOD. A grade's sign-off
# configurations carry its name (lpc_path_161), except the released grade's.
GRADE_PERIODS := 138:7.2338 161:6.2004
GRADES        := $(foreach pair,$(GRADE_PERIODS),$(firstword $(subst :, ,$(pair))))
grade_period   = $(lastword $(subst :, ,$(filter $(1):%,$(GRADE_PERIODS))))
grade_config   = $(1)$(if $(filter-out 138,$(2)),_$(2))

# SOURCES
RTL_ALL := $(sort $(wildcard rtl/*.sv rtl/*/*.sv))
RTL     := $(filter %_pkg.sv,$(RTL_ALL)) $(filter-out %_pkg.sv,$(RTL_ALL))

# The top is built around the hardened partition.
lpc_path_BLACKBOX :=
lpc_top_BLACKBOX  := lpc_path
lpc_path_CLOCKS   := clk ring_clk
lpc_top_CLOCKS    := clk ring_clk

# The partition's results, with the views that the top's flow reads
PARTITION_RESULTS := build/lpc_path/eco/results/$(PLATFORM)/lpc_path/$(lpc_path_VARIANT)
VIEW_SOURCE       ?= 6_final

.PHONY: all synth equiv place route final signoff clean FORCE
all: synth

synth: $(LEVELS:%=synth-%)
equiv: $(LEVELS:%=equiv-%)
place: $(LEVELS:%=place-%)
route: $(LEVELS:%=route-%)
final: $(LEVELS:%=final-%)

# CONTENT STAMPS
# A stamp holds the checksums of a stage's inputs and settings, and is
# rewritten only when they change. A stage that depends on it is redone when
# the content of its inputs changes, not when their dates do.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1) && echo "$(strip $(2))"; } > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "$@: inputs changed"; fi
endef

# COPIES
# A copy is rewritten only when its content changes, so that a sign-off run
# that reads it is never left with a file half written.
define update
cmp -s $(1) $(2) || { cp $(1) $(2).new && mv $(2).new $(2) && echo "$(2): updated"; }
endef

# A GDS copy carries no dates, so that a rebuild is identical byte for byte.
define update_gds
python3 flow/gds_times.py $(1) $(2).new && \
    { cmp -s $(2).new $(2) && rm -f $(2).new || { mv $(2).new $(2) && echo "$(2): updated"; }; }
endef

# ORFS
# The flow starts from the synthesized netlist, copied to the place of the
# flow's own synthesis result. The -o options keep the flow from running
# its synthesis again, and the stamp above clears its results when the
# netlist, the constraints or the flow's settings change.
define orfs
$(MAKE) -f $(FLOW_HOME)/Makefile \
    DESIGN_CONFIG=$(CURDIR)/flow/$(1)/config.mk \
    WORK_HOME=build/$(1)/flow \
    FLOW_VARIANT=$($(1)_VARIANT) \
    OPENROAD_EXE=$(PNR_EXE) \
    NUM_CORES=$(THREADS) \
    SYNTH_NETLIST_FILES=build/$(1)/synth/$(1).v \
    PARTITION_RESULTS=$(PARTITION_RESULTS) \
    FLOORPLAN_OUTLINE=$(FLOORPLAN_OUTLINE) \
    PNR_SETTINGS_TCL=$(if $($(1)_PNR_SETTINGS),$(CURDIR)/$($(1)_PNR_SETTINGS)) \
    -o build/$(1)/flow/results/$(PLATFORM)/$(1)/$($(1)_VARIANT)/1_2_yosys.v \
    -o build/$(1)/flow/results/$(PLATFORM)/$(1)/$($(1)_VARIANT)/1_2_yosys.sdc
endef

# A level's layout depends on its settings, on the scripts that they name
# and on its settings of the router's own (tools/tools.mk), so a script that
# only the other level reads leaves it alone.
level_flow_files = flow/$(1)/config.mk $(wildcard flow/$(1)/variants/$($(1)_VARIANT).mk) $($(1)_PNR_SETTINGS) \
    $(filter-out %/,$(sort $(shell sed -n 's|.*$$(FLOW_DIR)/\([A-Za-z0-9_./]*\).*|flow/\1|p' \
        flow/$(1)/config.mk $(wildcard flow/$(1)/variants/$($(1)_VARIANT).mk))))

define level_rules
# SYNTHESIS OF $(1)
build/$(1)/synth/inputs.sha: FORCE
	$$(call stamp,$$(RTL) constraints/$(1).sdc $$(SYNTH_SCRIPT) tools/tools.mk $$(SLOW_LIBS),\
	    $$(RTL) $$($(1)_BLACKBOX) $$(SYNTH_EFFORT) $$(SYNTH_CLOCK_GATING))

build/$(1)/synth/$(1).v: build/$(1)/synth/inputs.sha
	$$(if $$(RTL),,$$(error no RTL in rtl/))
	rm -rf build/$(1)/synth/stages $$@
	SYNTH_TOP=$(1) \
	SYNTH_DIR=build/$(1)/synth \
	SYNTH_RTL="$$(RTL)" \
	SYNTH_BLACKBOX="$$($(1)_BLACKBOX)" \
	SYNTH_SDC=constraints/$(1).sdc \
	SYNTH_LIBS="$$(SLOW_LIBS)" \
	SYNTH_TECH_LEF=$$(TECH_LEF) \
	SYNTH_CELL_LEF=$$(CELL_LEF) \
	SYNTH_THREADS=$$(THREADS) \
	SYNTH_EFFORT=$$(SYNTH_EFFORT) \
	SYNTH_CLOCK_GATING=$$(SYNTH_CLOCK_GATING) \
	$$(SYNTH) > build/$(1)/synth/synth.log 2>&1 || { tail -n 30 build/$(1)/synth/synth.log; exit 1; }
	@cat build/$(1)/synth/reports/summary.txt

.PHONY: synth-$(1)
synth-$(1): build/$(1)/synth/$(1).v

# EQUIVALENCE OF $(1)
$(1)_NETLIST ?= build/$(1)/synth/$(1).v

.PHONY: equiv-$(1)
equiv-$(1): build/$(1)/synth/$(1).v
	EQUIV_TOP=$(1) \
	EQUIV_NETLIST=$$($(1)_NETLIST) \
	EQUIV_STAGES=build/$(1)/synth/stages \
	EQUIV_RTL="$$(RTL)" \
	EQUIV_BLACKBOX="$$($(1)_BLACKBOX)" \
	EQUIV_LIBS="$$(SLOW_LIBS)" \
	EQUIV_DIR=build/$(1)/equiv \
	EQUIV_REMOVE_PORTS=scan_out \
	EQUIV_CLOCKS="$$($(1)_CLOCKS)" \
	EQUIV_CONSTANTS="scan_en=0" \
	EQUIV_THREADS=$$(THREADS) \
	EQUIV_WALL=$$(EQUIV_WALL) \
	$$(EQUIV)

# LAYOUT OF $(1)
build/$(1)/flow/$$($(1)_VARIANT).sha: build/$(1)/synth/$(1).v $$(call outline_inputs,$(1)) $(if $(filter lpc_top,$(1)),views-lpc_path) FORCE
	$$(call stamp,build/$(1)/synth/$(1).v $$(call outline_inputs,$(1)) constraints/$(1).sdc tools/tools.mk \
	    $$(call level_flow_files,$(1)) \
	    $(if $(filter lpc_top,$(1)),$$(wildcard $$(PARTITION_RESULTS)/lpc_path.lef $$(PARTITION_RESULTS)/lpc_path_antenna.lef \
	        $$(PARTITION_RESULTS)/lpc_path_*.lib)),\
	    $$($(1)_VARIANT) $$(filter-out released,$$(FLOORPLAN_OUTLINE)))

build/$(1)/flow/$$($(1)_VARIANT).started: build/$(1)/flow/$$($(1)_VARIANT).sha
	rm -rf $$(foreach folder,results logs reports objects,build/$(1)/flow/$$(folder)/$$(PLATFORM)/$(1)/$$($(1)_VARIANT))
	mkdir -p build/$(1)/flow/results/$$(PLATFORM)/$(1)/$$($(1)_VARIANT)
	cp build/$(1)/synth/$(1).v build/$(1)/flow/results/$$(PLATFORM)/$(1)/$$($(1)_VARIANT)/1_2_yosys.v
	cp constraints/$(1).sdc build/$(1)/flow/results/$$(PLATFORM)/$(1)/$$($(1)_VARIANT)/1_2_yosys.sdc
	touch $$@

orfs-$(1)-%: build/$(1)/flow/$$($(1)_VARIANT).started
	$$(call orfs,$(1)) $$*

.PHONY: floorplan-$(1) place-gp-$(1) place-$(1) cts-$(1) route-$(1) final-$(1)
floorplan-$(1): orfs-$(1)-floorplan
place-gp-$(1): build/$(1)/flow/$$($(1)_VARIANT).started
	$$(call orfs,$(1)) build/$(1)/flow/results/$$(PLATFORM)/$(1)/$$($(1)_VARIANT)/3_3_place_gp.odb
place-$(1): orfs-$(1)-place
cts-$(1): orfs-$(1)-cts
route-$(1): orfs-$(1)-route
final-$(1): orfs-$(1)-finish

# CONSTRAINT CHECK OF $(1) AFTER GLOBAL PLACEMENT
# The flow mode only: sign-off's own constraint checks judge func, shift and
# mbist on the final layout.
.PHONY: check-constraints-$(1)
check-constraints-$(1): place-gp-$(1)
	for mode in flow; do \
	    CHECK_MODE=$$$$mode \
	    CHECK_DB=build/$(1)/flow/results/$$(PLATFORM)/$(1)/$$($(1)_VARIANT)/3_3_place_gp.odb \
	    CHECK_SDC=constraints/$(1).sdc \
	    CHECK_LIBS="$$(SLOW_LIBS) $(if $(filter lpc_top,$(1)),$$(PARTITION_RESULTS)/lpc_path_slow.lib)" \
	    PLATFORM_DIR=$$(PLATFORM_DIR) \
	    $$(PNR) flow/checks/constraints.tcl || exit 1; \
	done

# ROUTED LAYOUT OF $(1)
# The flow's final layout, before the ECO stage, with sign-off's extraction
# of it, which the ECO stage times.
.PHONY: routed-$(1)
routed-$(1): final-$(1)
	mkdir -p build/$(1)/routed
	$$(call update,build/$(1)/flow/results/$$(PLATFORM)/$(1)/$$($(1)_VARIANT)/6_final.def,build/$(1)/routed/$(1).def)
	$$(call update,build/$(1)/flow/results/$$(PLATFORM)/$(1)/$$($(1)_VARIANT)/6_final.gds,build/$(1)/routed/$(1).gds)

build/$(1)/routed_rc.sha: routed-$(1) FORCE
	$$(call stamp,build/$(1)/routed/$(1).def signoff/$(1).toml signoff/$(1).limits.toml,)

build/signoff/$(1)_routed_rc/parasitics/slow_1p08V_125C.spef: build/$(1)/routed_rc.sha
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics -D final=build/$(1)/routed \
	    --out build/signoff/$(1)_routed_rc -j $$(THREADS)

# FINAL LAYOUT OF $(1)
# The ECO stage's result at fixed paths, for sign-off and the next level
.PHONY: layout-$(1)
layout-$(1): eco-$(1)
	mkdir -p build/$(1)/final
	$$(call update,$$(call eco_results,$(1))/6_final.def,build/$(1)/final/$(1).def)
	$$(call update_gds,$$(call eco_results,$(1))/6_final.gds,build/$(1)/final/$(1).gds)
	$$(call update,$$(call eco_results,$(1))/6_final.v,build/$(1)/final/$(1).v)

# SIGN-OFF EXTRACTION OF $(1)
# Sign-off's own extraction, one SPEF for each corner, read by the timing
# views and the hand-off. It is redone when the final layout changes.
build/$(1)/rc.sha: layout-$(1) FORCE
	$$(call stamp,build/$(1)/final/$(1).def signoff/$(1).toml signoff/$(1).limits.toml,)

build/signoff/$(1)_rc/parasitics/slow_1p08V_125C.spef: build/$(1)/rc.sha
	$$(SIGNOFF) run signoff/$(1).toml --only parasitics --out build/signoff/$(1)_rc -j $$(THREADS)

.PHONY: rc-$(1)
rc-$(1): build/signoff/$(1)_rc/parasitics/slow_1p08V_125C.spef

# PICTURE OF $(1)
.PHONY: picture-$(1)
picture-$(1): handoff-$(1)
	PICTURE_LEFS="$$(TECH_LEF) $$(CELL_LEF) $$(foreach sram,$$(SRAMS),$$(SRAM_DIR)/lef/$$(sram).lef) \
	    $(if $(filter lpc_top,$(1)),build/lpc_path/final/lpc_path.lef)" \
	PICTURE_DEF=build/$(1)/final/$(1).def \
	PICTURE_PNG=runs/$(1).png \
	PICTURE_RESOLUTION=$$($(1)_PICTURE_RESOLUTION) \
	QT_QPA_PLATFORM=offscreen \
	$$(PICTURE_EXE) -exit flow/picture.tcl

.PHONY: clean-$(1)
clean-$(1):
	rm -rf build/$(1)
endef

# Microns a pixel, for pictures of some hundred kilobytes
lpc_path_PICTURE_RESOLUTION := 1.5
lpc_top_PICTURE_RESOLUTION  := 3.0
PICTURE_EXE ?= openroad
# has KLayout's module
PICTURE_PYTHON ?= $(or $(PYTHON_EXE),python3)

# PICTURE OF THE TOP'S CLOCK TREE
# Every net of the top's DEF that is marked as a clock, the tree's buffers
# and gates, and the buffers that the balance after routing added, in red
.PHONY: picture-lpc_top-clock
picture-lpc_top-clock: layout-lpc_top
	$(PICTURE_PYTHON) flow/clock_picture.py --def build/lpc_top/final/lpc_top.def \
	    $(foreach lef,$(CELL_LEF) $(foreach sram,$(SRAMS),$(SRAM_DIR)/lef/$(sram).lef) build/lpc_path/final/lpc_path.lef,--lef $(lef)) \
	    --png runs/lpc_top_clock.png --pixels 1600

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

include flow/eco.mk
include flow/estimate.mk

# ECOS
# Each change in eco/ brings its own make file, which adds its sign-off
# configurations, hand-off targets and own checks to these lists.
ECO_CONFIGS :=
ECO_HANDOFF :=
ECO_CHECKS  :=
include $(sort $(wildcard eco/*.mk))

# TIMING VIEWS
# Each level's views are written from its final database and sign-off's
# extraction at the view's corner, with the level's own constraints and no
# port drivers (SDC_VIEWS), since a view would count the clock port's driver
# into every arc. One session for each corner, since with several corners
# loaded the fast view takes the slow corner's clock-to-output.
VIEW_CORNERS := fast:fast_1p32V_m40C typ:typ_1p20V_25C slow:slow_1p08V_125C

define view_rules
.PHONY: views-$(1)
views-$(1): $$(call eco_results,$(1))/$(1)_slow.lib $$(call eco_results,$(1))/$(1)_antenna.lef

$$(call eco_results,$(1))/$(1)_slow.lib: $$(call eco_results,$(1))/6_final.gds \
    build/signoff/$(1)_rc/parasitics/slow_1p08V_125C.spef constraints/$(1).sdc
	results=$$(call eco_results,$(1)); \
	cp $$$$results/6_final.odb $$$$results/7_views.odb && \
	cp constraints/$(1).sdc $$$$results/7_views.sdc && \
	for pair in $$(VIEW_CORNERS); do \
	    cp build/signoff/$(1)_rc/parasitics/$$$${pair#*:}.spef $$$$results/7_views.spef && \
	    SDC_VIEWS=1 $$(call eco_orfs,$(1)) do-generate_abstract ABSTRACT_SOURCE=7_views CORNERS=$$$${pair%%:*} || exit 1; \
	done

# The abstract gives each input's gate area on the layer where the inside
# wiring reaches the gate, and the level above then counts the gate only
# from that layer up. Sign-off's antenna check counts it on every layer, so
# the level above routes and repairs against a copy that does the same.
$$(call eco_results,$(1))/$(1)_antenna.lef: $$(call eco_results,$(1))/$(1)_slow.lib
	sed -E 's/^( *ANTENNAGATEAREA [0-9.]+) LAYER [A-Za-z0-9]+ ;/\1 ;/' $$(call eco_results,$(1))/$(1).lef > $$@
endef
$(foreach level,$(LEVELS),$(eval $(call view_rules,$(level))))

# HAND-OFF
# Each level's hand-off folder holds the views that sign-off reads and the
# ones that chip integration needs: GDS, DEF, LEF, Liberty and SPEF for each
# corner, the final netlist, and the constraints of each mode at each grade
# written out flat.
HANDOFF_MODES := func shift mbist

# FOLDER/LEVEL_GRADE_MODE.sdc from the level's final netlist and slow
# extraction in FOLDER, with the libraries given
define handoff_sdcs
for pair in $(GRADE_PERIODS); do \
    for mode in $(HANDOFF_MODES); do \
        CLK_PERIOD=$${pair#*:} \
        SIGNOFF_MODE=$$mode \
        HANDOFF_NETLIST=$(1)/$(2).v \
        HANDOFF_TOP=$(2) \
        HANDOFF_LIBS="$(3)" \
        HANDOFF_SDC=constraints/$(2).sdc \
        HANDOFF_SPEF=$(1)/$(2)_slow.spef \
        HANDOFF_OUT=$(1)/$(2)_$${pair%%:*}_$$mode.sdc \
        $(PNR) flow/write_sdc.tcl || exit 1; \
    done; \
done
endef

.PHONY: handoff $(LEVELS:%=handoff-%)
handoff: handoff-lpc_path handoff-lpc_top $(ECO_HANDOFF)

$(LEVELS:%=handoff-%): handoff-%: views-% rc-%
	$(call update,$(call eco_results,$*)/$*.lef,build/$*/final/$*.lef)
	$(call update,$(call eco_results,$*)/$*_slow.lib,build/$*/final/$*_slow.lib)
	$(call update,$(call eco_results,$*)/$*_typ.lib,build/$*/final/$*_typ.lib)
	$(call update,$(call eco_results,$*)/$*_fast.lib,build/$*/final/$*_fast.lib)
	$(call update,build/signoff/$*_rc/parasitics/slow_1p08V_125C.spef,build/$*/final/$*_slow.spef)
	$(call update,build/signoff/$*_rc/parasitics/typ_1p20V_25C.spef,build/$*/final/$*_typ.spef)
	$(call update,build/signoff/$*_rc/parasitics/fast_1p32V_m40C.spef,build/$*/final/$*_fast.spef)
	$(call handoff_sdcs,build/$*/final,$*,$(SLOW_LIBS) $(if $(filter lpc_top,$*),build/lpc_path/final/lpc_path_slow.lib))

# The top is placed on the partition's final views, and sign-off reads
# them from its hand-off folder.
handoff-lpc_top: handoff-lpc_path
build/lpc_top/routed_rc.sha build/lpc_top/rc.sha: handoff-lpc_path

# SIGN-OFF
# Every level at every grade, every ECO and every own check runs, and the
# target fails at the end if any of them failed. The runs go side by side,
# SIGNOFF_JOBS at a time on SIGNOFF_THREADS each, and a top's run waits for
# the partition run that its configuration names.
SIGNOFF_CONFIGS := $(foreach level,$(LEVELS),$(foreach grade,$(GRADES),signoff/$(call grade_config,$(level),$(grade)).toml))
SIGNOFF_JOBS    ?= 4
SIGNOFF_THREADS ?= 4
signoff_configs  = $(patsubst signoff/%.toml,%,$(SIGNOFF_CONFIGS) $(ECO_CONFIGS))
signoff_names    = $(filter lpc_path%,$(signoff_configs)) $(filter-out lpc_path%,$(signoff_configs))
partition_run    = $(shell sed -n 's/^partition_run *= *"\(.*\)"/\1/p' signoff/$(1).toml)

.PHONY: signoff signoff-runs $(signoff_names:%=signoff-run-%)
signoff: handoff
	status=0; \
	rm -f build/signoff/*.failed; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) signoff-runs || status=1; \
	for failed in build/signoff/*.failed; do [ -e $$failed ] && { cat $$failed; status=1; }; done; \
	$(MAKE) -k -j $(SIGNOFF_JOBS) checks $(ECO_CHECKS) || status=1; \
	exit $$status

signoff-runs: $(signoff_names:%=signoff-run-%)

# A run that fails leaves its last line in NAME.failed, so that the other
# runs go on and the target still fails. OPEN passes here, as its items are
# in signoff/pending.
$(signoff_names:%=signoff-run-%): signoff-run-%:
	mkdir -p build/signoff
	$(SIGNOFF) run signoff/$*.toml -j $(SIGNOFF_THREADS) > build/signoff/$*.log 2>&1; \
	    status=$$?; tail -n 1 build/signoff/$*.log; \
	    [ $$status -eq 0 ] || tail -n 1 build/signoff/$*.log > build/signoff/$*.failed

$(foreach name,$(signoff_names),$(if $(call partition_run,$(name)),$(eval signoff-run-$(name): signoff-run-$(call partition_run,$(name)))))

clean: $(LEVELS:%=clean-%)

FORCE:

include checks/checks.mk
include checks/release_equiv.mk
include checks/antenna.mk
include checks/delay_cells.mk
include ci.mk
