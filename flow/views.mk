# ==============================================================================
# views.mk
# Hand-off views of the final layout and their checks
# ==============================================================================

VIEWS_DIR     = $(BUILD_DIR)/views
ABSTRACT_DIR  = $(BUILD_DIR)/abstract
VIEW_CORNERS  = SS TT FF
VIEW_MODES    = $(basename $(notdir $(SDC_FILES)))
VIEW_SCRIPTS  = flow/views.tcl flow/corners.tcl flow/parasitics.tcl flow/config.tcl tools/tools.mk
VIEW_LAYOUT   = $(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds $(BUILD_DIR)/6_final.odb

# Threads of each views and check session; empty takes the flow's count
VIEW_THREADS ?= 4
export VIEW_THREADS

# The self-test times its doctored views with the same tool as the checks
export LAYOUT

VIEW_LIBERTY  = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).lib)
VIEW_SPEF     = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
VIEW_SDC      = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(corner).$(mode).sdc))
VIEW_FILES    = $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v \
                $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEW_SDC)
ABSTRACT_SDC  = $(ABSTRACT_DIR)/func.sdc
REFERENCES    = $(foreach corner,$(VIEW_CORNERS),$(ABSTRACT_DIR)/$(corner).reference.tsv)
SLACK_TABLES  = $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),\
                  $(ABSTRACT_DIR)/$(corner).$(mode).committed.tsv $(ABSTRACT_DIR)/$(corner).$(mode).view.tsv))

.PHONY: views check-abstract check-views

views: $(VIEW_FILES)

# ------------------------------------------------------------------------------
# Layout views
# ------------------------------------------------------------------------------

# The views take the final layout as it stands and never build it, so that
# a layout made by a stage of its own serves as well
$(VIEWS_DIR)/layout.stamp: FORCE
	@for file in $(VIEW_LAYOUT); do test -f $$file || { echo "views: no $$file, build the final layout first"; exit 1; }; done
	$(call content_stamp,$(BUILD_DIR)/final.def $(BUILD_DIR)/final.v $(BUILD_DIR)/final.gds $(VIEW_SCRIPTS),$(TOOL_VERSIONS))

$(VIEWS_DIR)/$(DESIGN).gds: $(VIEWS_DIR)/layout.stamp
	cp $(BUILD_DIR)/final.gds $@

$(VIEWS_DIR)/$(DESIGN).v: $(VIEWS_DIR)/layout.stamp
	cp $(BUILD_DIR)/final.v $@

$(VIEWS_DIR)/$(DESIGN).lef: $(VIEWS_DIR)/layout.stamp
	@mkdir -p $(LOG_DIR)
	VIEW=lef VIEW_FILE=$@ $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_lef.log 2>&1

# The kit has one set of extraction rules, so the three corners share one
# extraction, as in the flow and at sign-off
$(VIEWS_DIR)/$(DESIGN)_SS.spef: $(VIEWS_DIR)/layout.stamp
	@mkdir -p $(LOG_DIR)
	VIEW=spef VIEW_FILE=$@ $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_spef.log 2>&1

$(VIEWS_DIR)/$(DESIGN)_TT.spef $(VIEWS_DIR)/$(DESIGN)_FF.spef: $(VIEWS_DIR)/$(DESIGN)_SS.spef
	ln -f $< $@

# ------------------------------------------------------------------------------
# Timing views
# ------------------------------------------------------------------------------

$(VIEWS_DIR)/timing.stamp: $(VIEWS_DIR)/$(DESIGN)_SS.spef FORCE
	$(call content_stamp,$(VIEWS_DIR)/layout.stamp $(SDC_FILES),$(TOOL_VERSIONS))

# The abstract's constraints leave out the driving cell, which the model
# would count into every arc
$(ABSTRACT_SDC): constraints/func.sdc
	@mkdir -p $(@D)
	sed '/^[[:space:]]*set_driving_cell/d' $< > $@
	! grep -q set_driving_cell $@

# Each corner in a session of its own
$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/timing.stamp $(VIEWS_DIR)/$(DESIGN)_%.spef | $(ABSTRACT_SDC)
	@mkdir -p $(LOG_DIR)
	VIEW=liberty CORNER=$* SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$*.spef SDC=$(ABSTRACT_SDC) VIEW_FILE=$@ \
	  $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_liberty_$*.log 2>&1

