# ============================================================================
# views.mk -- hand-off views of the lane and the top
# ============================================================================

# ----------------------------------------------------------------------------
# Final databases
# ----------------------------------------------------------------------------

VIEWS_LANE_WORK    ?= $(CURDIR)/build/lane
VIEWS_TOP_WORK     ?= $(CURDIR)/build/top
VIEWS_LANE_RESULTS  = $(VIEWS_LANE_WORK)/results/asap7/minv_lane/base
VIEWS_TOP_RESULTS   = $(VIEWS_TOP_WORK)/results/asap7/minv_top/base

VIEWS_DIR  ?= $(CURDIR)/build/views
VIEWS_WORK  = $(VIEWS_DIR)/work

# The views are taken from the final databases as they stand and never
# start a stage of either flow. A stamp of the databases' sizes and dates
# stands in for them as a prerequisite, because naming the databases would
# let the stage rules redo a level whose earlier stages are newer.
define views_stamp
$(VIEWS_WORK)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@stat -c '%n %s %Y' $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call views_stamp,lane,$(addprefix $(VIEWS_LANE_RESULTS)/6_final.,odb spef gds)))
$(eval $(call views_stamp,top,$(addprefix $(VIEWS_TOP_RESULTS)/6_final.,odb spef gds)))

VIEWS_CORNERS = slow fast typical
view_corner   = $(patsubst slow,ss,$(patsubst fast,ff,$(patsubst typical,tt,$(1))))

define views_copy
$(VIEWS_DIR)/$(1): $(2)
	@mkdir -p $$(@D)
	cp $(3) $$@
endef

# ----------------------------------------------------------------------------
# Lane timing and abstract
# ----------------------------------------------------------------------------

# The flow's logs go to the views' own folder, so that the lane's work
# folder is only read.
VIEWS_LANE_ABSTRACT = $(VIEWS_WORK)/lane
VIEWS_LANE_ORFS     = $(LANE_ORFS) WORK_HOME=$(VIEWS_WORK)/lane_flow RESULTS_DIR=$(VIEWS_LANE_RESULTS)

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE_ABSTRACT)/minv_lane_$(corner).lib) $(VIEWS_LANE_ABSTRACT)/minv_lane.lef &: \
    $(VIEWS_WORK)/lane.sha flow/lane/abstract.tcl constraints/minv_lane.flow.sdc flow/common/derate.tcl
	@mkdir -p $(VIEWS_LANE_ABSTRACT)
	grep -v set_driving_cell constraints/minv_lane.flow.sdc > $(VIEWS_LANE_ABSTRACT)/minv_lane.views.sdc
	$(VIEWS_LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_STAGE=6_final CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_DIR=$(VIEWS_LANE_ABSTRACT)
	$(VIEWS_LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_STAGE=6_final CORNERS=fast ABSTRACT_CORNER=fast ABSTRACT_DIR=$(VIEWS_LANE_ABSTRACT)
	$(VIEWS_LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	  ABSTRACT_STAGE=6_final CORNERS=typical ABSTRACT_CORNER=typical ABSTRACT_DIR=$(VIEWS_LANE_ABSTRACT)
	test -s $(VIEWS_LANE_ABSTRACT)/minv_lane_slow.lib -a -s $(VIEWS_LANE_ABSTRACT)/minv_lane_fast.lib \
	  -a -s $(VIEWS_LANE_ABSTRACT)/minv_lane_typical.lib -a -s $(VIEWS_LANE_ABSTRACT)/minv_lane.lef

# ----------------------------------------------------------------------------
# Top timing and abstract
# ----------------------------------------------------------------------------

# The top is timed over the lane views written above, at the same corner.
# The top's settings give no typical library list, so it is named here.
# The flow leaves scan_en free for hold repair. SCAN_CONTROLS_FREE=0 holds
# it at 0, as the functional SDC does in sign-off.
VIEWS_TOP_ABSTRACT = $(VIEWS_WORK)/top
VIEWS_TOP_ORFS     = $(TOP_ORFS) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" \
  WORK_HOME=$(VIEWS_WORK)/top_flow RESULTS_DIR=$(VIEWS_TOP_RESULTS) \
  LANE_ABSTRACT_DIR=$(VIEWS_LANE_ABSTRACT) LANE_LIB_DIR=$(VIEWS_LANE_ABSTRACT) \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(VIEWS_LANE_ABSTRACT)/minv_lane_typical.lib' \
  SCAN_CONTROLS_FREE=0

$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TOP_ABSTRACT)/minv_top_$(corner).lib) $(VIEWS_TOP_ABSTRACT)/minv_top.lef &: \
    $(VIEWS_WORK)/top.sha $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_LANE_ABSTRACT)/minv_lane_$(corner).lib) \
    flow/top/abstract.tcl constraints/minv_top.func.sdc flow/common/derate.tcl
	@mkdir -p $(VIEWS_TOP_ABSTRACT)
	grep -v set_driving_cell constraints/minv_top.func.sdc > $(VIEWS_TOP_ABSTRACT)/minv_top.views.sdc
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_DIR=$(VIEWS_TOP_ABSTRACT)
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  CORNERS=fast ABSTRACT_CORNER=fast ABSTRACT_DIR=$(VIEWS_TOP_ABSTRACT)
	$(VIEWS_TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	  CORNERS=typical ABSTRACT_CORNER=typical ABSTRACT_DIR=$(VIEWS_TOP_ABSTRACT)
	test -s $(VIEWS_TOP_ABSTRACT)/minv_top_slow.lib -a -s $(VIEWS_TOP_ABSTRACT)/minv_top_fast.lib \
	  -a -s $(VIEWS_TOP_ABSTRACT)/minv_top_typical.lib -a -s $(VIEWS_TOP_ABSTRACT)/minv_top.lef

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# Liberty and LEF
$(foreach level,lane top,$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_copy,minv_$(level)_$(call view_corner,$(corner)).lib,$(VIEWS_WORK)/$(level)/minv_$(level)_$(corner).lib,$$<))))
$(foreach level,lane top,$(eval $(call views_copy,minv_$(level).lef,$(VIEWS_WORK)/$(level)/minv_$(level).lef,$$<)))

