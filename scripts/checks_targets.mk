# ============================================================================
# checks_targets.mk -- specification targets that sign-off does not judge
# ============================================================================

# Final results and sign-off reports
FINAL_LANE_DIR ?= $(CURDIR)/build/lane/results/asap7/minv_lane/base
FINAL_TOP_DIR  ?= $(CURDIR)/build/top/results/asap7/minv_top/base
SIGNOFF_DIR    ?= $(CURDIR)/build/signoff

# Platform files
TARGET_PLATFORM  = $(FLOW_HOME)/platforms/asap7
TARGET_LEF_DIR   = $(TARGET_PLATFORM)/lef
TARGET_LIB_DIR   = $(TARGET_PLATFORM)/lib/NLDM

.PHONY: cell-mix-check cell-mix-case ir-sum-check ir-sum-case
.PHONY: flat-timing flat-timing-placed flat-timing-case

# ----------------------------------------------------------------------------
# Hold buffers and SLVT cells
# ----------------------------------------------------------------------------

# Final databases
FINAL_LANE_DB ?= $(FINAL_LANE_DIR)/6_final.odb
FINAL_TOP_DB  ?= $(FINAL_TOP_DIR)/6_final.odb

CELL_MIX = openroad -exit -no_splash -threads 1 scripts/check_cell_mix.tcl

cell-mix-check:
	LANE_DB=$(FINAL_LANE_DB) TOP_DB=$(FINAL_TOP_DB) $(CELL_MIX)

# The bad lane has too many hold buffers and SLVT cells, and must fail.
cell-mix-case:
	if CHECK_LEVELS=lane LANE_DB=tests/cases/cell_mix_bad/minv_lane.def \
	   CELL_LEFS="$(TARGET_LEF_DIR)/asap7_tech_1x_201209.lef $(foreach vt,R L SL,$(TARGET_LEF_DIR)/asap7sc7p5t_28_$(vt)_1x_220121a.lef)" \
	   $(CELL_MIX); then \
	  echo "check_cell_mix passed a bad input"; exit 1; \
	else \
	  echo "check_cell_mix failed on the bad input, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Summed IR drop
# ----------------------------------------------------------------------------

IR_TOP_REPORT  ?= $(SIGNOFF_DIR)/minv_top/report.json
IR_LANE_REPORT ?= $(SIGNOFF_DIR)/minv_lane/report.json

ir-sum-check:
	python3 scripts/check_ir_sum.py --top $(IR_TOP_REPORT) --lane $(IR_LANE_REPORT)

# The bad reports sum to 3.1% on VDD and lack the lane's VSS figure.
ir-sum-case:
	if python3 scripts/check_ir_sum.py --top tests/cases/ir_sum_bad/minv_top.report.json \
	     --lane tests/cases/ir_sum_bad/minv_lane.report.json; then \
	  echo "check_ir_sum passed a bad input"; exit 1; \
	else \
	  echo "check_ir_sum failed on the bad input, as it must"; \
	fi

# ----------------------------------------------------------------------------
# Flat timing and clock table
# ----------------------------------------------------------------------------

# Cell libraries of one corner. The SRAM has a single typical view, which
# serves both corners.
target_libs = $(foreach vt,L R SL,$(addprefix $(TARGET_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)VT_$(1)_nldm_211120.lib.gz INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  OA_$(vt)VT_$(1)_nldm_211120.lib.gz SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  SEQ_$(vt)VT_$(1)_nldm_220123.lib)) $(TARGET_LIB_DIR)/fakeram_256x128.lib

FLAT_LIBS_SLOW = $(call target_libs,SS)
FLAT_LIBS_FAST = $(call target_libs,FF)

# Final netlists and SPEF
FLAT_TOP_VERILOG    ?= $(FINAL_TOP_DIR)/6_final.v
FLAT_LANE_VERILOG   ?= $(FINAL_LANE_DIR)/6_final.v
FLAT_TOP_SPEF_SLOW  ?= $(FINAL_TOP_DIR)/6_final.spef
FLAT_TOP_SPEF_FAST  ?= $(FINAL_TOP_DIR)/6_final.spef
FLAT_LANE_SPEF_SLOW ?= $(FINAL_LANE_DIR)/6_final.spef
FLAT_LANE_SPEF_FAST ?= $(FINAL_LANE_DIR)/6_final.spef
FLAT_JOBS           ?= 2
FLAT_TABLE          ?= runs/flat_clock.rst

