# ============================================================================
# place_repair.tcl -- setup repair on the placed lane
# ============================================================================

utl::set_metrics_stage "place_repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_5_place_dp.odb 2_floorplan.sdc

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc report_state { label } {
  puts "place repair $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  puts "place repair $label: [sta::max_slew_violation_count] pins over slew,\
    [sta::max_capacitance_violation_count] over capacitance"
}

report_state before

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Clocks are still ideal, so hold is left to the repair after the tree.
repair_timing -setup -setup_margin 0 -repair_tns 100 \
  -max_passes $::env(PLACE_REPAIR_PASSES) -verbose
report_state "after setup repair"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_state "after legalization"

orfs_write_db $::env(RESULTS_DIR)/3_6_place_repair.odb
