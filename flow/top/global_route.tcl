# ============================================================================
# global_route.tcl -- global route of the placed top, spine demand
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_6_place_repair_timing.odb 3_place.sdc

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------

source $::env(FASTROUTE_TCL)

# Overflow is reported, not fatal, because this route only measures the
# spine before the clock trunk exists. Ten rip-up rounds show where the
# overflow stays without the hour that fifty take.
global_route -allow_congestion -verbose -congestion_iterations 10 \
  -congestion_report_file $::env(REPORTS_DIR)/3_7_place_grt_congestion.rpt

orfs_write_db $::env(RESULTS_DIR)/3_7_place_grt.odb

# Estimated slack
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -max -digits 1

# ----------------------------------------------------------------------------
# Spine demand
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spine and lane columns
set spine_bottom 0
set spine_top    [[$block getDieArea] yMax]
set columns      {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "minv_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    lappend columns [list [$box xMin] [$box xMax]]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
}
set columns [lsort -integer -index 0 $columns]

# Cuts at column and channel middles
set cuts {}
for {set column 0} {$column < [llength $columns]} {incr column} {
  lassign [lindex $columns $column] left right
  lappend cuts [list "column $column" [expr {($left + $right) / 2}]]
  if {$column + 1 < [llength $columns]} {
    set next_left [lindex $columns [expr {$column + 1}] 0]
    lappend cuts [list "channel $column/[expr {$column + 1}]" [expr {($right + $next_left) / 2}]]
  }
}

# Horizontal layers up to M7
set layers {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getDirection] eq "HORIZONTAL"
      && [$layer getRoutingLevel] <= 7} {
    lappend layers [$layer getName]
  }
}

# Crossings by cut and layer
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  foreach guide [$net getGuides] {
    set box   [$guide getBox]
    set layer [[$guide getLayer] getName]
    if {[$box yMax] <= $spine_bottom || [$box yMin] >= $spine_top} {
      continue
    }
    foreach cut $cuts {
      lassign $cut label x
      if {[$box xMin] < $x && [$box xMax] > $x} {
        set crossing($label,$layer,[$net getName]) 1
      }
    }
  }
}

# Demand table
set spine_height [expr {double($spine_top - $spine_bottom) / $dbu}]
set report [open $::env(REPORTS_DIR)/3_7_place_grt_spine.rpt w]
puts $report [format "Spine %.2f um high, from y %.2f to %.2f um" $spine_height \
  [expr {double($spine_bottom) / $dbu}] [expr {double($spine_top) / $dbu}]]
puts $report [format "%-14s %-6s %8s %8s %7s" cut layer nets tracks usage]
foreach cut $cuts {
  lassign $cut label x
  set total 0
  foreach layer $layers {
    set pitch  [expr {double([[[ord::get_db_tech] findLayer $layer] getPitchY]) / $dbu}]
    set tracks [expr {int($spine_height / $pitch)}]
    set nets   [llength [array names crossing "$label,$layer,*"]]
    incr total $nets
    puts $report [format "%-14s %-6s %8d %8d %6.0f%%" $label $layer $nets $tracks \
      [expr {100.0 * $nets / $tracks}]]
  }
  puts $report [format "%-14s %-6s %8d" $label all $total]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/3_7_place_grt_spine.rpt]
