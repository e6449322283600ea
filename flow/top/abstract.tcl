# ============================================================================
# abstract.tcl -- top views for integration, one corner a session
# ============================================================================

set corner $::env(ABSTRACT_CORNER)
set out    $::env(ABSTRACT_DIR)

# Libraries and design
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# Constraints and parasitics
# The port budgets count from the tree's mean arrival, which the SDC takes
# only once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $out/minv_top.views.sdc
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Timing model and abstract
write_timing_model -library_name minv_top_$corner -cell_name minv_top $out/minv_top_$corner.lib
write_abstract_lef -bloat_occupied_layers $out/minv_top.lef
