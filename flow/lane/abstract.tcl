# ============================================================================
# abstract.tcl -- lane views for the top, one corner a session
# ============================================================================

set corner $::env(ABSTRACT_CORNER)
set out    $::env(ABSTRACT_DIR)

foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
set stage [expr {[info exists ::env(ABSTRACT_STAGE)] ? $::env(ABSTRACT_STAGE) : "3_place"}]
read_db $::env(RESULTS_DIR)/$stage.odb

# Views after the tree
# With the tree built, the arcs carry the lane's own clock insertion, and
# the port budgets of the SDC count from its mean arrival. Before the tree
# the clocks are ideal and the arcs leave the insertion out. Wires are
# extracted once routed and estimated before.
set ::clock_tree_built [expr {$stage in {4_cts 5_1_grt 5_route 6_final}}]
read_sdc $out/minv_lane.views.sdc
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
if {$stage eq "6_final"} {
  read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
  estimate_parasitics -placement
}

write_timing_model -library_name minv_lane_$corner -cell_name minv_lane $out/minv_lane_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/minv_lane.lef
