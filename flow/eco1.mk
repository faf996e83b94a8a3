# ==============================================================================
# eco1.mk
# Level imp_top_eco1: patched sources, synthesis and the ECO stage
# ==============================================================================

ECO_DIR        = build/$(ECO_LEVEL)
ECO_BASE_DIR   = build/$(DESIGN)
ECO_PATCHES    = $(sort $(wildcard eco/*.patch))
ECO_RTL_FILES  = $(addprefix $(ECO_DIR)/,$(sort $(wildcard rtl/*.sv)))
ECO_CONFIG     = signoff/$(ECO_LEVEL).toml
ECO_LOG_DIR    = $(ECO_DIR)/logs

# Settings of every make call on the ECO level's folder
ECO_MAKE       = $(MAKE) LEVEL=eco1 BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" \
                 SIGNOFF_CONFIG=$(ECO_CONFIG) POWER_CONFIG=signoff/$(ECO_LEVEL).power.toml \
                 LEVEL_NAME=$(ECO_LEVEL) FLOORPLAN_DEF=$(ECO_DIR)/final.def \
                 FOURSTATE_DESIGN=designs/$(ECO_LEVEL).json FOURSTATE_PARAMETERS=BLOCK_ID=1229803522 OFFSET_COMMITTED_FINAL=doc/clock_offsets_eco1.csv

.PHONY: eco-sources eco-synth eco1 eco1-checks

eco-sources: $(ECO_DIR)/sources.done
eco-synth: $(ECO_DIR)/synth.v
eco1: $(ECO_DIR)/final.gds

# ------------------------------------------------------------------------------
# Patched copies of the RTL and the testbench
# ------------------------------------------------------------------------------

# The released rtl/ and tb/ are never touched: each patch applies, with no
# fuzz, to a fresh copy in the level's folder
$(ECO_DIR)/sources.stamp: FORCE
	$(call content_stamp,$(sort $(wildcard rtl/*.sv tb/*.sv)) $(ECO_PATCHES),$(ECO_PATCHES))

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.stamp
	@test -n "$(ECO_PATCHES)" || { echo "eco: no patch in eco/"; exit 1; }
	rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	mkdir -p $(ECO_DIR)
	cp -r rtl tb $(ECO_DIR)/
	for patch in $(ECO_PATCHES); do \
	  patch -d $(ECO_DIR) -p1 -F0 -s --no-backup-if-mismatch < $$patch || exit 1; \
	done
	touch $@

$(ECO_RTL_FILES): $(ECO_DIR)/sources.done

# ------------------------------------------------------------------------------
# Synthesis of the patched RTL
# ------------------------------------------------------------------------------

# Its netlist names the new registers, gives the ECO's cells their logic
# and is the files.synth of the level
$(ECO_DIR)/1_synth.stamp: $(ECO_DIR)/sources.done FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(SDC_FILE) tools/synth.tcl tools/tools.mk flow/config.tcl,$(ECO_RTL_FILES) $(TOOL_VERSIONS))

$(ECO_DIR)/synth.v: $(ECO_DIR)/1_synth.stamp
	@mkdir -p $(ECO_LOG_DIR) $(ECO_DIR)/reports
	BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" NETLIST=$@ $(SYNTHESIS) > $(ECO_LOG_DIR)/1_synth.log 2>&1

# ------------------------------------------------------------------------------
# ECO stage on the final layout of release 1.0
# ------------------------------------------------------------------------------

# The stage reads release 1.0's final database, which only the release's own
# flow builds: a make call on release 1.0's folder brings it up to date
# first, while one on the ECO folder only reads it. Its DEF stands for the
# database in the digest.
ECO_BASE_DATABASE = $(ECO_BASE_DIR)/6_final.odb
ECO_BASE_BUILT    = $(if $(filter base,$(LEVEL)),$(ECO_BASE_DIR)/final.gds)
ECO_STAGE_FILES   = $(ECO_BASE_DIR)/6_final.def $(ECO_DIR)/synth.v flow/config.tcl flow/setup.tcl \
                    flow/clock.tcl flow/scan.tcl flow/eco1.tcl tools/tools.mk $(SDC_FILES)

$(ECO_DIR)/6_final.stamp: $(ECO_DIR)/synth.v $(ECO_BASE_BUILT) FORCE
	@test -f $(ECO_BASE_DATABASE) || { echo "eco1: no $(ECO_BASE_DATABASE); release 1.0 must be final"; exit 1; }
	$(call content_stamp,$(ECO_STAGE_FILES),$(TOOL_VERSIONS))

$(ECO_DIR)/6_final.odb: $(ECO_DIR)/6_final.stamp
	@mkdir -p $(ECO_LOG_DIR) $(ECO_DIR)/reports
	BUILD_DIR=$(ECO_DIR) ECO_BASE_DATABASE=$(ECO_BASE_DATABASE) $(LAYOUT) flow/eco1.tcl > $(ECO_LOG_DIR)/6_final.log 2>&1

# The ECO stage writes final.def and the manifest beside its database
$(ECO_DIR)/final.gds: $(ECO_DIR)/6_final.odb flow/merge_gds.py
	$(PYTHON_EXE) flow/merge_gds.py $(ECO_DIR)/final.def $@ $(ECO_DIR)/final.manifest > $(ECO_LOG_DIR)/6_gds.log 2>&1

# The README picture of the cells that the ECO added, on the ECO layout
.PHONY: doc-eco-picture

doc-eco-picture: $(ECO_DIR)/final.gds
	@mkdir -p $(ECO_LOG_DIR)
	$(PYTHON_EXE) flow/eco_picture.py $(ECO_BASE_DIR)/final.def $(ECO_DIR)/final.def $(ECO_DIR)/final.manifest \
	  doc/layout_eco1.png > $(ECO_LOG_DIR)/eco_picture.log 2>&1
	cat $(ECO_LOG_DIR)/eco_picture.log
