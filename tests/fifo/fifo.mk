# ==============================================================================
# fifo.mk
# Server FIFO pointers through resets at clock edges
# ==============================================================================

ifeq ($(FOURSTATE_SIM),)
$(error tests/fifo/fifo.mk needs tools/verify.mk included first)
endif

.PHONY: fifo-tear fifo-tear-selftest

FIFO_DIR     ?= $(BUILD_DIR)/tests/fifo
FIFO_TRIALS  ?= 4000
FIFO_SEED    ?= 1
FIFO_TIMEOUT ?= 300
FIFO_CASE     = tests/cases/fifo_raw_reset.patch
FIFO_SOURCES  = rtl/imp_sync.sv rtl/imp_clock_gate.sv rtl/imp_reset_sync.sv
FIFO_BENCH    = tests/fifo/fifo_tear_copy.sv tests/fifo/fifo_tear_tb.sv

# The clock gate cell's model is among the flops
FIFO_CELLS    = $(wildcard $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_*.v)

# The four-state simulator command, with the bench's top and file list
fifo-tear fifo-tear-selftest: FOURSTATE_TOP        = fifo_tear_tb
fifo-tear fifo-tear-selftest: FOURSTATE_PARAMETERS = TRIALS=$(FIFO_TRIALS) SEED=$(FIFO_SEED)
fifo-tear:                    FOURSTATE_FILES      = $(FIFO_DIR)/mended/files.f
fifo-tear-selftest:           FOURSTATE_FILES      = $(FIFO_DIR)/raw_reset/files.f

# ------------------------------------------------------------------------------
# One run: folder, FIFO source
# ------------------------------------------------------------------------------

# A run without a verdict line, or one cut off by the time-out, is a failure
define fifo_tear_run
@test -n "$(FIFO_CELLS)" || { echo "$@: FAIL, no flop models in $(PLATFORM_DIR)"; exit 1; }
@printf '%s\n' $(abspath $(FIFO_SOURCES) $(2) $(FIFO_BENCH)) $(FIFO_CELLS) > $(1)/files.f
@status=0; timeout $(FIFO_TIMEOUT) $(FOURSTATE_SIM) > $(1)/run.log 2>&1 || status=$$?; \
  echo $$status > $(1)/status; \
  cat $(1)/run.log; \
  if ! grep -qE '^[0-9]+ passed, [0-9]+ failed$$' $(1)/run.log; then \
    echo "$@: FAIL, no verdict (exit $$status)"; exit 1; \
  fi
endef

# ------------------------------------------------------------------------------
# Mended RTL, which must pass every trial
# ------------------------------------------------------------------------------

fifo-tear:
	@rm -rf $(FIFO_DIR)/mended
	@mkdir -p $(FIFO_DIR)/mended
	$(call fifo_tear_run,$(FIFO_DIR)/mended,rtl/imp_server_fifo.sv)
	@status=$$(cat $(FIFO_DIR)/mended/status); \
	  if [ $$status -ne 0 ]; then echo "$@: FAIL, simulation exit $$status"; exit 1; fi; \
	  if grep -q '$(FOURSTATE_WARNING)' $(FIFO_DIR)/mended/run.log; then \
	    echo "$@: FAIL, case on an unknown"; exit 1; \
	  fi; \
	  if ! grep -q '^$(FIFO_TRIALS) passed, 0 failed$$' $(FIFO_DIR)/mended/run.log; then \
	    echo "$@: FAIL, $$(grep -E '^[0-9]+ passed' $(FIFO_DIR)/mended/run.log)"; exit 1; \
	  fi
	@echo "$@: PASS"

# ------------------------------------------------------------------------------
# Raw reset level in the pointer conditions, which must fail
# ------------------------------------------------------------------------------

# Both pointers must be seen failing, the write pointer in core resets and
# the read pointer in otn resets
fifo-tear-selftest:
	@rm -rf $(FIFO_DIR)/raw_reset
	@mkdir -p $(FIFO_DIR)/raw_reset/rtl
	@cp rtl/imp_server_fifo.sv $(FIFO_DIR)/raw_reset/rtl/
	@patch -d $(FIFO_DIR)/raw_reset -p1 -F0 -s --no-backup-if-mismatch < $(FIFO_CASE) \
	  || { echo "$@: FAIL, $(FIFO_CASE) does not apply"; exit 1; }
	$(call fifo_tear_run,$(FIFO_DIR)/raw_reset,$(FIFO_DIR)/raw_reset/rtl/imp_server_fifo.sv)
	@log=$(FIFO_DIR)/raw_reset/run.log; status=$$(cat $(FIFO_DIR)/raw_reset/status); \
	  failed=$$(sed -nE 's/^[0-9]+ passed, ([0-9]+) failed$$/\1/p' $$log | tail -1); \
	  core=$$(awk '$$1 == "fifo" && $$3 == "core" { print $$11 }' $$log); \
	  otn=$$(awk '$$1 == "fifo" && $$3 == "otn" { print $$11 }' $$log); \
	  if [ $$status -eq 0 ] || [ "$$failed" -eq 0 ]; then echo "$@: FAIL, the raw reset passes"; exit 1; fi; \
	  if [ "$${core:-0}" -eq 0 ] || [ "$${otn:-0}" -eq 0 ]; then \
	    echo "$@: FAIL, failed trials core $${core:-none}, otn $${otn:-none}"; exit 1; \
	  fi; \
	  echo "$@: PASS, the raw reset fails $$failed of $(FIFO_TRIALS) trials (core $$core, otn $$otn)"
