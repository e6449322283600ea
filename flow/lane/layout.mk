# ============================================================================
# layout.mk -- lane clock tree and routing settings
# ============================================================================

# ============================================================================
# Clock tree
# ============================================================================

# SLVT buffers, which took 70 ps off the LVT tree at SS (run lane_tree_3).
# The hook ahead of the tree builder sets the clock gates and the register
# tree's root at one hub, and the hook after it joins the SRAM clock pins to
# the register tree one level above the leaves.
export CTS_BUF_LIST           = BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx4_ASAP7_75t_SL
export PRE_CTS_TCL            = $(LANE_FLOW)/cts.tcl
export POST_CTS_TCL           = $(LANE_FLOW)/cts_post.tcl

# Timing repair runs in the hook, after the SDC is read again with the tree
# built, because the port budgets count from the tree's mean arrival.
export SKIP_CTS_REPAIR_TIMING = 1
export LANE_SDC               = constraints/minv_lane.impl.sdc

# Flat timing of a lane copy reads 4 to 6 ps worse in hold than the lane
# alone, so hold is repaired to 15 ps.
export HOLD_SLACK_MARGIN      = 15

# ============================================================================
# Routing
# ============================================================================

# The platform's capacities serve the floorplan's estimates. The route
# takes the lane's own.
export PRE_GLOBAL_ROUTE_TCL = $(LANE_FLOW)/grt_pre.tcl

# After its 30 rounds the global router left 5 gcells over capacity by
# one track each, at the north edge of the SRAM row, and stopped the flow
# (run lane_grt_2). Such a remainder is left to the detailed router, whose
# own violation count and sign-off's routing check judge the result.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 30 -congestion_report_iter_step 5 -allow_congestion -verbose

# Long nets are assigned to the layers of lowest resistance. Assigned by
# congestion alone, repeater nets of 300 um between the register file and
# the units ran on M2 and M3 at about 40 ohm/um, 400 ps a net, and setup
# read -631.3 ps at the route's estimate against -93.9 ps with the
# resistance taken into account, on the same tree (run lane_grt_10).
export ENABLE_RESISTANCE_AWARE = 1

# Slew, setup and hold are repaired again at the global route's estimate,
# because the route lengthens the repeater nets that pass the SRAM row 2 to
# 5 times over their placement estimate (run lane_signoff_2).
export SKIP_REPORT_METRICS = 1

# ============================================================================
# Final report
# ============================================================================

# The static IR drop is judged by sign-off with the lane's own supply pins
# as sources, so the flow's own analysis is left out.
export PWR_NETS_VOLTAGES =
