# ECO
# A round starts from 6_final.odb, the layout that sign-off judged and
# extracted. Sign-off's SPEFs of it, one for each corner, can be given as
# ECO_SPEF_DIR; by default they come from build/signoff/LEVEL_routed_rc.
ECO_SOURCE   ?= 6_final
ECO_BUILD    ?= build
eco_spef_dir = $(or $(ECO_SPEF_DIR),build/signoff/$(1)_routed_rc/parasitics)

# Repaired paths lost up to 0.09 ns of setup slack once their nets were
# routed and extracted, so setup repair aims 0.1 ns past zero. Hold repair
# keeps the flow's HOLD_SLACK_MARGIN.
ECO_SETUP_MARGIN ?= 0.1

# The result stands as the route stage of a work folder of its own
# (build/LEVEL/eco) under the variant's name, so that the variant's own
# settings also hold for the flow's finish and GDS steps, which run on it.
eco_source  = $(ECO_BUILD)/$(1)/flow/results/$(PLATFORM)/$(1)/$($(1)_VARIANT)/$(ECO_SOURCE).odb
eco_work    = $(ECO_BUILD)/$(1)/eco
eco_results = $(call eco_work,$(1))/results/$(PLATFORM)/$(1)/$($(1)_VARIANT)
eco_reports = $(call eco_work,$(1))/reports/$(PLATFORM)/$(1)/$($(1)_VARIANT)
eco_sdc     = $(or $(LEVEL_SDC),constraints/$(1).sdc)

# The work folder given after the flow's own settings takes precedence.
eco_orfs = $(call orfs,$(1)) WORK_HOME=$(call eco_work,$(1))

define eco_rules
$$(call eco_work,$(1))/$$($(1)_VARIANT).sha: $$(if $$(ECO_SPEF_DIR),,$$(call eco_spef_dir,$(1))/slow_1p08V_125C.spef) FORCE
	@test -f $$(call eco_source,$(1)) || { echo "eco-$(1): no routed layout $$(call eco_source,$(1))"; exit 1; }
	$$(call stamp,$$(sort $$(call eco_source,$(1)) $$(call eco_sdc,$(1)) flow/eco.tcl flow/via_resistance.tcl \
	    $$(call level_flow_files,$(1)) tools/tools.mk $$(wildcard $$(call eco_spef_dir,$(1))/*.spef)),\
	    $$(ECO_SOURCE) $$(call eco_spef_dir,$(1)) $$(ECO_SETUP_MARGIN))

# The round's log is logs/.../5_4_eco.log. The change log, the list of
# changed cells and the router's report are reports/.../5_4_eco_*.rpt.
$$(call eco_results,$(1))/5_route.odb: $$(call eco_work,$(1))/$$($(1)_VARIANT).sha
	rm -rf $$(foreach folder,results logs reports objects,$$(call eco_work,$(1))/$$(folder)/$$(PLATFORM)/$(1)/$$($(1)_VARIANT))
	mkdir -p $$(call eco_results,$(1))
	ECO_DB=$$(call eco_source,$(1)) ECO_SPEF_DIR=$$(call eco_spef_dir,$(1)) ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) \
	$$(call eco_orfs,$(1)) RUN_SCRIPT=$$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco run

# The flow would rebuild the route stage from its earlier stages, so make
# is told to take it as it stands.
$$(call eco_results,$(1))/6_final.gds: $$(call eco_results,$(1))/5_route.odb
	$$(call eco_orfs,$(1)) \
	    -o $$(call eco_results,$(1))/5_route.odb -o $$(call eco_results,$(1))/5_route.sdc finish

.PHONY: eco-$(1)
eco-$(1): $$(call eco_results,$(1))/6_final.gds
	@cat $$(call eco_reports,$(1))/5_4_eco_changes.rpt
endef

$(foreach level,$(LEVELS),$(eval $(call eco_rules,$(level))))