# GDS
# The top's GDS is the flow's, with the routed lane merged into it.
$(eval $(call views_copy,minv_lane.gds,$(VIEWS_WORK)/lane.sha,$(VIEWS_LANE_RESULTS)/6_final.gds))
$(eval $(call views_copy,minv_top.gds,$(VIEWS_WORK)/top.sha,$(VIEWS_TOP_RESULTS)/6_final.gds))

# SPEF
# The kit's extraction has one rule set for every corner, so each corner's
# view is the flow's one extraction of the final database.
$(foreach corner,ss ff tt,$(eval $(call views_copy,minv_lane_$(corner).spef,$(VIEWS_WORK)/lane.sha,$(VIEWS_LANE_RESULTS)/6_final.spef)))
$(foreach corner,ss ff tt,$(eval $(call views_copy,minv_top_$(corner).spef,$(VIEWS_WORK)/top.sha,$(VIEWS_TOP_RESULTS)/6_final.spef)))

# Netlists
VIEWS_NETLIST = openroad -exit -no_splash -threads 1 flow/common/final_netlist.tcl

$(VIEWS_DIR)/minv_lane.v: $(VIEWS_WORK)/lane.sha flow/common/final_netlist.tcl
	NETLIST_DB=$(VIEWS_LANE_RESULTS)/6_final.odb NETLIST_OUT=$@ $(VIEWS_NETLIST) > $(VIEWS_WORK)/netlist_lane.log 2>&1
	test -s $@

$(VIEWS_DIR)/minv_top.v: $(VIEWS_WORK)/top.sha flow/common/final_netlist.tcl
	NETLIST_DB=$(VIEWS_TOP_RESULTS)/6_final.odb NETLIST_OUT=$@ $(VIEWS_NETLIST) > $(VIEWS_WORK)/netlist_top.log 2>&1
	test -s $@

# SDC
# Each mode as signed off, with the project files that it sources written
# in, so that the view reads from any folder.
$(VIEWS_DIR)/%.sdc: constraints/%.sdc constraints/minv_lane.flow.sdc flow/common/derate.tcl flow/common/inline_sdc.awk
	@mkdir -p $(@D)
	awk -f flow/common/inline_sdc.awk $< > $@

