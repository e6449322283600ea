# ============================================================================
# Makefile -- implementation targets of Iliamna-MINV
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

.PHONY: FORCE
FORCE:

# ============================================================================
# Lane partition
# ============================================================================

include flow/lane/rtl.mk

LANE_CONFIG   = flow/lane/config.mk
LANE_WORK     = $(CURDIR)/build/lane
LANE_RESULTS  = $(LANE_WORK)/results/asap7/minv_lane/base
LANE_STAMPS   = $(LANE_WORK)/stamps
LANE_ABSTRACT = $(LANE_WORK)/abstract

# The platform sets its own DONT_USE_CELLS, so the list is given on the
# command line. DFFHQx4 has no scan twin. The flow's own stages run one at a
# time under make -j, since several stages named in one call have no order
# among themselves.
LANE_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*

LANE_ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(LANE_CONFIG) \
  WORK_HOME=$(LANE_WORK) \
  NUM_CORES=$(NUM_CORES) \
  DONT_USE_CELLS="$(LANE_DONT_USE)" \
  SHELL=/bin/bash .SHELLFLAGS="-o pipefail -c" \
  $(if $(MAC_UNITS),MAC_UNITS=$(MAC_UNITS)) \
  $(if $(LANE_RTL_OVERRIDE),LANE_RTL="$(LANE_RTL_OVERRIDE)")

LANE_SYNTH_INPUTS = $(if $(LANE_RTL_OVERRIDE),$(LANE_RTL_OVERRIDE),$(LANE_RTL)) \
  $(LANE_CONFIG) flow/lane/rtl.mk \
  constraints/minv_lane.flow.sdc constraints/minv_lane.impl.sdc flow/common/derate.tcl flow/common/scan_swap.tcl

LANE_FLOORPLAN_INPUTS = flow/common/outline.mk flow/lane/macros.tcl \
  flow/lane/tapcell.tcl flow/lane/pdn.tcl flow/lane/pins.tcl

LANE_PLACE_INPUTS = flow/lane/place.mk flow/common/scan_stitch.tcl flow/lane/global_place.tcl \
  flow/lane/place_band.tcl

# Content stamps
# A stamp is rewritten only when the content of its inputs or the
# settings named with it change, so a stage is redone for a real change
# and not for a new file date.
define content_stamp
$(LANE_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "$(3)"; } | sha256sum > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call content_stamp,synth,$(LANE_SYNTH_INPUTS),MAC_UNITS=$(MAC_UNITS) $(LANE_DONT_USE)))
$(eval $(call content_stamp,floorplan,$(LANE_FLOORPLAN_INPUTS),))
$(eval $(call content_stamp,place,$(LANE_PLACE_INPUTS),))

# Stages
$(LANE_RESULTS)/1_synth.odb: $(LANE_STAMPS)/synth.sha
	$(LANE_ORFS) clean_synth
	$(LANE_ORFS) synth
	grep -E "Number of cells|Chip area" $(LANE_WORK)/reports/asap7/minv_lane/base/synth_stat.txt | tail -2

$(LANE_RESULTS)/2_floorplan.odb: $(LANE_RESULTS)/1_synth.odb $(LANE_STAMPS)/floorplan.sha
	$(LANE_ORFS) do-floorplan

