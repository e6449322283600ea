# ============================================================================
# grt_pre.tcl -- lane routing layers, capacities and repair extent
# ============================================================================

# Layers
# The clock stays on M4 and above, where the resistance is lowest. Allowed
# on M2 and M3, the router put nearly all clock wire there, among the
# signals, and the store's scan paths missed hold by up to 420 ps at the
# route's estimate (run lane_grt_5). The leaves that this range sends
# round the SRAMs are routed again by the repair on the routed lane.
set_routing_layers -signal M2-M6
set_routing_layers -clock  M4-M6

# Capacities
# The first global route overflowed horizontally in and above the pin
# channel of the middle SRAM pair, where the placer packs the store's
# logic, with half of M2 held back. The reserve is kept small on every
# layer so that the channel's tracks can be used.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.15
set_global_routing_layer_adjustment M5 0.15
# Over the SRAMs only M6 runs horizontally, so M6 alone carries the store's
# buses across the row. On the mended lane 2,803 of the gcells still over
# capacity after five rounds lay over the SRAMs left of the centre, at 7
# tracks a gcell with 0.15 held back (run lane_grt_14).
set_global_routing_layer_adjustment M6 0.05

# Routes after repair and the route's checkpoint
# The stage routes the nets that each repair changes without
# -allow_congestion, and that call fails on any overflow left anywhere in
# the lane. The overflow that the first route leaves to the detailed router
# then ended the stage after its repair, with nothing written (run
# lane_grt_14), so the incremental routes take the option too. The first
# route also writes its segments and database before the repair starts, so
# that a later failure does not cost the route's hours. read_db and
# read_global_route_segments restore it. A checkpoint that cannot be written
# is reported and does not stop the stage.
if {[info commands ::stock_global_route] eq ""} {
  rename ::global_route ::stock_global_route
  proc ::global_route {args} {
    if {"-end_incremental" in $args && "-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    ::stock_global_route {*}$args
    if {"-start_incremental" ni $args && "-end_incremental" ni $args} {
      set checkpoint $::env(RESULTS_DIR)/5_1_grt_route
      if {[catch {write_global_route_segments $checkpoint.segments; write_db $checkpoint.odb} message]} {
        utl::warn FLW 7241 "grt_pre: no route checkpoint: $message"
      } else {
        utl::info FLW 7242 "grt_pre: route checkpoint $checkpoint.odb"
      }
    }
  }
}
