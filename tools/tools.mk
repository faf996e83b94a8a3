# ==============================================================================
# tools.mk
# Synthesis and layout tool commands
# ==============================================================================

# Synthesis reads the block's settings and writes one flat netlist
SYNTHESIS = gatesyn tools/synth.tcl

# Layout runs one OpenROAD Tcl script a stage
LAYOUT = laypnr -exit

# Versions for the stage stamps, so that a new tool reruns its stages
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -n 1) $(shell laypnr -version 2>/dev/null | head -n 1)
