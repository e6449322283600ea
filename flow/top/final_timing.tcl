# ============================================================================
# final_timing.tcl -- slack at each corner on the extracted parasitics
# ============================================================================

# The parasitics are read again for each corner, because the final report
# reads them for one corner only.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# Slack table
source [file join [file dirname [info script]] slack.tcl]
top_report_slack "After detailed route, extracted, both corners in one session" \
  $::env(REPORTS_DIR)/6_final_slack.rpt
