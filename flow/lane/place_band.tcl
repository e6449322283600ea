# ============================================================================
# place_band.tcl -- low-density band along the SRAM row
# ============================================================================

# The store's buses leave the SRAM pin channels northward and turn along
# the top of the SRAM row, and the units west of the row reach the channels
# round its upper corner. The global route overflowed there, horizontally,
# from 24 um below to 24 um above the row's top edge (run lane_grt_6).
# Global placement keeps 18 um above the row and 12 um beside its upper
# 24 um at 40% of the usual cell density. The blockages are removed after
# global placement, so that legalization and repair see none.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# SRAM row
set row_x0 ""
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {$row_x0 eq ""} {
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] row_x0 row_y0 row_x1 row_y1
  }
  set row_x0 [expr {min($row_x0, [$box xMin])}]
  set row_x1 [expr {max($row_x1, [$box xMax])}]
  set row_y1 [expr {max($row_y1, [$box yMax])}]
}
if {$row_x0 eq ""} {
  utl::error FLW 7231 "place_band: no SRAM found"
}

set north   18.0
set side    12.0
set down    24.0
set density 40
set top [expr {double($row_y1) / $dbu}]
set x0  [expr {double($row_x0) / $dbu - $side}]
set core    [$block getCoreArea]
set x1  [expr {min(double($row_x1) / $dbu + $side, double([$core xMax]) / $dbu)}]
set y0  [expr {$top - $down}]
set y1  [expr {$top + $north}]

# Band above the row, and the corners beside its upper part where the row
# leaves logic beside it
create_blockage -region [list $x0 $top $x1 $y1] -max_density $density
create_blockage -region [list $x0 $y0 [expr {$row_x0 / double($dbu)}] $top] -max_density $density
if {$x1 > $row_x1 / double($dbu) + $side / 2} {
  create_blockage -region [list [expr {$row_x1 / double($dbu)}] $y0 $x1 $top] -max_density $density
}
utl::info FLW 7232 [format "place_band: %d%% density from x %.1f to %.1f um, y %.1f to %.1f um" \
  $density $x0 $x1 $y0 $y1]
