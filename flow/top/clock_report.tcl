# ============================================================================
# clock_report.tcl -- final clock table and slack at one corner
# ============================================================================

# Design at one corner
# One corner only is loaded, as in sign-off, with the committed constraints
# and none of the flow's exceptions. With both corners in one session the
# latency of aclk, which is generated from clk, mixes the two.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(TOP_SDC)
read_spef $::env(RESULTS_DIR)/6_final.spef

source [file join [file dirname [info script]] clock_table.tcl]
source [file join [file dirname [info script]] slack.tcl]

# The arrivals are read pin by pin, so the timing graph is built first.
sta::worst_slack_cmd max

# Tables and worst paths
set corner $::env(CORNERS)
top_clock_table "Final clock arrival at the $corner corner alone, in ps, late and early" \
  $::env(REPORTS_DIR)/6_clock_$corner.rpt
top_trunk_table "Trunk at the $corner corner alone, extracted" $::env(REPORTS_DIR)/6_trunk_$corner.rpt
top_report_slack "Final slack at the $corner corner alone, committed constraints" \
  $::env(REPORTS_DIR)/6_slack_$corner.rpt
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
