# ==============================================================================
# Makefile
# Block flow from RTL to the routed layout and its final views
# ==============================================================================

DESIGN         ?= imp_top
BUILD_DIR      ?= build/$(DESIGN)
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
SDC_FILE       ?= constraints/func.sdc
SDC_FILES      ?= constraints/func.sdc constraints/shift.sdc
RTL_FILES      ?= $(sort $(wildcard rtl/*.sv))
SIGNOFF_CONFIG ?= signoff/$(DESIGN).toml
POWER_CONFIG   ?= signoff/$(DESIGN).power.toml

PYTHON_EXE     ?= python3
LOG_DIR         = $(BUILD_DIR)/logs
REPORT_DIR      = $(BUILD_DIR)/reports

include tools/tools.mk
include tools/verify.mk

export DESIGN BUILD_DIR FLOW_HOME PLATFORM_DIR SDC_FILE SDC_FILES RTL_FILES

.DELETE_ON_ERROR:
.SECONDARY:
.PHONY: synth floorplan place cts route eco final picture check-floorplan check-flow ci-flow early FORCE

synth: $(BUILD_DIR)/synth.v
floorplan: $(BUILD_DIR)/2_floorplan.odb
place: $(REPORT_DIR)/3_place.summary.txt $(BUILD_DIR)/3_place.png
cts: $(REPORT_DIR)/4_cts.summary.txt $(BUILD_DIR)/4_cts.png
route: $(REPORT_DIR)/5_2_route.summary.txt $(BUILD_DIR)/5_2_route.png
eco: $(REPORT_DIR)/5_3_eco.summary.txt
final: $(BUILD_DIR)/final.gds $(BUILD_DIR)/6_final.png
picture: $(BUILD_DIR)/6_final.png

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

FLOW_COMMON = flow/config.tcl flow/setup.tcl tools/tools.mk $(SDC_FILES)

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
# Clock trees, offsets and repair
# ------------------------------------------------------------------------------

CLOCK_SCRIPTS = flow/clock.tcl flow/clock_offsets.tcl tools/hooks.tcl

$(BUILD_DIR)/4_cts.stamp: $(BUILD_DIR)/3_place.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/3_place.def $(FLOW_COMMON) $(CLOCK_SCRIPTS) flow/cts.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/4_cts.odb: $(BUILD_DIR)/4_cts.stamp
	$(LAYOUT) flow/cts.tcl > $(LOG_DIR)/4_cts.log 2>&1

# ------------------------------------------------------------------------------
# Global and detailed route
# ------------------------------------------------------------------------------

$(BUILD_DIR)/5_route.stamp: $(BUILD_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/4_cts.def $(FLOW_COMMON) $(CLOCK_SCRIPTS) flow/route.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/5_2_route.odb: $(BUILD_DIR)/5_route.stamp
	$(LAYOUT) flow/route.tcl > $(LOG_DIR)/5_route.log 2>&1

# ------------------------------------------------------------------------------
# ECO on the routed database
# ------------------------------------------------------------------------------

$(BUILD_DIR)/5_3_eco.stamp: $(BUILD_DIR)/5_2_route.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_2_route.def $(FLOW_COMMON) $(CLOCK_SCRIPTS) flow/eco.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/5_3_eco.odb: $(BUILD_DIR)/5_3_eco.stamp
	$(LAYOUT) flow/eco.tcl > $(LOG_DIR)/5_3_eco.log 2>&1

# ------------------------------------------------------------------------------
# Filler, final DEF, netlist and GDS
# ------------------------------------------------------------------------------

$(BUILD_DIR)/6_final.stamp: $(BUILD_DIR)/5_3_eco.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/5_3_eco.def $(FLOW_COMMON) flow/finish.tcl,$(TOOL_VERSIONS))

$(BUILD_DIR)/6_final.odb: $(BUILD_DIR)/6_final.stamp
	$(LAYOUT) flow/finish.tcl > $(LOG_DIR)/6_final.log 2>&1

# The finish stage writes final.def beside its database
$(BUILD_DIR)/final.gds: $(BUILD_DIR)/6_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(BUILD_DIR)/final.def $@ $(BUILD_DIR)/final.manifest > $(LOG_DIR)/6_gds.log 2>&1

# ------------------------------------------------------------------------------
# Reports and pictures
# ------------------------------------------------------------------------------

# Parasitics that time each stage
PARASITICS_3_place   = placement
PARASITICS_4_cts     = placement
PARASITICS_5_2_route = extraction
PARASITICS_5_3_eco   = extraction

$(BUILD_DIR)/%.report.stamp: $(BUILD_DIR)/%.odb FORCE
	$(call content_stamp,$(BUILD_DIR)/$*.def $(FLOW_COMMON) flow/report.tcl flow/clock.tcl,$(TOOL_VERSIONS))

$(REPORT_DIR)/%.summary.txt: $(BUILD_DIR)/%.report.stamp
	STAGE=$* PARASITICS=$(PARASITICS_$*) $(LAYOUT) flow/report.tcl > $(LOG_DIR)/$*.report.log 2>&1

$(BUILD_DIR)/%.png: $(BUILD_DIR)/%.odb flow/picture.tcl
	DEF_FILE=$(BUILD_DIR)/$*.def PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -exit flow/picture.tcl > $(LOG_DIR)/$*.picture.log 2>&1

# ------------------------------------------------------------------------------
# Checks
# ------------------------------------------------------------------------------

CHECK_DEF ?= $(BUILD_DIR)/3_place.def

check-floorplan: $(if $(filter $(CHECK_DEF),$(BUILD_DIR)/3_place.def),$(BUILD_DIR)/3_place.odb)
	DEF_FILE=$(CHECK_DEF) openroad -no_init -no_splash -exit scripts/check_floorplan.tcl

# Routing, macros, supplies, endpoints and slack of the routed layout; the
# log of the same session shows any constraint that matches nothing
CHECK_FLOW_STAGE  ?= 5_3_eco
CHECK_ROUTER_STAGE ?= $(CHECK_FLOW_STAGE)

check-flow: $(BUILD_DIR)/$(CHECK_FLOW_STAGE).odb
	@echo "Checks of $(BUILD_DIR)/$(CHECK_FLOW_STAGE).odb"
	@mkdir -p $(LOG_DIR)
	@STAGE=$(CHECK_FLOW_STAGE) ROUTER_STAGE=$(CHECK_ROUTER_STAGE) PENDING_FILE=signoff/pending \
	  $(LAYOUT) flow/check.tcl > $(LOG_DIR)/check.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL) ' $(LOG_DIR)/check.log; \
	misses=$$(grep -cE '$(SDC_MISS_MESSAGES)' $(LOG_DIR)/check.log); \
	if [ $$misses -gt 0 ]; then \
	  echo "FAIL constraints/matching     $$misses constraints match nothing"; \
	  grep -E '$(SDC_MISS_MESSAGES)' $(LOG_DIR)/check.log | head -n 5; \
	  status=1; \
	else \
	  echo "PASS constraints/matching     every constraint matches objects"; \
	fi; \
	grep -E '^[0-9]+ passed, [0-9]+ failed' $(LOG_DIR)/check.log || { echo "FAIL check did not finish"; status=1; }; \
	exit $$status

# What continuous integration runs: the flow through detailed routing and
# the ECO, then the floorplan and routed layout checks
ci-flow:
	$(MAKE) route eco
	$(MAKE) check-floorplan
	$(MAKE) check-flow

early: $(BUILD_DIR)/3_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def

FORCE:

# ------------------------------------------------------------------------------
# Own checks, tests and models
# ------------------------------------------------------------------------------

include scripts/checks.mk
include tests/tests.mk
include tests/fifo/fifo.mk
include tests/provision/provision.mk
include model/model.mk
include flow/views.mk

# ------------------------------------------------------------------------------
# Landing check and full sign-off
# ------------------------------------------------------------------------------

SIGNOFF_OUT ?= build/signoff
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=

.PHONY: ci signoff doc-picture check-tools bump-sources

# Every command of the tool layer is on the path
check-tools:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done

# What continuous integration runs, in three parts side by side: the
# layout with its gates and proof, the function checks with mutants and
# coverage, and the proofs of the surviving mutants
CI_FUNCTION = lock,design,bench,coverage,mutants

.PHONY: ci-layout ci-function ci-proofs

ci:
	$(MAKE) -j 3 --output-sync=target ci-layout ci-function ci-proofs

# The flow through detailed routing and its ECO with the layout checks, the
# early sign-off on the placed DEF, the proof of the routed netlist and the
# reset tear test of the server FIFO
ci-layout:
	$(MAKE) ci-flow
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/3_place.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-early
	$(MAKE) equiv EQUIV_STAGE=5_3_eco
	$(MAKE) fifo-tear

ci-proofs:
	$(MAKE) mutant-proof

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only $(CI_FUNCTION) -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ci-function

# Every result from a clean checkout: the layout, the sign-off command on
# it, and every own check; each step runs and the target fails if any failed
signoff:
	$(MAKE) final
	$(MAKE) bump-sources
	status=0; \
	$(MAKE) level-signoff || status=1; \
	$(MAKE) mutant-proof || status=1; \
	$(MAKE) check-selftest || status=1; \
	$(MAKE) fifo-tear-selftest || status=1; \
	$(MAKE) bench-cases || status=1; \
	$(MAKE) provision-check || status=1; \
	$(MAKE) frame-service || status=1; \
	exit $$status

# The sign-off command and the own checks of one level's final layout
FLOORPLAN_DEF ?= $(BUILD_DIR)/3_place.def
LEVEL_NAME    ?= $(DESIGN)

.PHONY: level-signoff level-checks

level-signoff:
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT)/$(LEVEL_NAME) || status=1; \
	$(MAKE) level-checks || status=1; \
	exit $$status

level-checks:
	status=0; \
	$(MAKE) check-floorplan CHECK_DEF=$(FLOORPLAN_DEF) || status=1; \
	$(MAKE) check-clock CHECK_DEF=$(BUILD_DIR)/final.def || status=1; \
	$(MAKE) check-cells CHECK_DEF=$(BUILD_DIR)/final.def || status=1; \
	$(MAKE) views || status=1; \
	$(MAKE) check-views || status=1; \
	$(MAKE) check-abstract || status=1; \
	$(MAKE) scan-sim SCAN_STAGE=6_final || status=1; \
	$(MAKE) fourstate || status=1; \
	$(MAKE) equiv EQUIV_STAGE=6_final || status=1; \
	exit $$status

# The sign-off power sources at the bump sites, from the final DEF's M9 straps
bump-sources: $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) scripts/bump_sources.py $(BUILD_DIR)/final.def $(POWER_CONFIG)

# The small layout picture of the README by engine and unit, from the final DEF
doc-picture: $(BUILD_DIR)/final.gds
	$(PYTHON_EXE) flow/doc_picture.py $(BUILD_DIR)/final.def $(BUILD_DIR)/final.manifest doc/layout.png > $(LOG_DIR)/doc_picture.log 2>&1
