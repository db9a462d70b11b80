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

# Simulation
SIM_TOOL ?= poppy
RUN_SIM = $(SIM_TOOL) sim --threads $(THREADS)

# Netlist simulation without specify paths
SIM_NETLIST_OPTIONS = -nospecify

# Equivalence check
RUN_EQUIV = bash tools/equiv.sh
