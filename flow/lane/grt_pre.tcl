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
set_global_routing_layer_adjustment M6 0.15
