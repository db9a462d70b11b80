# Tool calls for each step

SYNTH_TOOL ?= gatesyn
ROUTER_TOOL ?= laypnr

# Synthesis
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout, one session a stage
RUN_STAGE = $(ROUTER_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Bound the tree's skew, which the tree builder would otherwise trade for timing. Stock
# OpenROAD lacks this option.
export CTS_ARGS ?= -max_skew 0.5

# Simulation, with the top, an include folder, sources and plusargs as arguments
SIM_TOOL ?= poppy
RUN_SIM = env SIM_TOOL=$(SIM_TOOL) THREADS=$(THREADS) SIM_OPTIONS= bash tools/simulate.sh

# Netlist simulation without specify paths
RUN_SIM_NETLIST = env SIM_TOOL=$(SIM_TOOL) THREADS=$(THREADS) SIM_OPTIONS=-nospecify bash tools/simulate.sh

# Synthesis summary line
SYNTH_SUMMARY = grep -h "FLOW-040"

# Equivalence check
RUN_EQUIV = bash tools/equiv.sh
