# ============================================================================
# report_paths.tcl -- worst setup paths of the placed lane
# ============================================================================

# Writes one line per failing endpoint (up to PATH_COUNT): slack, data
# arrival, logic depth (cells between the launching and the capturing
# register), start and end pin. Slow corner only, with placement
# parasitics.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/$::env(PATH_STAGE).odb
read_sdc $::env(RESULTS_DIR)/$::env(PATH_STAGE).sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set count [expr {[info exists ::env(PATH_COUNT)] ? $::env(PATH_COUNT) : 500}]
set out   [open $::env(PATH_FILE) w]
puts $out "# slack_ps arrival_ps depth start end"

report_worst_slack -max -digits 1
report_tns -digits 1

foreach path_end [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -slack_max 0] {
  set path  [$path_end path]
  set pins  [$path pins]
  set cells {}
  foreach pin $pins {
    set cell [get_full_name [$pin instance]]
    if {[lindex $cells end] ne $cell} {
      lappend cells $cell
    }
  }
  set depth [expr {max([llength $cells] - 2, 0)}]
  puts $out [format "%.1f %.1f %d %s %s" \
    [sta::time_sta_ui [$path_end slack]] [sta::time_sta_ui [$path_end data_arrival_time]] \
    $depth [get_full_name [lindex $pins end]] [get_full_name [$path_end pin]]]
}
close $out
