# ==============================================================================
# tests.mk
# Scan shift, four-state, equivalence and mutant proofs
# ==============================================================================

ifeq ($(and $(LAYOUT),$(FOURSTATE_SIM),$(SCAN_BUILD),$(EQUIVALENCE)),)
$(error tests/tests.mk needs tools/tools.mk and tools/verify.mk included first)
endif

TEST_DIR    ?= $(BUILD_DIR)/tests
NETLIST_DIR  = $(TEST_DIR)/netlists

.PHONY: scan-sim fourstate equiv mutant-proof

# ------------------------------------------------------------------------------
# Netlists of layout stages
# ------------------------------------------------------------------------------

$(NETLIST_DIR)/%.v: $(BUILD_DIR)/%.odb tests/scan/write_netlist.tcl
	@mkdir -p $(@D)
	DATABASE=$< NETLIST=$@ $(LAYOUT) tests/scan/write_netlist.tcl > $(NETLIST_DIR)/$*.log 2>&1

# ------------------------------------------------------------------------------
# Scan shift through every chain
# ------------------------------------------------------------------------------

SCAN_STAGE  ?= 3_place

scan-sim: $(NETLIST_DIR)/$(SCAN_STAGE).v
	SCAN_BUILD="$(SCAN_BUILD)" tclsh tests/scan/scan_sim.tcl $< $(REPORT_DIR)/scan_chains.txt $(TEST_DIR)/scan

# ------------------------------------------------------------------------------
# Four-state reset of the RTL
# ------------------------------------------------------------------------------

FOURSTATE_TOP    = fourstate_tb
FOURSTATE_DIR    = $(TEST_DIR)/fourstate
FOURSTATE_FILES  = $(FOURSTATE_DIR)/files.f
FOURSTATE_LOG    = $(FOURSTATE_DIR)/run.log
FOURSTATE_DESIGN ?= design.json

# ID that the reads after reset expect, 0x494D5003
FOURSTATE_PARAMETERS ?= BLOCK_ID=1229803523
FOURSTATE_RTL   := $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FOURSTATE_DESIGN)"))["files"]))')

# The RTL instantiates the kit's clock gate, whose model is among the flops
FOURSTATE_CELLS  = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