VIEWS = $(addprefix $(VIEWS_DIR)/,minv_lane.gds minv_top.gds minv_lane.lef minv_top.lef \
  $(foreach level,lane top,$(foreach corner,ss ff tt,minv_$(level)_$(corner).lib minv_$(level)_$(corner).spef)) \
  minv_lane.v minv_top.v \
  $(foreach level,lane top,$(foreach mode,func shift,minv_$(level).$(mode).sdc)))

.PHONY: views views-check views-check-case

views: $(VIEWS)
	@ls -l $(VIEWS)

# ----------------------------------------------------------------------------
# Lane port budgets
# ----------------------------------------------------------------------------

# The final top is timed in the functional mode over the lane's Liberty
# views, one corner a session, and each lane port gets the arrival and
# required time of its worst bit over the eight lanes. BUDGETS_LANE_VIEWS
# names the lane views of another run.
BUDGETS_LANE_VIEWS ?= $(VIEWS_LANE_ABSTRACT)
BUDGETS_FILE        = $(VIEWS_DIR)/minv_lane_budgets.csv
BUDGETS_ORFS        = $(TOP_ORFS) SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" NUM_CORES=2 \
  WORK_HOME=$(VIEWS_WORK)/budgets_flow RESULTS_DIR=$(VIEWS_TOP_RESULTS) \
  LANE_ABSTRACT_DIR=$(BUDGETS_LANE_VIEWS) LANE_LIB_DIR=$(BUDGETS_LANE_VIEWS) \
  SCAN_CONTROLS_FREE=0 BUDGETS_SDC=$(CURDIR)/constraints/minv_top.func.sdc

$(BUDGETS_FILE): $(VIEWS_WORK)/top.sha $(BUDGETS_LANE_VIEWS)/minv_lane_slow.lib $(BUDGETS_LANE_VIEWS)/minv_lane_fast.lib \
    scripts/lane_budgets.tcl constraints/minv_top.func.sdc flow/common/derate.tcl
	rm -f $(VIEWS_WORK)/budgets_slow.csv $(VIEWS_WORK)/budgets_fast.csv
	$(BUDGETS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/lane_budgets.tcl RUN_LOG_NAME_STEM=budgets_slow \
	  CORNERS=slow BUDGETS_CORNER=slow BUDGETS_OUT=$(VIEWS_WORK)/budgets_slow.csv
	$(BUDGETS_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/lane_budgets.tcl RUN_LOG_NAME_STEM=budgets_fast \
	  CORNERS=fast BUDGETS_CORNER=fast BUDGETS_OUT=$(VIEWS_WORK)/budgets_fast.csv
	cat $(VIEWS_WORK)/budgets_slow.csv > $@.new
	tail -n +2 $(VIEWS_WORK)/budgets_fast.csv >> $@.new
	mv $@.new $@

.PHONY: budgets

budgets: $(BUDGETS_FILE)
	column -s, -t $(BUDGETS_FILE)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

CHECK_VIEWS = openroad -python -exit -no_splash -threads 1 scripts/check_views.py \
  --views $(VIEWS_DIR) --lane-db $(VIEWS_LANE_RESULTS)/6_final.odb --top-db $(VIEWS_TOP_RESULTS)/6_final.odb

views-check:
	$(CHECK_VIEWS)

# A copy of the lane LEF without the pin gram_valid and with another
# height must fail on both of the lane LEF's items.
VIEWS_CASE = $(CURDIR)/build/views_case

views-check-case:
	@mkdir -p $(VIEWS_CASE)
	sed -e '/^  PIN gram_valid$$/,/^  END gram_valid$$/d' \
	  -e 's/^\(  SIZE [0-9.]* BY \).*/\1200.0 ;/' \
	  $(VIEWS_DIR)/minv_lane.lef > $(VIEWS_CASE)/minv_lane.lef
	if $(CHECK_VIEWS) --view minv_lane.lef=$(VIEWS_CASE)/minv_lane.lef > $(VIEWS_CASE)/check.log 2>&1; then \
	  echo "check_views passed a bad input"; exit 1; \
	fi
	grep "^FAIL" $(VIEWS_CASE)/check.log
	grep -q "^FAIL lane LEF pins .*missing gram_valid" $(VIEWS_CASE)/check.log
	grep -q "^FAIL lane LEF size .*x 200.000 um, die" $(VIEWS_CASE)/check.log
	@echo "check_views failed on the bad lane LEF, as it must"
