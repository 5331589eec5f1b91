# Tool commands and options, included by the top Makefile

TOOL_COMMANDS := gatesyn laypnr poppy eqcheck

# Synthesis
# tools/synth.tcl reads the RTL, the functional SDC and the slow-corner libraries from the environment.
SYNTHESIS = env PLATFORM_DIR=$(PLATFORM_DIR) SYNTH_DIR=$(abspath $(RRB))/synth RTL_FILES="$(SYNTH_RTL)" \
            FUNC_SDC=$(FUNC_SDC) DECODER_SLICES=$(DECODER_SLICES) gatesyn tools/synth.tcl

# Layout
# Every stage script takes OpenROAD's commands, and tools/layout_hooks.tcl the steps that need the router's own;
# the database format is the router's own.
LAYOUT = env PLATFORM_DIR=$(PLATFORM_DIR) RRB_BUILD=$(RRB) LAYOUT_HOOKS=tools/layout_hooks.tcl laypnr -exit -no_splash -threads 4

# Simulation and equivalence
SIMULATOR = poppy sim
EQUIVALENCE = eqcheck --config
