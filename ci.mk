# CONTINUOUS INTEGRATION
# The function checks of both levels and of ECO 1, the bench of both levels
# at the 161.28 MHz grade, the partition's flow through placement with its
# checks, an equivalence proof of that placement's netlist, early sign-off
# runs of both levels and the floorplan check.
CI_DIR        := build/ci
PATH_RESULTS  := build/lpc_path/flow/results/$(PLATFORM)/lpc_path/$(lpc_path_VARIANT)
CI_FUNCTION   ?= lock,design,bench,coverage,mutants

# The parts run side by side, CI_JOBS at a time on THREADS each: one after
# another, the mutant runs of both levels took most of CI's time. The top's
# mutants end last, so its function run gets twice the threads.
CI_JOBS       ?= 3
CI_TOP_THREADS ?= $(shell echo $$(( 2 * $(THREADS) )))

.PHONY: ci ci-parts ci-function-lpc_path ci-function-lpc_top ci-function-eco1 ci-flow ci-early ci-floorplan
.PHONY: ci-bench-lpc_path_161 ci-bench-lpc_top_161
ci:
	$(MAKE) -j $(CI_JOBS) ci-parts
	@echo "CI: all checks passed"

ci-parts: ci-function-lpc_path ci-function-lpc_top ci-function-eco1 ci-bench-lpc_path_161 ci-bench-lpc_top_161 \
    ci-flow ci-early ci-floorplan

ci-function-lpc_path:
	$(SIGNOFF) run signoff/lpc_path.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function-lpc_path -j $(THREADS)

ci-function-lpc_top:
	$(SIGNOFF) run signoff/lpc_top.toml --only $(CI_FUNCTION) --out $(CI_DIR)/function-lpc_top -j $(CI_TOP_THREADS)

# The bench at the faster grade's period, with the lock compared. Coverage
# and mutants repeat the same runs, so they stay at the released grade.
ci-bench-lpc_path_161 ci-bench-lpc_top_161: ci-bench-%:
	$(SIGNOFF) run signoff/$*.toml --only lock,design,bench --out $(CI_DIR)/bench-$* -j $(THREADS)

# ECO 1's patched RTL and bench, with the lock compared
ci-function-eco1: eco1-source
	$(SIGNOFF) run signoff/lpc_path_eco1.toml --only lock,design,bench --out $(CI_DIR)/function-lpc_path_eco1 -j $(THREADS)

# Through detailed placement: the supply check needs cells on rows. The
# flow's own make file loses its stage order under -j, so it runs serially
# beside the other parts.
ci-flow: synth
	$(MAKE) -j 1 place-lpc_path
	$(MAKE) -j 1 check-constraints-lpc_path
	CHECK_DB=$(PATH_RESULTS)/3_place.odb $(PNR) flow/checks/placed.tcl
	mkdir -p $(CI_DIR)
	CHECK_DB=$(PATH_RESULTS)/3_place.odb CHECK_NETLIST=$(CI_DIR)/lpc_path_placed.v $(PNR) flow/checks/write_netlist.tcl
	$(MAKE) -j 1 equiv-lpc_path lpc_path_NETLIST=$(CI_DIR)/lpc_path_placed.v

ci-early: ci-flow
	$(SIGNOFF) run signoff/lpc_path.toml --early $(PATH_RESULTS)/3_place.def --out $(CI_DIR)/early-lpc_path -j $(THREADS)
	$(SIGNOFF) run signoff/lpc_top.toml --early build/lpc_top/synth/lpc_top.v --out $(CI_DIR)/early-lpc_top -j $(THREADS)

ci-floorplan: ci-flow
	mkdir -p $(CI_DIR)
	CHECK_DB=$(PATH_RESULTS)/2_floorplan.odb $(PNR) flow/checks/start_area.tcl > $(CI_DIR)/start_area.txt
	python3 flow/checks/floorplan_check.py lpc_path --def $(PATH_RESULTS)/3_place.def \
	    --netlist build/lpc_path/synth/lpc_path.v --config flow/lpc_path/config.mk \
	    --start-area $(CI_DIR)/start_area.txt --pending signoff/pending
