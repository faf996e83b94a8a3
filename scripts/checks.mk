# ==============================================================================
# checks.mk
# Clock, cell and self-test targets of the own checks
# ==============================================================================

# Stage under check: the placed block until the tree stages exist
CHECK_DEF     ?= $(BUILD_DIR)/3_place.def
CHECK_STAGE    = $(basename $(notdir $(CHECK_DEF)))
OFFSET_TABLE  ?= flow/clock_offsets.tcl
CHECK_RUN     ?= openroad -no_init -no_splash -exit

.PHONY: check-clock check-cells check-selftest

# Routed stages are extracted unless SPEF_FILE names the flow's parasitics;
# the offset table, planned against measured, lands beside the reports
check-clock:
	@mkdir -p $(REPORT_DIR)
	DEF_FILE=$(CHECK_DEF) OFFSET_TABLE=$(OFFSET_TABLE) CHECK_DIR=$(BUILD_DIR)/checks \
	  $(if $(SPEF_FILE),SPEF_FILE=$(SPEF_FILE)) OFFSET_REPORT=$(REPORT_DIR)/$(CHECK_STAGE).clock_offsets.csv \
	  $(CHECK_RUN) scripts/check_clock.tcl

check-cells:
	DEF_FILE=$(CHECK_DEF) $(CHECK_RUN) scripts/check_cells.tcl

check-selftest:
	OFFSET_TABLE=$(OFFSET_TABLE) scripts/selftest_checks.sh