$(LANE_RESULTS)/3_3_place_gp.odb: $(LANE_RESULTS)/2_floorplan.odb $(LANE_STAMPS)/place.sha
	@mkdir -p $(LANE_WORK)/scan
	$(LANE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

# Placement ends with a setup repair at the placement's estimate, and the
# repaired database stands as 3_place.
LANE_PLACE_REPAIR_PASSES = 10

$(eval $(call content_stamp,place_repair,flow/lane/place_repair.tcl,PLACE_REPAIR_PASSES=$(LANE_PLACE_REPAIR_PASSES)))

$(LANE_RESULTS)/3_place.odb: $(LANE_RESULTS)/3_3_place_gp.odb $(LANE_STAMPS)/place_repair.sha
	$(LANE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place.sdc
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair \
	  PLACE_REPAIR_PASSES=$(LANE_PLACE_REPAIR_PASSES)
	cp $(LANE_RESULTS)/3_6_place_repair.odb $@

LANE_CTS_INPUTS   = flow/lane/layout.mk flow/lane/cts.tcl flow/lane/cts_post.tcl \
  flow/lane/scan_restitch.tcl
LANE_ROUTE_INPUTS = flow/lane/layout.mk flow/lane/grt_pre.tcl

$(eval $(call content_stamp,cts,$(LANE_CTS_INPUTS),))
# Setup repair at the global route's estimate works on the worst 5% of the
# failing endpoints. Over all of them it took about 2.5 hours for 3,890
# rounds, and the worst slack had levelled off at -54.4 ps after about
# 3,000 (run lane_grt_11).
LANE_GRT_TNS_PERCENT = 5

$(eval $(call content_stamp,route,$(LANE_ROUTE_INPUTS),TNS_END_PERCENT=$(LANE_GRT_TNS_PERCENT)))
# The route stops before a round that would end past its budget, so that
# it writes its database within the session that started it, with time
# left to record it.
LANE_DRT_HOURS = 5.0

$(eval $(call content_stamp,detail_route,flow/lane/detail_route.tcl,DETAILED_ROUTE_HOURS=$(LANE_DRT_HOURS)))
$(eval $(call content_stamp,abstract,flow/lane/abstract.tcl constraints/minv_lane.flow.sdc,))

$(LANE_RESULTS)/4_cts.odb: $(LANE_RESULTS)/3_place.odb $(LANE_STAMPS)/cts.sha
	$(LANE_ORFS) do-cts

$(LANE_RESULTS)/5_1_grt.odb: $(LANE_RESULTS)/4_cts.odb $(LANE_STAMPS)/route.sha
	$(LANE_ORFS) do-5_1_grt TNS_END_PERCENT=$(LANE_GRT_TNS_PERCENT)

# The route hook writes a checkpoint after the first route. When the stage
# fails later, this target runs the rest of it from the checkpoint, which
# must be newer than the tree database and the route settings.
lane-grt-resume: $(LANE_STAMPS)/route.sha
	test $(LANE_RESULTS)/5_1_grt_route.segments -nt $(LANE_RESULTS)/4_cts.odb
	test $(LANE_RESULTS)/5_1_grt_route.odb -nt $(LANE_STAMPS)/route.sha
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/route_resume.tcl RUN_LOG_NAME_STEM=5_1_grt_resume \
	  TNS_END_PERCENT=$(LANE_GRT_TNS_PERCENT)

# The lane's own detailed route script bounds the router's memory. The
# router keeps its markers in memory only, so the whole route runs in one
# session. OpenROAD reads its script as it runs, so the route runs a copy:
# an edit of the checkout ended run lane_drt_7 after its last round, before
# it wrote anything.
$(LANE_RESULTS)/5_2_drt.odb: $(LANE_RESULTS)/5_1_grt.odb $(LANE_STAMPS)/detail_route.sha
	@mkdir -p $(LANE_WORK)/scripts
	cp flow/lane/detail_route.tcl $(LANE_WORK)/scripts/detail_route.tcl
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_WORK)/scripts/detail_route.tcl RUN_LOG_NAME_STEM=5_2_route \
	  DETAILED_ROUTE_HOURS=$(LANE_DRT_HOURS)

# Reroute of the nets that the detailed route's markers name, with repair
# rounds after it, within its own time budget. It runs a copy of its
# script for the same reason as the route.
LANE_REPAIR_HOURS = 1.0

$(eval $(call content_stamp,route_repair,flow/lane/route_repair.tcl,ROUTE_REPAIR_HOURS=$(LANE_REPAIR_HOURS)))

$(LANE_RESULTS)/5_2_repair.odb: $(LANE_RESULTS)/5_2_drt.odb $(LANE_STAMPS)/route_repair.sha
	@mkdir -p $(LANE_WORK)/scripts
	cp flow/lane/route_repair.tcl $(LANE_WORK)/scripts/route_repair.tcl
	$(LANE_ORFS) run RUN_SCRIPT=$(LANE_WORK)/scripts/route_repair.tcl RUN_LOG_NAME_STEM=5_2_repair \
	  ROUTE_REPAIR_HOURS=$(LANE_REPAIR_HOURS)

# Threshold-voltage swaps on the routed lane, timed with the extraction that
# sign-off uses. A swap keeps the cell's layout and pins, so no net is
# routed again.
LANE_SWAP_SETTINGS = ECO_SWAP_INPUT=5_2_drt ECO_SWAP_MARGIN=0 ECO_SWAP_TNS_PERCENT=5 ECO_SWAP_PASSES=10

$(eval $(call content_stamp,swap,flow/lane/eco_swap.tcl,$(LANE_SWAP_SETTINGS)))

$(LANE_RESULTS)/5_2_swap.odb: $(LANE_RESULTS)/5_2_drt.odb $(LANE_STAMPS)/swap.sha
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/eco_swap.tcl RUN_LOG_NAME_STEM=5_2_swap $(LANE_SWAP_SETTINGS)

# The routed database that goes on to the fill and the final stages. The
# swap took the routed lane from -167.3 to -87.1 ps (run lane_swap_1);
# LANE_ROUTED=5_2_drt or 5_2_repair selects the others.
LANE_ROUTED ?= 5_2_swap

$(LANE_RESULTS)/5_route.odb: $(LANE_RESULTS)/$(LANE_ROUTED).odb
	cp $< $(LANE_RESULTS)/5_2_route.odb
	$(LANE_ORFS) do-5_3_fillcell do-5_route do-5_route.sdc

# Repair on the routed lane, then a detailed route of the nets it changed.
# The repair's route has not yet converged (run lane_eco_1), so its
# database does not feed the final stages.
include flow/lane/eco.mk
$(eval $(call content_stamp,eco,flow/lane/eco_clock.tcl flow/lane/eco_repair.tcl,$(LANE_ECO_REPAIR_SETTINGS)))
$(eval $(call content_stamp,eco_route,flow/lane/eco_route.tcl,$(LANE_ECO_ROUTE_SETTINGS)))

$(LANE_RESULTS)/5_2_eco.odb: $(LANE_RESULTS)/5_2_drt.odb $(LANE_STAMPS)/eco.sha
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/eco_clock.tcl RUN_LOG_NAME_STEM=5_2_eco_clock $(LANE_ECO_REPAIR_SETTINGS)
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/eco_repair.tcl RUN_LOG_NAME_STEM=5_2_eco_repair $(LANE_ECO_REPAIR_SETTINGS)

$(LANE_RESULTS)/5_2_eco_route.odb: $(LANE_RESULTS)/5_2_eco.odb $(LANE_STAMPS)/eco_route.sha
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/eco_route.tcl RUN_LOG_NAME_STEM=5_2_eco_route $(LANE_ECO_ROUTE_SETTINGS)

$(LANE_RESULTS)/6_final.odb: $(LANE_RESULTS)/5_route.odb
	$(LANE_ORFS) do-finish

$(LANE_RESULTS)/6_final.gds: $(LANE_RESULTS)/6_final.odb
	$(LANE_ORFS) do-gds

.PHONY: lane-synth lane-floorplan lane-place lane-abstract lane-ci lane-paths lane-picture lane-cts lane-grt lane-grt-resume lane-drt lane-route-repair lane-swap lane-eco lane-eco-route lane-route lane-final lane-gds
lane-synth: $(LANE_RESULTS)/1_synth.odb
lane-floorplan: $(LANE_RESULTS)/2_floorplan.odb
lane-place: $(LANE_RESULTS)/3_place.odb
lane-cts: $(LANE_RESULTS)/4_cts.odb
lane-grt: $(LANE_RESULTS)/5_1_grt.odb
lane-drt: $(LANE_RESULTS)/5_2_drt.odb
lane-route-repair: $(LANE_RESULTS)/5_2_repair.odb
lane-swap: $(LANE_RESULTS)/5_2_swap.odb
lane-eco: $(LANE_RESULTS)/5_2_eco.odb
lane-eco-route: $(LANE_RESULTS)/5_2_eco_route.odb
lane-route: $(LANE_RESULTS)/5_route.odb
lane-final: $(LANE_RESULTS)/6_final.odb
lane-gds: $(LANE_RESULTS)/6_final.gds

# Views for the top
# One corner a session, from an SDC without the port driving cell, which
# write_timing_model would otherwise count into every arc.
# The views come from the routed lane; LANE_VIEW_STAGE=3_place gives early
# views from the placed one.
LANE_VIEW_STAGE ?= 6_final

$(LANE_ABSTRACT)/minv_lane_slow.lib $(LANE_ABSTRACT)/minv_lane_fast.lib $(LANE_ABSTRACT)/minv_lane_typical.lib $(LANE_ABSTRACT)/minv_lane.lef &: $(LANE_RESULTS)/$(LANE_VIEW_STAGE).odb $(LANE_STAMPS)/abstract.sha
	@mkdir -p $(LANE_ABSTRACT)
	grep -v set_driving_cell constraints/minv_lane.flow.sdc > $(LANE_ABSTRACT)/minv_lane.views.sdc
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_slow \
	  ABSTRACT_STAGE=$(LANE_VIEW_STAGE) CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_DIR=$(LANE_ABSTRACT)
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_fast \
	  ABSTRACT_STAGE=$(LANE_VIEW_STAGE) CORNERS=fast ABSTRACT_CORNER=fast ABSTRACT_DIR=$(LANE_ABSTRACT)
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_typical \
	  ABSTRACT_STAGE=$(LANE_VIEW_STAGE) CORNERS=typical ABSTRACT_CORNER=typical ABSTRACT_DIR=$(LANE_ABSTRACT)

lane-abstract: $(LANE_ABSTRACT)/minv_lane_slow.lib $(LANE_ABSTRACT)/minv_lane_fast.lib $(LANE_ABSTRACT)/minv_lane_typical.lib $(LANE_ABSTRACT)/minv_lane.lef

# Worst setup paths of the placed lane
lane-paths: $(LANE_RESULTS)/3_place.odb
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/report_paths.tcl RUN_LOG_NAME_STEM=paths \
	  PATH_STAGE=3_place PATH_FILE=$(LANE_WORK)/paths_3_place.txt

# Layout picture of the lane, from the final database by default
LANE_PICTURE_STAGE ?= 6_final
LANE_PICTURE_NAME   = $(if $(filter 3_place,$(LANE_PICTURE_STAGE)),place,final)

lane-picture: $(LANE_RESULTS)/$(LANE_PICTURE_STAGE).odb flow/lane/picture.py
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/write_def.tcl RUN_LOG_NAME_STEM=picture_def \
	  DEF_STAGE=$(LANE_PICTURE_STAGE) DEF_FILE=$(LANE_WORK)/picture/$(LANE_PICTURE_STAGE).def
	klayout -zz -r flow/lane/picture.py -rd def=$(LANE_WORK)/picture/$(LANE_PICTURE_STAGE).def \
	  -rd lefs="$$(cat $(LANE_WORK)/picture/$(LANE_PICTURE_STAGE).lefs)" \
	  -rd out=runs/minv_lane_$(LANE_PICTURE_NAME).png

# CI: through global placement, then the constraint, macro and supply checks
lane-ci: $(LANE_RESULTS)/3_3_place_gp.odb
	rm -f $(LANE_WORK)/ci/ci_check.pass
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/ci_check.tcl RUN_LOG_NAME_STEM=ci_check \
	  CI_DIR=$(LANE_WORK)/ci
	test -f $(LANE_WORK)/ci/ci_check.pass

# ============================================================================
# Top level
# ============================================================================

-include flow/top/top.mk
include flow/views.mk

# ============================================================================
# Targets that sign-off does not judge
# ============================================================================

include scripts/checks_targets.mk
include scripts/checks_sim.mk

# ============================================================================
# Sign-off
# ============================================================================

# Every level from the sources to GDS, the views of the routed lane for the
# top, sign-off of both levels in every mode, then the project's own checks.
# A failing step stops the run; the README and runs/ record its result.
SIGNOFF_OUT = $(CURDIR)/build/signoff

.PHONY: signoff signoff-lane signoff-top signoff-checks

signoff-lane: lane-gds
	signoff run signoff/minv_lane.toml --out $(SIGNOFF_OUT)/minv_lane

signoff-top: lane-abstract top-gds
	signoff run signoff/minv_top.toml --out $(SIGNOFF_OUT)/minv_top

signoff-checks:
	$(MAKE) --no-print-directory scan-sim reset-sim
	$(MAKE) --no-print-directory cell-mix-check flat-timing ir-sum-check

signoff:
	$(MAKE) --no-print-directory signoff-lane
	$(MAKE) --no-print-directory signoff-top
	$(MAKE) --no-print-directory signoff-checks

# ============================================================================
# Continuous integration
# ============================================================================

CI_OUT        = $(CURDIR)/build/ci
CI_LANE_VIEWS = $(LANE_WORK)/abstract_gp

.PHONY: test test-function test-layout test-bench test-mutants test-lane-early test-top-early test-floorplan

# The bench and mutants run beside the lane flow. The mutant analysis of
# the top alone takes about 25 minutes and 27 GB, so the two groups run side
# by side and the steps within each in turn.
test:
	$(MAKE) --no-print-directory -j 2 test-function test-layout
	@echo "make test: every step passed"

test-function:
	$(MAKE) --no-print-directory test-bench
	$(MAKE) --no-print-directory test-mutants

test-layout:
	$(MAKE) --no-print-directory lane-ci
	$(MAKE) --no-print-directory test-lane-early
	$(MAKE) --no-print-directory test-floorplan
	$(MAKE) --no-print-directory test-top-early

test-bench:
	signoff run signoff/minv_top.toml --only lock,design,bench,coverage --out $(CI_OUT)/top_bench
	signoff run signoff/minv_lane.toml --only lock,design,bench,coverage --out $(CI_OUT)/lane_bench

test-mutants:
	signoff run signoff/minv_top.toml --only mutants --out $(CI_OUT)/top_mutants
	signoff run signoff/minv_lane.toml --only mutants --out $(CI_OUT)/lane_mutants

test-lane-early: lane-ci
	signoff run signoff/minv_lane.toml --early $(LANE_RESULTS)/3_3_place_gp.odb --out $(CI_OUT)/lane_early

# The floorplan script on the globally placed lane, then on bad settings,
# where it must fail on exactly the items that the settings break.
CHECK_LANE = CHECK_LEVELS=lane LANE_DB_GLOBAL=1 \
  LANE_FLOORPLAN_DB=$(LANE_RESULTS)/2_floorplan.odb \
  LANE_DB=$(LANE_RESULTS)/3_3_place_gp.odb \
  openroad -exit -no_splash -threads 1 scripts/check_floorplan.tcl

test-floorplan: lane-ci
	$(CHECK_LANE)
	@mkdir -p $(CI_OUT)
	if LANE_CONFIG=tests/cases/check_floorplan_bad/lane_config.mk \
	  OUTLINE_CONFIG=tests/cases/check_floorplan_bad/outline.mk \
	  $(CHECK_LANE) > $(CI_OUT)/check_floorplan_bad.log 2>&1; then \
	  echo "check_floorplan passed a bad input"; exit 1; \
	fi
	grep -q "^FAIL lane routing layer" $(CI_OUT)/check_floorplan_bad.log
	grep -q "^FAIL lane utilization setting" $(CI_OUT)/check_floorplan_bad.log
	grep -q "^FAIL strip outline setting" $(CI_OUT)/check_floorplan_bad.log
	grep -q "^FAIL lane die" $(CI_OUT)/check_floorplan_bad.log
	@echo "check_floorplan failed on the bad lane settings, as it must"

# The top is not placed in CI. Its early check reads the synthesized
# netlist, with lane views written from the globally placed lane.
test-top-early: lane-ci
	@mkdir -p $(CI_LANE_VIEWS)
	grep -v set_driving_cell constraints/minv_lane.flow.sdc > $(CI_LANE_VIEWS)/minv_lane.views.sdc
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_gp_slow \
	  ABSTRACT_STAGE=3_3_place_gp CORNERS=slow ABSTRACT_CORNER=slow ABSTRACT_DIR=$(CI_LANE_VIEWS)
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_gp_fast \
	  ABSTRACT_STAGE=3_3_place_gp CORNERS=fast ABSTRACT_CORNER=fast ABSTRACT_DIR=$(CI_LANE_VIEWS)
	$(LANE_ORFS) run RUN_SCRIPT=flow/lane/abstract.tcl RUN_LOG_NAME_STEM=abstract_gp_typical \
	  ABSTRACT_STAGE=3_3_place_gp CORNERS=typical ABSTRACT_CORNER=typical ABSTRACT_DIR=$(CI_LANE_VIEWS)
	$(MAKE) --no-print-directory top-synth LANE_ABSTRACT_DIR=$(CI_LANE_VIEWS) TOP_WORK=$(CI_OUT)/top
	signoff run signoff/minv_top.toml -D lane_views=$(CI_LANE_VIEWS) \
	  --early $(CI_OUT)/top/results/asap7/minv_top/base/1_2_yosys.v --out $(CI_OUT)/top_early
