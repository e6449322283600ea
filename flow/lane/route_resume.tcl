# ============================================================================
# route_resume.tcl -- lane route stage resumed from its route checkpoint
# ============================================================================

# The rest of the flow's global route stage, from the segments and database
# that the route hook writes after the first route (grt_pre.tcl)
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 5_1_grt_route.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE
read_global_route_segments $::env(RESULTS_DIR)/5_1_grt_route.segments

set res_aware ""
append_env_var res_aware ENABLE_RESISTANCE_AWARE -resistance_aware 0

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
log_cmd estimate_parasitics -global_routing
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Slew and capacitance
repair_design_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

# Setup and hold
log_cmd estimate_parasitics -global_routing
repair_timing_helper
log_cmd global_route -start_incremental
log_cmd detailed_placement
log_cmd global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

log_cmd global_route -start_incremental
recover_power_helper
log_cmd global_route -end_incremental {*}$res_aware \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_recover_power.rpt

log_cmd estimate_parasitics -global_routing
report_metrics 5 "global route"
source [file join $::env(SCRIPTS_DIR) "write_ref_sdc.tcl"]
write_guides $::env(RESULTS_DIR)/route.guide
source_step_tcl POST GLOBAL_ROUTE
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
