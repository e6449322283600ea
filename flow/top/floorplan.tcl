# ============================================================================
# floorplan.tcl -- lane placement in four columns about the spine
# ============================================================================

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set channel  $::env(FLOORPLAN_CHANNEL)
set spine    $::env(FLOORPLAN_SPINE)
set margin_x $::env(FLOORPLAN_MARGIN_WEST_EAST)
set margin_y $::env(FLOORPLAN_MARGIN_NORTH_SOUTH)

# ----------------------------------------------------------------------------
# Lanes by query
# ----------------------------------------------------------------------------

set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "minv_lane"} {
    continue
  }
  if {![regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 1 "Lane instance [$inst getName] carries no lane index."
  }
  lappend lanes [list $index $inst]
}
if {[llength $lanes] != 8} {
  utl::error FLW 2 "Expected 8 instances of minv_lane, found [llength $lanes]."
}

# Lane size
set master      [[lindex $lanes 0 1] getMaster]
set lane_width  [expr {double([$master getWidth]) / $dbu}]
set lane_height [expr {double([$master getHeight]) / $dbu}]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# Lane L stands in column L/2 from the west, even lanes below the spine in
# R0 and odd lanes above it in MX, so that each pin edge faces the spine.
# place_macro snaps each lane, the mirrored ones included, to put its pins
# on the routing tracks.
set row_y(0)       $margin_y
set row_y(1)       [expr {$margin_y + $lane_height + $spine}]
set orientation(0) R0
set orientation(1) MX

foreach lane [lsort -integer -index 0 $lanes] {
  lassign $lane index inst
  set column [expr {$index / 2}]
  set row    [expr {$index % 2}]
  set x      [expr {$margin_x + $column * ($lane_width + $channel)}]

  place_macro -macro_name [$inst getName] \
    -location [list $x $row_y($row)] \
    -orientation $orientation($row)

  set box [$inst getBBox]
  utl::info FLW 3 [format "Lane %d column %d %s at (%.3f, %.3f) to (%.3f, %.3f)." \
    $index $column $orientation($row) \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
