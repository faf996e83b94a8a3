# ==============================================================================
# Makefile
# Block flow from RTL to the placed layout
# ==============================================================================

DESIGN         ?= imp_top
BUILD_DIR      ?= build/$(DESIGN)
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE       ?= constraints/func.sdc
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
LOG_DIR         = $(BUILD_DIR)/logs
REPORT_DIR      = $(BUILD_DIR)/reports

include tools/tools.mk

export DESIGN BUILD_DIR PLATFORM_DIR SDC_FILE RTL_FILES

.DELETE_ON_ERROR:
.PHONY: synth floorplan place picture check-floorplan early FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(REPORT_DIR)/3_place.summary.txt $(BUILD_DIR)/3_place.png
picture: $(BUILD_DIR)/3_place.png

# ------------------------------------------------------------------------------
# Content stamps
# ------------------------------------------------------------------------------

# A stamp holds the digest of a stage's inputs and is rewritten only when that
# digest changes, so a stage reruns when the content of an input changed,
# whatever the dates of the files say. A stamp waits for the stage before it,
# so that it digests that stage's new output.
define content_stamp
@mkdir -p $(@D)
@{ cat $(1) && echo '$(2)'; } | sha256sum > $@.$$PPID
@if cmp -s $@.$$PPID $@; then rm $@.$$PPID; else mv $@.$$PPID $@; fi
endef

FLOW_COMMON = flow/config.tcl flow/setup.tcl tools/tools.mk $(SDC_FILE)

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

$(BUILD_DIR)/1_synth.stamp: FORCE
	$(call content_stamp,$(RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/config.tcl,$(RTL_FILES) $(TOOL_VERSIONS))

$(BUILD_DIR)/synth.v: $(BUILD_DIR)/1_synth.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	NETLIST=$@ $(SYNTHESIS) > $(LOG_DIR)/1_synth.log 2>&1

# ------------------------------------------------------------------------------
# Floorplan, pins, power grid and scan swap
# ------------------------------------------------------------------------------

$(BUILD_DIR)/2_floorplan.stamp: $(BUILD_DIR)/synth.v FORCE
	$(call content_stamp,$(BUILD_DIR)/synth.v $(FLOW_COMMON) flow/floorplan.tcl flow/pins.tcl flow/pdn.tcl flow/scan.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/2_floorplan.odb: $(BUILD_DIR)/2_floorplan.stamp
	@mkdir -p $(LOG_DIR) $(REPORT_DIR)
	NETLIST=$(BUILD_DIR)/synth.v $(LAYOUT) flow/floorplan.tcl > $(LOG_DIR)/2_floorplan.log 2>&1

# ------------------------------------------------------------------------------
# Placement and scan stitching
# ------------------------------------------------------------------------------

$(BUILD_DIR)/3_place.stamp: $(BUILD_DIR)/2_floorplan.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/2_floorplan.def $(FLOW_COMMON) flow/place.tcl flow/scan.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/3_place.odb: $(BUILD_DIR)/3_place.stamp
	$(LAYOUT) flow/place.tcl > $(LOG_DIR)/3_place.log 2>&1

# ------------------------------------------------------------------------------
# Reports and picture
# ------------------------------------------------------------------------------

$(BUILD_DIR)/3_report.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/3_place.def $(FLOW_COMMON) flow/report.tcl,$(TOOL_VERSIONS))

$(REPORT_DIR)/3_place.summary.txt: $(BUILD_DIR)/3_report.stamp
	STAGE=3_place $(LAYOUT) flow/report.tcl > $(LOG_DIR)/3_report.log 2>&1

$(BUILD_DIR)/3_place.png: $(BUILD_DIR)/3_place.odb flow/picture.tcl
	DEF_FILE=$(BUILD_DIR)/3_place.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/3_picture.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_DEF ?= $(BUILD_DIR)/3_place.def

check-floorplan: $(if $(filter $(CHECK_DEF),$(BUILD_DIR)/3_place.def),$(BUILD_DIR)/3_place.odb)
	DEF_FILE=$(CHECK_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

FORCE:
