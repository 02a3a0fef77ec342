# SYNTHESIS
SYNTH_EXE          ?= gatesyn
SYNTH_SCRIPT       := tools/synth.tcl
SYNTH_EFFORT       ?= medium
SYNTH_CLOCK_GATING ?= 1
SYNTH              = $(SYNTH_EXE) $(SYNTH_SCRIPT)

# PLACE AND ROUTE
# The flow's make files run this in place of openroad.
PNR_EXE ?= /usr/local/bin/laypnr
PNR     = $(PNR_EXE) -exit -no_init

# A level's settings of the router's own, in a Tcl file that the flow's
# repair steps source before they repair (PNR_SETTINGS_TCL); none where
# empty. The top's repairs price cell area low: its core is half empty, and
# at the default price the repair after routing stopped 0.09 ns short of the
# 161.28 MHz clock on the mixer's products ("further steps gained less than
# they cost").
lpc_path_PNR_SETTINGS :=
lpc_top_PNR_SETTINGS  := tools/pnr_top.tcl

# SIMULATION
SIM_EXE ?= poppy
SIM     = $(SIM_EXE) sim
VERILATE = $(SIM_EXE) verilate

# One run of a file list and its top module, for the project's own checks.
# A netlist runs with the cells' timing paths off.
SIM_THREADS ?= 3
sim_run      = $(SIM) --threads $(SIM_THREADS) -f $(1) --top $(2) --seed 1
sim_gate_run = $(SIM) -nospecify --threads $(SIM_THREADS) -f $(1) --top $(2) --seed 1

# EQUIVALENCE
EQUIV_EXE    ?= eqcheck
EQUIV_SCRIPT := tools/eqcheck/run.sh
EQUIV_WALL   ?= 3600
EQUIV        = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) sh $(EQUIV_SCRIPT)

# EQUIVALENCE WITH A RELEASE
# A sequential proof of a unit against the same unit of a released RTL.
RELEASE_EQUIV_SCRIPT  := tools/eqcheck/release_equiv.sh
RELEASE_EQUIV_THREADS ?= 4
RELEASE_EQUIV_WALL    ?= 1200
# Ticks of reset, whether a library clock gate may stand for an enable, and
# what an x of the released RTL may be (release_equiv.sh tells of each).
RELEASE_EQUIV_RESET_CYCLES ?= 2
RELEASE_EQUIV_CLOCK_GATES  ?= as_enables
RELEASE_EQUIV_GOLDEN_X     ?= free
RELEASE_EQUIV         = EQUIV_EXE=$(EQUIV_EXE) SYNTH_EXE=$(SYNTH_EXE) \
    REQ_THREADS=$(RELEASE_EQUIV_THREADS) REQ_WALL=$(RELEASE_EQUIV_WALL) \
    REQ_RESET_CYCLES=$(RELEASE_EQUIV_RESET_CYCLES) REQ_CLOCK_GATES=$(RELEASE_EQUIV_CLOCK_GATES) \
    REQ_GOLDEN_X=$(RELEASE_EQUIV_GOLDEN_X) sh $(RELEASE_EQUIV_SCRIPT)

# POWER ESTIMATE
# A gate-level binary of a file list and its top module in a work folder
# ($(1) files, $(2) top, $(3) folder), whose $dumpfile writes SAIF of every
# net, those with a leading underscore too; and its run with plusargs
# ($(1) folder, $(2) plusargs). The layout session that estimates power.
SIM_SAIF_OPTIONS := --binary --timing --trace-saif --trace-underscore --timescale 1ns/1ps \
    -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD
sim_saif_build = $(VERILATE) $(SIM_SAIF_OPTIONS) --Mdir $(3) -j $(SIM_THREADS) -f $(1) --top-module $(2) -o bench
sim_saif_run   = $(1)/bench +verilator+seed+1 $(2)
PNR_ESTIMATE   = $(PNR) -threads $(THREADS)
