# Commands of the installed tools, used by flow/flow.mk and the bench rules

THREADS ?= 8

# Synthesis
# SLVT cells count 40% larger than their RVT twins, which held the slice's first netlist to 10%
# SLVT (36% at the default 4%) while its estimate still met geo_clk.
SYNTH_RUN = gatesyn tools/synth.tcl -threads $(THREADS) -figures "leak_price 0.4"
# An SDC line that synthesis cannot apply, unmatched names included, is only a warning there.
SYNTH_LOG_FAULTS = -pattern {\[SDC-\d+\]} -pattern {^ERROR}

# Place and route
PNR_RUN = laypnr -threads $(THREADS) -no_splash -exit
# Settings of the router's own, which the flow's steps call through named procedures
PNR_HOOKS = tools/pnr_hooks.tcl
export PNR_HOOKS
PNR_LOG_FAULTS = -pattern {^ERROR}

# Simulation and equivalence
SIM_RUN = poppy sim
EQUIV_RUN = eqcheck --config

include tools/sim.mk
include tools/equiv.mk

# Scan shift and four-state checks: $(call sim_check,BENCH,DEFINES) FILES PLUSARGS
sim_check = poppy sim --top $(1) --threads $(THREADS) --timescale 1ns/1ps --seed 1 $(addprefix +define+,$(2))
# Netlists run on the kit's cell models as zero-delay logic
SIM_GATE_LEVEL = -nospecify
# Lines of the simulator's log that mark a failed run
SIM_LOG_FAULTS = ^(ERROR|FATAL)|: error:
