# ==============================================================================
# verify.mk
# Simulator and equivalence checker commands of the checks
# ==============================================================================

# Four-state simulation: compiles and runs at once, and exits 1 on $error
# or $fatal. RTL files without a time unit take the testbench's, and the
# bench's parameters come as NAME=VALUE pairs.
FOURSTATE_SIM     = poppy sim --seed 1 --timescale 1ns/1ps --top $(FOURSTATE_TOP) -f $(FOURSTATE_FILES) \
                    $(addprefix -G ,$(FOURSTATE_PARAMETERS))

# A unique case on an unknown selector is only a warning of the simulator,
# so the check fails on this text in the log
FOURSTATE_WARNING = warning: violation

# Gate-level scan shift: builds a two-state binary from the netlist with
# Verilator's options
SCAN_BUILD        = poppy verilate

# Equivalence of a netlist with the RTL, guided by the stages of synthesis
EQUIVALENCE       = tclsh tools/equiv.tcl
