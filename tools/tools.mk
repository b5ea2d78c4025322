# Synthesis: gatesyn with the project's script; it takes OUT_DIR SDC RTL_FILES...
SYNTH_RUN = gatesyn tools/synth.tcl
SYNTH_VERSION := $(shell gatesyn --version 2>/dev/null)

# Place and route: laypnr, which reads OpenROAD's Tcl.
PNR_RUN = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION := $(shell laypnr --version 2>/dev/null)
PLACE_HOOK = tools/hooks/place.tcl

# Equivalence: eqcheck, prepared by the project's script; it takes WORK_DIR NETLIST STAGES_DIR RTL_FILES...
EQUIV_RUN = tools/eqcheck.sh
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)

# The equivalence step under the checker's own name
.PHONY: eqcheck
eqcheck: equivalence

# Simulation: Poppy runs the unit tests in four states.
SIM = poppy sim
TOOL_CHECK = tools/check_tools.sh

# Netlist and reset checks: each takes the bench's top module, then files and plusargs.
# Netlists run from X on the kit's cell models with their timing left out.
SIM_RTL_RUN = $(SIM) --timescale 1ns/1ps --threads $(SIM_THREADS) --top
SIM_NETLIST_RUN = $(SIM) -nospecify --timescale 1ns/1ps --threads $(SIM_THREADS) --top
