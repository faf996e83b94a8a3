# ==============================================================================
# checks.mk
# Clock, cell and self-test targets of the own checks
# ==============================================================================

# Stage under check: the placed block until the tree stages exist
CHECK_DEF     ?= $(BUILD_DIR)/3_place.def
CHECK_STAGE    = $(basename $(notdir $(CHECK_DEF)))
OFFSET_TABLE  ?= flow/clock_offsets.tcl
CHECK_RUN     ?= openroad -no_init -no_splash -exit

.PHONY: check-clock check-cells check-selftest offset-table

# Routed stages are extracted unless SPEF_FILE names the flow's parasitics;
# the offset table, planned against measured, lands beside the reports. On
# the final layout the level's own committed table must equal it, since new
# sinks move the mean register arrival that the offsets are taken from.
OFFSET_COMMITTED_FINAL ?= doc/clock_offsets.csv
OFFSET_COMMITTED       ?= $(if $(filter final,$(CHECK_STAGE)),$(OFFSET_COMMITTED_FINAL))

check-clock:
	@mkdir -p $(REPORT_DIR)
	DEF_FILE=$(CHECK_DEF) OFFSET_TABLE=$(OFFSET_TABLE) CHECK_DIR=$(BUILD_DIR)/checks \
	  $(if $(SPEF_FILE),SPEF_FILE=$(SPEF_FILE)) OFFSET_REPORT=$(REPORT_DIR)/$(CHECK_STAGE).clock_offsets.csv \
	  $(if $(OFFSET_COMMITTED),OFFSET_COMMITTED=$(OFFSET_COMMITTED)) \
	  $(CHECK_RUN) scripts/check_clock.tcl

# After the signing-off run, the final layout's table becomes the committed one
offset-table: $(REPORT_DIR)/final.clock_offsets.csv
	cp $< $(OFFSET_COMMITTED_FINAL)

check-cells:
	DEF_FILE=$(CHECK_DEF) $(CHECK_RUN) scripts/check_cells.tcl

check-selftest:
	OFFSET_TABLE=$(OFFSET_TABLE) scripts/selftest_checks.sh