fourstate:
	@mkdir -p $(FOURSTATE_DIR)
	@test -n "$(FOURSTATE_RTL)" || { echo "fourstate: design.json lists no RTL"; exit 1; }
	@test -n "$(FOURSTATE_CELLS)" || { echo "fourstate: no flop models in $(PLATFORM_DIR)"; exit 1; }
	@printf '%s\n' $(abspath $(FOURSTATE_RTL) $(wildcard models/*.v) tests/fourstate/fourstate_tb.sv) \
	  $(FOURSTATE_CELLS) > $(FOURSTATE_FILES)
	@status=0; $(FOURSTATE_SIM) > $(FOURSTATE_LOG) 2>&1 || status=$$?; \
	  cat $(FOURSTATE_LOG); \
	  if [ $$status -ne 0 ]; then echo "fourstate: FAIL, simulation exit $$status"; exit 1; fi; \
	  if grep -q '$(FOURSTATE_WARNING)' $(FOURSTATE_LOG); then echo "fourstate: FAIL, case on an unknown"; exit 1; fi; \
	  if ! grep -q '^1 passed, 0 failed$$' $(FOURSTATE_LOG); then echo "fourstate: FAIL, no verdict"; exit 1; fi
	@echo "fourstate: PASS"

# ------------------------------------------------------------------------------
# Equivalence of a netlist with the RTL
# ------------------------------------------------------------------------------

# EQUIV_STAGE names a layout stage (3_place, final), or synth for the
# netlist of synthesis. Every netlist is checked with the stages of the
# synthesis run that the layout started from.
EQUIV_STAGE  ?= synth
EQUIV_STAGES ?= $(BUILD_DIR)/synth.stages
EQUIV_NETLIST = $(if $(filter synth,$(EQUIV_STAGE)),$(BUILD_DIR)/synth.v,$(NETLIST_DIR)/$(EQUIV_STAGE).v)

equiv: $(EQUIV_NETLIST)
	$(EQUIVALENCE) $< $(EQUIV_STAGES) $(TEST_DIR)/equiv/$(EQUIV_STAGE)

# ------------------------------------------------------------------------------
# Surviving mutants proven equal
# ------------------------------------------------------------------------------

# Sign-off's mutant 99 holds the scheduler's table read enable of the
# context macro at 1, outside the table read state. The proof shows that no
# port or register changes. The same proof with the enable stuck at 0 must
# end in a counterexample, so that a broken proof cannot pass. Control
# mutant 103 of the draw with seed 12 holds the same enable at 1 for reads
# of the other tables, and takes the same proof and control.
MUTANT_DIR    = $(TEST_DIR)/mutant
MUTANT_PROOF  = python3 tests/mutant/prove_mutant.py --source rtl/imp_scheduler.sv --line 545 \
                --old '(table_state == TABLE_READ)'
KIND_PROOF    = python3 tests/mutant/prove_mutant.py --source rtl/imp_scheduler.sv --line 545 \
                --old '(table_kind == TABLE_CONTEXT)'

# Mutant 27 of sign-off's draw with seed 12 inverts bit 0 of the pointer sum in the flow
# buffer's wrap compare against 12. Since 12 is even, the sum and the sum
# with bit 0 inverted lie on the same side of it, and the proof over every
# input of the function shows it. Bit 2 inverted must give a counterexample.
POINTER_PROOF = python3 tests/mutant/prove_function.py --source rtl/imp_flow_buffer.sv \
                --function pointer_add --line 57 --old "(sum >= 5'd12)"

# Survivors of the draws with seeds 11 and 12, each with a control that must
# end in a counterexample (tests/mutant/prove_pair.py lists them):
#   transcoder_kind      seed 12 mutant 20, seed 11 mutant 31: the reset clear of
#                        one flow's block kinds moved to another flow changes
#                        unit_data only while unit_valid is low; the proof
#                        flow_buffer_data, which takes about five minutes and
#                        is run by hand, shows that such data reaches only
#                        idle bank pins
#   ingress_reset        seed 12 control 94: a rate write in flight wins over
#                        the reset clear of one rate copy
#   scheduler_cap        every frame carries 184 data bytes at most
#   frame_builder_limit  seed 11 mutant 2: bit 8 of the beat limit held at 0,
#                        under that cap
#   engine_access        every engine access is answered within 16 core edges
#   bridge_abort         seed 11 mutant 5: the bridge's core side goes to DONE
#                        after an access that a fab reset aborted, for fab
#                        resets of the 32 ns minimum and that answer time
PAIR_PROOF   = python3 tests/mutant/prove_pair.py
PAIR_PROOFS  = transcoder_kind:transcoder_fill \
               ingress_reset:ingress_no_reset scheduler_cap:scheduler_cap_183 \
               frame_builder_limit:frame_builder_limit_7 engine_access:engine_access_fast \
               bridge_abort:bridge_abort_short

mutant-proof:
	@for pair in $(PAIR_PROOFS); do \
	  proof=$${pair%%:*}; control=$${pair##*:}; \
	  $(PAIR_PROOF) --proof $$proof --work $(MUTANT_DIR)/$$proof || exit 1; \
	  status=0; $(PAIR_PROOF) --proof $$control --work $(MUTANT_DIR)/$$control || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL pair/control: $$control ended with exit $$status, not a counterexample"; \
	    exit 1; \
	  fi; \
	  echo "PASS pair/control: $$control ends in a counterexample"; \
	done
	$(MUTANT_PROOF) --new "1'b1" --work $(MUTANT_DIR)/stuck_at_1
	@status=0; $(MUTANT_PROOF) --new "1'b0" --work $(MUTANT_DIR)/stuck_at_0 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL mutant/control: the enable stuck at 0 ended with exit $$status, not a counterexample"; \
	    exit 1; \
	  fi
	@echo "PASS mutant/control: the enable stuck at 0 ends in a counterexample"
	$(KIND_PROOF) --new "1'b1" --work $(MUTANT_DIR)/kind_stuck_at_1
	@status=0; $(KIND_PROOF) --new "1'b0" --work $(MUTANT_DIR)/kind_stuck_at_0 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL mutant/control: the table kind compare stuck at 0 ended with exit $$status, not a counterexample"; \
	    exit 1; \
	  fi
	@echo "PASS mutant/control: the table kind compare stuck at 0 ends in a counterexample"
	$(POINTER_PROOF) --new "((sum ^ 5'd1) >= 5'd12)" --work $(MUTANT_DIR)/pointer_bit_0
	@status=0; $(POINTER_PROOF) --new "((sum ^ 5'd4) >= 5'd12)" --work $(MUTANT_DIR)/pointer_bit_2 || status=$$?; \
	  if [ $$status -ne 1 ]; then \
	    echo "FAIL mutant/control: bit 2 of the pointer sum inverted ended with exit $$status, not a counterexample"; \
	    exit 1; \
	  fi
	@echo "PASS mutant/control: bit 2 of the pointer sum inverted ends in a counterexample"

# ------------------------------------------------------------------------------
# Bench checks seen failing on doctored input
# ------------------------------------------------------------------------------

.PHONY: bench-cases

# The five doctored benches, each of which must fail
bench-cases:
	SIM_BUILD="$(SCAN_BUILD)" tests/bench/run_cases.sh
