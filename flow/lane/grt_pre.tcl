# ============================================================================
# grt_pre.tcl -- lane routing layers, capacities and repair extent
# ============================================================================

# Layers
# Clocks may use M2 and M3 as well. The store's gated clock leaves stand in
# the SRAM pin channels, where the SRAMs block M4, and with clocks held to
# M4 to M6 the route took 58 of them up to 60 um out of their way
# (run lane_eco_1).
set_routing_layers -signal M2-M6
set_routing_layers -clock  M2-M6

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
