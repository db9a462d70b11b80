# Tool calls for each step

SYNTH_TOOL ?= gatesyn
ROUTER_TOOL ?= laypnr

# Synthesis: the script takes its inputs from the exported variables
RUN_SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Layout: one router session for each stage script
RUN_STAGE = $(ROUTER_TOOL) -no_init -no_splash -exit -threads $(THREADS)

# Tree builder options that stock OpenROAD lacks: bound the skew, which it would
# otherwise spend on timing
export CTS_ARGS ?= -max_skew 0.5

# Simulation: poppy compiles and runs at once, in four states, and exits 1 on $error
SIM_TOOL ?= poppy
RUN_SIM = $(SIM_TOOL) sim --threads $(THREADS)

# Netlist simulation with the kit's cell models: specify paths and timing checks off
SIM_NETLIST_OPTIONS = -nospecify

# Equivalence of a layout netlist with the RTL: reference, job file and eqcheck run
RUN_EQUIV = bash tools/equiv.sh
