# ============================================================================
# top.mk -- make targets of the top level minv_top
# ============================================================================

TOP_CONFIG   = $(CURDIR)/flow/top/config.mk

# Lane views from the lane's own targets
LANE_ABSTRACT_DIR ?= $(CURDIR)/build/lane/abstract
TOP_LANE_VIEWS     = $(addprefix $(LANE_ABSTRACT_DIR)/,minv_lane.lef minv_lane_slow.lib minv_lane_fast.lib)

TOP_WORK     = $(CURDIR)/build/top
TOP_RESULTS  = $(TOP_WORK)/results/asap7/minv_top/base

# The platform overwrites DONT_USE_CELLS in its own config, so the list is
# given on the command line. DFFHQx4 has no scan twin.
TOP_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

TOP_ORFS     = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_CONFIG) \
               WORK_HOME=$(TOP_WORK) \
               NUM_CORES=4 \
               LANE_ABSTRACT_DIR=$(LANE_ABSTRACT_DIR) \
               DONT_USE_CELLS="$(TOP_DONT_USE)"

TOP_SETTINGS = flow/top/config.mk flow/common/outline.mk

.PHONY: top-synth top-floorplan top-place top-grt top-check

# ORFS does not redo synthesis when a source changes, so a stamp of the
# sources' and settings' content clears it.
TOP_SYNTH_INPUTS = $(wildcard rtl/minv_top.sv rtl/minv_axil_regs.sv rtl/minv_ctrl_ring.sv \
  rtl/minv_gram_dispatch.sv rtl/minv_wgt_read.sv rtl/minv_clkdiv.sv rtl/minv_reset_sync.sv \
  rtl/minv_icg.sv) flow/top/config.mk constraints/minv_top.func.sdc \
  flow/common/scan_swap.tcl flow/common/derate.tcl

$(TOP_WORK)/synth.sha: FORCE
	@mkdir -p $(@D)
	@sha256sum $(TOP_SYNTH_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_WORK)/synth.done: $(TOP_WORK)/synth.sha $(TOP_LANE_VIEWS)
	@mkdir -p $(TOP_WORK)/scan
	$(TOP_ORFS) clean_synth
	$(TOP_ORFS) synth
	touch $@

top-synth: $(TOP_WORK)/synth.done

# ORFS tracks its scripts and hooks but not the settings, so a change of
# the settings clears the floorplan and everything after it.
$(TOP_WORK)/settings.stamp: $(TOP_SETTINGS) $(TOP_WORK)/synth.done
	mkdir -p $(TOP_WORK)
	$(TOP_ORFS) clean_floorplan clean_place
	touch $@

top-floorplan: top-synth $(TOP_WORK)/settings.stamp
	$(TOP_ORFS) floorplan

# Placement ends with one setup and hold repair on the placed database
# (3_6_place_repair_timing), the view that the checks and the route read.
top-place: top-floorplan
	@mkdir -p $(TOP_WORK)/scan
	$(TOP_ORFS) place place_repair_timing

$(TOP_RESULTS)/3_6_place_repair_timing.odb: $(TOP_WORK)/synth.done $(TOP_WORK)/settings.stamp
	$(MAKE) --no-print-directory top-place

# One global route of the placed top, for the spine's congestion. The clock
# is routed as an ideal net because the trunk is not built yet.
top-grt: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/top/global_route.tcl RUN_LOG_NAME_STEM=3_7_place_grt

# ----------------------------------------------------------------------------
# Clock tree to GDS
# ----------------------------------------------------------------------------

# From the tree on, the lanes are timed with their own clock insertion. A
# lane view written before the lane's tree leaves it out of its arcs and
# gives the clock pin the load of every lane flop, so the flow reads a copy
# with the arcs shifted by the insertion below and the load of the lane's
# clock root. A view from a built tree is copied unchanged. The lane's first
# tree measured about 440 ps at SS from its clock pin (run lane_cts_1); the
# fast figure takes 0.6 of it, the ratio of the LVT clock buffer's delays.
TOP_LANE_INSERTION_SLOW = 440
TOP_LANE_INSERTION_FAST = 265
TOP_LANE_CLOCK_LOAD     = 10

TOP_LANE_LIBS  = $(TOP_WORK)/lane_views
TOP_TREE_VIEWS = $(TOP_LANE_LIBS)/minv_lane_slow.lib $(TOP_LANE_LIBS)/minv_lane_fast.lib
TOP_ORFS_TREE  = $(TOP_ORFS) LANE_LIB_DIR=$(TOP_LANE_LIBS) \
                 LANE_CLOCK_INSERTION=$(TOP_LANE_INSERTION_SLOW)

