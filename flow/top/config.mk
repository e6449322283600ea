# ============================================================================
# config.mk -- ORFS settings of the top level minv_top
# ============================================================================

TOP_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR  := $(abspath $(TOP_FLOW_DIR)/../..)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export PLATFORM           = asap7
export DESIGN_NAME        = minv_top
export DESIGN_NICKNAME    = minv_top

TOP_RTL = minv_top.sv \
          minv_axil_regs.sv \
          minv_ctrl_ring.sv \
          minv_gram_dispatch.sv \
          minv_wgt_read.sv \
          minv_clkdiv.sv \
          minv_reset_sync.sv \
          minv_icg.sv

export VERILOG_FILES      = $(addprefix $(PROJECT_DIR)/rtl/,$(TOP_RTL))
export SDC_FILE           = $(PROJECT_DIR)/constraints/minv_top.func.sdc
export SYNTH_HDL_FRONTEND = slang

# Scan controls stay free in the flow, so that shift paths get hold repair
# together with the functional ones.
export SCAN_CONTROLS_FREE = 1

# ----------------------------------------------------------------------------
# Lane views
# ----------------------------------------------------------------------------

# The lane is a hardened block. Its RTL stays out of this synthesis, which
# takes minv_lane from the Liberty view as a black box.
export LANE_ABSTRACT_DIR ?= $(PROJECT_DIR)/build/lane/abstract
export LANE_LEF           = $(LANE_ABSTRACT_DIR)/minv_lane.lef
# From the tree on, top.mk points LANE_LIB_DIR at lane views that carry the
# lane's own clock insertion.
LANE_LIB_DIR             ?= $(LANE_ABSTRACT_DIR)
LANE_LIB_SLOW             = $(LANE_LIB_DIR)/minv_lane_slow.lib
LANE_LIB_FAST             = $(LANE_LIB_DIR)/minv_lane_fast.lib

export ADDITIONAL_LEFS    = $(LANE_LEF)
export ADDITIONAL_LIBS    = $(LANE_ABSTRACT_DIR)/minv_lane_slow.lib

# ----------------------------------------------------------------------------
# Corners and cells
# ----------------------------------------------------------------------------

export CORNER             = WC
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(LANE_LIB_SLOW)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(LANE_LIB_FAST)

# LVT comes first, so flops and clock buffers are LVT.
export ASAP7_USE_VT       = LVT RVT SLVT

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

export SYNTH_HIERARCHICAL = 0

# The stock adder map gives ripple chains of half adders, which missed the
# 833 ps cycle by 840 ps on the update counter. Yosys's own adders and ABC's
# delay script serve instead, as in the lane.
export SYNTH_ARGS         = -noabc
export ADDER_MAP_FILE    :=
export ABC_AREA           = 0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains 32 to 34 take the clk registers of the top and chain 35 its aclk
# registers. The divider must keep dividing in shift, and the reset
# synchronizers must not end or carry a chain, so both stay plain flops.
# The registers at each end of the lane chains are stages of those chains
# and stay plain flops as well.
export SCAN_EXCLUDE          = u_clkdiv.aclk_q* *reset_sync* lane_scan_in_q* lane_scan_out_q*
export SCAN_CHAINS           = clk:32-34 aclk:35-35
export SCAN_ORDER            = strip
export SCAN_CHAIN_FILE       = $(WORK_HOME)/scan/minv_top.chains
export POST_SYNTH_TCL        = $(PROJECT_DIR)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/common/scan_stitch.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Gaps of the strip in um, between lanes and to the die edge
export FLOORPLAN_MARGIN_WEST_EAST   = 12
export FLOORPLAN_MARGIN_NORTH_SOUTH = 4
export FLOORPLAN_SPINE              = 12
export FLOORPLAN_CHANNEL            = 10

include $(PROJECT_DIR)/flow/common/outline.mk
export DIE_AREA             = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
export CORE_AREA            = $(TOP_CORE)

export IO_CONSTRAINTS       = $(TOP_FLOW_DIR)/pins.tcl
export MACRO_PLACEMENT_TCL  = $(TOP_FLOW_DIR)/floorplan.tcl
export PDN_TCL              = $(TOP_FLOW_DIR)/pdn.tcl

# Rows and placement keep 1 um clear of every lane edge, so that the lane
# pins on M5 stay reachable from the spine. Above and below the lanes the
# rows keep one row more: the grid's M5 straps stop short of the spine's
# outer rails, whose VSS then fed its cells only through 180 um of M2 rail
# (706 mV of drop in sign-off of run top_route_3). The outer rails are now
# VDD rails, which the straps reach.
export MACRO_ROWS_HALO_X    = 1.08
export MACRO_ROWS_HALO_Y    = 1.35
export MACRO_PLACE_HALO     = 1.08 1.08

