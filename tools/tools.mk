# ==============================================================================
# tools.mk
# Synthesis and layout tool commands
# ==============================================================================

# Synthesis reads the block's settings and writes one flat netlist
SYNTHESIS = gatesyn tools/synth.tcl

# Layout runs one OpenROAD Tcl script a stage; the hooks give the flow the
# layout tool's commands beyond OpenROAD's
LAYOUT = laypnr -exit
export LAYOUT_HOOKS = tools/hooks.tcl

# Versions for the stage stamps, so that a new tool reruns its stages
TOOL_VERSIONS := $(shell gatesyn --version 2>/dev/null | head -n 1) $(shell laypnr -version 2>/dev/null | head -n 1)

# Messages with which the layout tool tells of a constraint that matches
# nothing: an object not found, or an exception left with an empty list
SDC_MISS_MESSAGES = STA-0349|STA-0351|STA-0361|STA-0363|STA-0366|STA-0471|STA-0472|STA-0473

# Messages with which the layout tool tells of parasitics that name a net,
# pin or port apart from the netlist, including nets it matches by their
# pins where the sign-off timer would not; a read that prints one fails
export SPEF_MISS_MESSAGES = STA-1647|STA-1654|STA-3366|STA-3499

# Commands of this layer that a run needs on the path
TOOL_COMMANDS = gatesyn laypnr eqcheck poppy