FLAT_TIMING = python3 scripts/flat_timing.py --jobs $(FLAT_JOBS) \
  --libs slow="$(FLAT_LIBS_SLOW)" --libs fast="$(FLAT_LIBS_FAST)"

flat-timing:
	$(FLAT_TIMING) --out build/flat/final --table $(FLAT_TABLE) \
	  --top-verilog $(FLAT_TOP_VERILOG) --lane-verilog $(FLAT_LANE_VERILOG) \
	  --top-spef slow=$(FLAT_TOP_SPEF_SLOW) --top-spef fast=$(FLAT_TOP_SPEF_FAST) \
	  --lane-spef slow=$(FLAT_LANE_SPEF_SLOW) --lane-spef fast=$(FLAT_LANE_SPEF_FAST)

# Placed levels have no SPEF. Their netlists and parasitics are written from
# the databases with the wire RC estimated from placement, and the slack
# is taken with ideal clocks, as the flow takes it before the tree.
PLACED_LANE_DB    ?= $(FINAL_LANE_DIR)/3_place.odb
PLACED_TOP_DB     ?= $(FINAL_TOP_DIR)/3_6_place_repair_timing.odb
LANE_ABSTRACT_DIR ?= $(CURDIR)/build/lane/abstract
PLACED_FLAT       = build/flat/placed
PLACED_TABLE      ?= $(PLACED_FLAT)/clock_table.rst

ESTIMATE_LEVEL = PLATFORM_DIR=$(TARGET_PLATFORM) openroad -exit -no_splash -threads 4 scripts/estimate_level.tcl

flat-timing-placed:
	mkdir -p $(PLACED_FLAT)
	LEVEL_DB=$(PLACED_LANE_DB) LEVEL_LIBS="$(FLAT_LIBS_SLOW)" \
	  LEVEL_VERILOG=$(PLACED_FLAT)/minv_lane.v LEVEL_SPEF=$(PLACED_FLAT)/minv_lane.spef \
	  $(ESTIMATE_LEVEL) > $(PLACED_FLAT)/estimate_lane.log
	LEVEL_DB=$(PLACED_TOP_DB) LEVEL_LIBS="$(FLAT_LIBS_SLOW) $(LANE_ABSTRACT_DIR)/minv_lane_slow.lib" \
	  LEVEL_VERILOG=$(PLACED_FLAT)/minv_top.v LEVEL_SPEF=$(PLACED_FLAT)/minv_top.spef \
	  $(ESTIMATE_LEVEL) > $(PLACED_FLAT)/estimate_top.log
	$(FLAT_TIMING) --out $(PLACED_FLAT) --table $(PLACED_TABLE) \
	  --parasitics estimated --clocks ideal \
	  --top-verilog $(PLACED_FLAT)/minv_top.v --lane-verilog $(PLACED_FLAT)/minv_lane.v \
	  --top-spef slow=$(PLACED_FLAT)/minv_top.spef --top-spef fast=$(PLACED_FLAT)/minv_top.spef \
	  --lane-spef slow=$(PLACED_FLAT)/minv_lane.spef --lane-spef fast=$(PLACED_FLAT)/minv_lane.spef

# The bad lane SPEF holds one net, so almost every lane driver is
# unannotated and the session must fail for that reason. It takes the
# netlists that flat-timing-placed writes, and ideal clocks, which keep the
# unannotated session to a few minutes.
flat-timing-case:
	test -f $(PLACED_FLAT)/minv_top.v -a -f $(PLACED_FLAT)/minv_lane.v
	mkdir -p build/flat/case
	if $(FLAT_TIMING) --out build/flat/case --sessions shift:slow --clocks ideal \
	     --top-verilog $(PLACED_FLAT)/minv_top.v --lane-verilog $(PLACED_FLAT)/minv_lane.v \
	     --top-spef slow=$(PLACED_FLAT)/minv_top.spef \
	     --lane-spef slow=tests/cases/flat_timing_bad/minv_lane.spef | tee build/flat/case/verdict.log; then \
	  echo "flat_timing passed a bad input"; exit 1; \
	elif grep -q "^FAIL parasitics" build/flat/case/verdict.log; then \
	  echo "flat_timing failed on the bad input, as it must"; \
	else \
	  echo "flat_timing failed, but not on the missing parasitics"; exit 1; \
	fi