export PLACE_PINS_ARGS      = -min_distance 0.1
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pin_straps.tcl

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The Gram dispatcher packed itself into the spine at x 450 to 500 um, where
# M2 overflowed by 2,400 at a density of 0.55. At 0.35 it spreads along the
# spine, and the overflow of the global route fell from 5,776 to 1,973
# (run top_grt_9).
export PLACE_DENSITY        = 0.35

# The cells can only go to the spine, the channels and the margins.
# Routability inflation grew them by 330% there, and the placement then
# stalled at an overflow of 0.3 for 3,000 iterations, so congestion is
# judged at the global route instead.
export GPL_ROUTABILITY_DRIVEN = 0

# With the mended lane's views the timing-driven placement's first buffering
# added 36% to the cell area, after which the placement diverged (wirelength
# 17 times larger), and its second buffering inserted 120,348 buffers and
# crashed the tool. Without it the placement converges in 2 minutes (run
# top_grt_10), and the repair after placement works on the timing.
export GPL_TIMING_DRIVEN    = 0

export TNS_END_PERCENT      = 100

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The trunk is built by script along the spine, and the tree builder only
# adds the subtrees below the taps.
export PRE_CTS_TCL            = $(TOP_FLOW_DIR)/cts.tcl
export POST_CTS_TCL           = $(TOP_FLOW_DIR)/cts_post.tcl

# SLVT repeaters on the triple-width M6 trunk, spaced for the extraction's
# RC of single-width M6 with the trunk's keep-out (12.8 ohm/um, 0.10 fF/um).
# With the BUFx16f's drive of 0.27 kohm, input of 2.3 fF and intrinsic delay
# t0 of 15 to 20 ps at SS, sqrt((t0 + R Cin) / (0.38 r c)) gives 179 to
# 206 um, and a repeated wire timed in STA is flat within 1% from 160 to
# 230 um. Any spacing from 185 to 246 um cuts the root run into four pieces,
# the half runs into two and the column runs into one. The branch, west-end
# and subtree roots are LVT.
export TOP_TRUNK_BUFFER       = BUFx16f_ASAP7_75t_SL
export TOP_TRUNK_SPACING      = 210
export TOP_ROOT_BUFFER        = BUFx16f_ASAP7_75t_L

# Column 0 registers west of this x (um) form the west-end group, which
# shares its branch with the divider.
export TOP_WEST_REGISTERS_X   = 150

# Delay stages of the subtrees, about 20 ps each at SS
export TOP_DELAY_BUFFER       = BUFx2_ASAP7_75t_L
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx4_ASAP7_75t_L
export CTS_CLUSTER_SIZE       = 20
export CTS_CLUSTER_DIAMETER   = 50

# Timing repair runs in the hook, after the SDC is read again with the tree
# built, because the port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export TOP_SDC                = $(SDC_FILE)
export HOLD_SLACK_MARGIN      = 15

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

export MIN_ROUTING_LAYER    = M2
export MAX_ROUTING_LAYER    = M7

# The layers and capacities are set again ahead of the global route, so
# that a change needs no new floorplan.
export FASTROUTE_TCL        = $(TOP_FLOW_DIR)/fastroute.tcl
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl

# An overflow left after the global route is reported, and the detailed
# route is left to resolve it, so that its violations can be read. Ten
# rip-up rounds are run. In a route of 30, the overflow swung from 86,309
# after 5 rounds to 21,086 after 10 and 174,499 after 15, at a minute a
# round.
export GLOBAL_ROUTE_ARGS    = -congestion_iterations 10 -allow_congestion -verbose

# Timing is repaired after the tree only, because every repair after the
# global route needs an incremental route, and with the top's overflow one
# ran over 12 minutes. Antennas are repaired after the detailed route.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

export PRE_DETAIL_ROUTE_TCL         = $(TOP_FLOW_DIR)/detail_route.tcl

# The detailed route stops after four rounds and the route repair takes the
# nets left with markers. Below 100 markers the router's later rounds route
# whole guides of the marked nets, and on the spine one such worker held
# the fifth round at 20% for 25 to 30 minutes on one thread until the run
# was stopped (runs top_clock_3 and top_route_9).
export DETAILED_ROUTE_END_ITERATION = 3

# The route repair runs three rounds. Its fourth routes whole guides of
# the marked nets and held the repair at 10% for 14 minutes (run
# top_route_10).
export ROUTE_REPAIR_END_ITERATION = 2

export SKIP_REPORT_METRICS  = 1

# ----------------------------------------------------------------------------
# Final
# ----------------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL  = $(TOP_FLOW_DIR)/final_report.tcl
export POST_FINAL_REPORT_TCL = $(TOP_FLOW_DIR)/final_timing.tcl

# The routed lane's GDS is merged into the top's. Its SRAMs stay empty
# cells, as in the lane's own GDS, since the kit draws no fakeram.
LANE_GDS                    ?= $(PROJECT_DIR)/build/lane/results/asap7/minv_lane/base/6_final.gds
export ADDITIONAL_GDS        = $(LANE_GDS)
export GDS_ALLOW_EMPTY       = fakeram.*
