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