# Each mode's constraints as the routed block reads them at one corner,
# written out with the port delays resolved, so that they need no script of
# the project. The stem is CORNER.MODE.
$(VIEWS_DIR)/$(DESIGN)_%.sdc: $(VIEWS_DIR)/timing.stamp $(VIEW_SPEF)
	@mkdir -p $(LOG_DIR)
	VIEW=sdc CORNER=$(basename $*) MODE=$(subst .,,$(suffix $*)) SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(basename $*).spef \
	  SDC=$(filter %/$(subst .,,$(suffix $*)).sdc,$(SDC_FILES)) VIEW_FILE=$@ \
	  $(LAYOUT) flow/views.tcl > $(LOG_DIR)/views_sdc_$*.log 2>&1

# ------------------------------------------------------------------------------
# Abstract against the block's own timing
# ------------------------------------------------------------------------------

$(ABSTRACT_DIR)/%.reference.tsv: $(VIEWS_DIR)/timing.stamp $(VIEWS_DIR)/$(DESIGN).v $(VIEWS_DIR)/$(DESIGN)_%.spef \
    scripts/abstract_timing.tcl flow/parasitics.tcl | $(ABSTRACT_SDC)
	@mkdir -p $(LOG_DIR)
	CORNER=$* NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$*.spef SDC=$(ABSTRACT_SDC) REFERENCE=$@ \
	  $(LAYOUT) scripts/abstract_timing.tcl > $(LOG_DIR)/abstract_timing_$*.log 2>&1

check-abstract: $(VIEW_LIBERTY) $(REFERENCES)
	tclsh scripts/check_abstract.tcl $(ABSTRACT_SDC) \
	  $(foreach corner,$(VIEW_CORNERS),$(corner) $(VIEWS_DIR)/$(DESIGN)_$(corner).lib $(ABSTRACT_DIR)/$(corner).reference.tsv)

# ------------------------------------------------------------------------------
# Views against the final layout and the committed constraints
# ------------------------------------------------------------------------------

# Port slacks of each mode and corner, under the committed constraints and
# under the SDC view; the stem is CORNER.MODE
$(ABSTRACT_DIR)/%.committed.tsv: $(VIEWS_DIR)/timing.stamp $(VIEWS_DIR)/$(DESIGN).v $(VIEW_SPEF) scripts/check_views_slack.tcl flow/parasitics.tcl
	@mkdir -p $(LOG_DIR)
	CORNER=$(basename $*) NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(basename $*).spef \
	  SDC=$(filter %/$(subst .,,$(suffix $*)).sdc,$(SDC_FILES)) SLACK_TABLE=$@ \
	  $(LAYOUT) scripts/check_views_slack.tcl > $(LOG_DIR)/views_slack_$*.committed.log 2>&1

$(ABSTRACT_DIR)/%.view.tsv: $(VIEWS_DIR)/$(DESIGN)_%.sdc $(VIEWS_DIR)/$(DESIGN).v $(VIEW_SPEF) scripts/check_views_slack.tcl flow/parasitics.tcl
	@mkdir -p $(LOG_DIR)
	CORNER=$(basename $*) NETLIST=$(VIEWS_DIR)/$(DESIGN).v SPEF_FILE=$(VIEWS_DIR)/$(DESIGN)_$(basename $*).spef \
	  SDC=$< SLACK_TABLE=$@ \
	  $(LAYOUT) scripts/check_views_slack.tcl > $(LOG_DIR)/views_slack_$*.view.log 2>&1

# Both checks run, and the target fails if either failed
check-views: $(SLACK_TABLES) $(VIEWS_DIR)/$(DESIGN).lef
	status=0; \
	tclsh scripts/check_views_sdc.tcl \
	  $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(mode) $(corner) \
	    $(ABSTRACT_DIR)/$(corner).$(mode).committed.tsv $(ABSTRACT_DIR)/$(corner).$(mode).view.tsv)) || status=1; \
	$(PYTHON_EXE) scripts/check_views_lef.py $(VIEWS_DIR)/$(DESIGN).lef $(BUILD_DIR)/final.def || status=1; \
	exit $$status
