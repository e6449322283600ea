# ============================================================================
# fastroute.tcl -- top routing layers and global-route capacities
# ============================================================================

# Layers
# The clock stays on M5 and M6, so that the trunk, the only long horizontal
# clock net, takes M6 and the lane clock pins are met on their own layer.
set_routing_layers -signal M2-M7
set_routing_layers -clock  M5-M6

# Capacities
# M4 and M6, which carry the spine's buses, hold back a tenth of their
# tracks. With a quarter held back, the global route left 3,900 wires of
# overflow on them and sent spine nets over the lanes, where the detailed
# route shorted them to the lanes' M6 straps (run top_route_3).
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.25
set_global_routing_layer_adjustment M4 0.10
set_global_routing_layer_adjustment M5 0.25
set_global_routing_layer_adjustment M6 0.10
set_global_routing_layer_adjustment M7 0.25

# Trunk rule
# Once the tree exists, the trunk takes its wide rule and spacing in the
# global route as well. The tap nets keep the default rule, because the
# global router took the wide rule off all four for congestion, even when
# they were routed alone, and their wire is only a hop of about 6 um to
# each lane pin.
set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] ne "NULL"} {
  foreach net [$block getNets] {
    if {[regexp {^clk_trunk_} [$net getName]]} {
      assign_ndr -ndr clock_trunk -net [$net getName]
    }
  }
}