# The copies are redone when the script or the figures above change in
# content. A date alone would redo the top from its tree.
$(TOP_WORK)/lane_views.sha: FORCE
	@mkdir -p $(@D)
	@{ sha256sum flow/top/lane_views.tcl; echo "$(TOP_LANE_INSERTION_SLOW) $(TOP_LANE_INSERTION_FAST) $(TOP_LANE_CLOCK_LOAD)"; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(TOP_LANE_LIBS)/minv_lane_slow.lib: $(LANE_ABSTRACT_DIR)/minv_lane_slow.lib $(TOP_WORK)/lane_views.sha
	@mkdir -p $(@D)
	tclsh flow/top/lane_views.tcl $< $@ $(TOP_LANE_INSERTION_SLOW) $(TOP_LANE_CLOCK_LOAD)

$(TOP_LANE_LIBS)/minv_lane_fast.lib: $(LANE_ABSTRACT_DIR)/minv_lane_fast.lib $(TOP_WORK)/lane_views.sha
	@mkdir -p $(@D)
	tclsh flow/top/lane_views.tcl $< $@ $(TOP_LANE_INSERTION_FAST) $(TOP_LANE_CLOCK_LOAD)

# Each stage starts from the saved database of the one before. A stamp of
# its scripts' and settings' content redoes it when they change.
define top_stamp
$(TOP_WORK)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

TOP_CTS_INPUTS   = flow/top/config.mk flow/top/cts.tcl flow/top/cts_post.tcl flow/top/clock_table.tcl flow/top/slack.tcl \
                   constraints/minv_top.func.sdc flow/common/derate.tcl
TOP_ROUTE_INPUTS = flow/top/config.mk flow/top/fastroute.tcl flow/top/route_global.tcl \
                   flow/top/detail_route.tcl
TOP_FINAL_INPUTS = flow/top/config.mk flow/top/final_report.tcl flow/top/final_timing.tcl flow/top/slack.tcl
TOP_REPAIR_INPUTS = flow/top/config.mk flow/top/route_repair.tcl

$(eval $(call top_stamp,cts,$(TOP_CTS_INPUTS)))
$(eval $(call top_stamp,route,$(TOP_ROUTE_INPUTS)))
$(eval $(call top_stamp,repair,$(TOP_REPAIR_INPUTS)))
$(eval $(call top_stamp,final,$(TOP_FINAL_INPUTS)))

# ORFS's tree step reads 3_place.odb, so the placement repaired for timing
# takes its place first.
$(TOP_RESULTS)/4_cts.odb: $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_WORK)/cts.sha $(TOP_TREE_VIEWS)
	cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(TOP_ORFS_TREE) do-cts

$(TOP_RESULTS)/5_1_grt.odb: $(TOP_RESULTS)/4_cts.odb $(TOP_WORK)/route.sha
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(CURDIR)/flow/top/route_global.tcl RUN_LOG_NAME_STEM=5_1_grt

# The detailed route is kept as 5_2_drt.odb. The repair reroutes the nets
# that it left with markers or below M7 over a lane, and its database takes
# the place of 5_2_route.odb ahead of the fill cells.
$(TOP_RESULTS)/5_2_drt.odb: $(TOP_RESULTS)/5_1_grt.odb
	$(TOP_ORFS_TREE) do-5_2_route
	mv $(TOP_RESULTS)/5_2_route.odb $@

$(TOP_RESULTS)/5_2_repair.odb: $(TOP_RESULTS)/5_2_drt.odb $(TOP_WORK)/repair.sha
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(CURDIR)/flow/top/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair

$(TOP_RESULTS)/5_route.odb: $(TOP_RESULTS)/5_2_repair.odb
	cp $< $(TOP_RESULTS)/5_2_route.odb
	$(TOP_ORFS_TREE) do-5_3_fillcell do-5_route do-5_route.sdc

$(TOP_RESULTS)/6_final.odb: $(TOP_RESULTS)/5_route.odb $(TOP_WORK)/final.sha
	$(TOP_ORFS_TREE) do-finish

$(TOP_RESULTS)/6_final.gds: $(TOP_RESULTS)/6_final.odb $(LANE_RESULTS)/6_final.gds
	$(TOP_ORFS_TREE) do-gds

.PHONY: top-cts top-route-repair top-route top-final top-gds top-clock-report
top-cts:   $(TOP_RESULTS)/4_cts.odb
top-route-repair: $(TOP_RESULTS)/5_2_repair.odb
top-route: $(TOP_RESULTS)/5_route.odb
top-final: $(TOP_RESULTS)/6_final.odb
top-gds:   $(TOP_RESULTS)/6_final.gds

# Clock table and slack of the final top, one corner a session
top-clock-report: $(TOP_RESULTS)/6_final.odb
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_slow CORNERS=slow
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(CURDIR)/flow/top/clock_report.tcl RUN_LOG_NAME_STEM=6_clock_fast CORNERS=fast

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------

TOP_LANE_RESULTS ?= $(CURDIR)/build/lane/results/asap7/minv_lane/base

TOP_CHECK = TOP_DB=$(TOP_RESULTS)/3_6_place_repair_timing.odb \
            LANE_FLOORPLAN_DB=$(TOP_LANE_RESULTS)/2_floorplan.odb \
            LANE_DB=$(TOP_LANE_RESULTS)/3_place.odb \
            openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

.PHONY: top-check top-check-case top-picture

top-check:
	$(TOP_CHECK)

# The bad settings in tests/cases must make the check fail.
top-check-case:
	if TOP_CONFIG=tests/cases/check_floorplan_bad/config.mk $(TOP_CHECK); then \
	  echo "check_floorplan passed a bad input"; exit 1; \
	else \
	  echo "check_floorplan failed on the bad input, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------

TOP_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

# From the final database by default
TOP_PICTURE_STAGE ?= 6_final
TOP_PICTURE_NAME   = $(if $(filter 6_final,$(TOP_PICTURE_STAGE)),final,place)

top-picture:
	$(TOP_ORFS) $(TOP_PICTURE_STAGE).odb.def
	PICTURE_DEF=$(TOP_RESULTS)/$(TOP_PICTURE_STAGE).odb.def \
	PICTURE_LEFS="$(TOP_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,L R SL,$(TOP_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(LANE_ABSTRACT_DIR)/minv_lane.lef" \
	PICTURE_OUT=runs/minv_top_$(TOP_PICTURE_NAME).png PICTURE_WIDTH=1200 \
	klayout -zz -r flow/top/picture.py
