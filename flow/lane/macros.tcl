# ============================================================================
# macros.tcl -- SRAM placement in the south-east corner
# ============================================================================

# Six SRAMs in three pairs, west to east in the order of the word bits
# they hold (the generate index of their wrapper). In each pair the west
# SRAM is mirrored (MY), so both pin edges face a 12 um channel that holds
# the two wrappers. The pairs stand side by side in one row, flush with the
# south and east core edges, so that the register file and the
# multiply-accumulate units stand in one block west of the row and in the
# band above it. With the row centred on the south edge, the units were
# placed on both sides of it, and their paths crossed the row through the
# pin channels and over the SRAMs (runs lane_grt_15 and lane_place_23).

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set core   [$block getCoreArea]
set core_lx [expr {double([$core xMin]) / $dbu}]
set core_ly [expr {double([$core yMin]) / $dbu}]
set core_ux [expr {double([$core xMax]) / $dbu}]
set core_uy [expr {double([$core yMax]) / $dbu}]

# SRAMs by master, ordered by wrapper index
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x128"} {
    continue
  }
  if {![regexp {g_sram\\?\[(\d+)\\?\]} [$inst getName] -> index]} {
    utl::error FLW 7401 "macros: no wrapper index in [$inst getName]"
  }
  lappend srams [list $index $inst]
}
set srams [lsort -integer -index 0 $srams]
if {[llength $srams] != 6} {
  utl::error FLW 7402 "macros: [llength $srams] SRAMs found, 6 expected"
}

# Pair geometry
set master      [[lindex $srams 0 1] getMaster]
set sram_width  [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
set channel     12.0
set pair_width  [expr {2 * $sram_width + $channel}]

# Pairs stand 1.08 um apart, less than two halos, so no row is left
# between them. Offsets snap to two sites so that the channel rows keep
# whole sites.
set snap      0.108
set spacing   1.08
set pair_step [expr {ceil(($pair_width + $spacing) / $snap) * $snap}]
set row_width [expr {2 * $pair_step + $pair_width}]
set row_x     [expr {$core_lx + floor(($core_ux - $core_lx - $row_width) / $snap) * $snap}]
set pair_x [list $row_x [expr {$row_x + $pair_step}] [expr {$row_x + 2 * $pair_step}]]

foreach pair {0 1 2} {
  set x [lindex $pair_x $pair]
  set west [lindex $srams [expr {2 * $pair}] 1]
  set east [lindex $srams [expr {2 * $pair + 1}] 1]
  place_macro -macro_name [$west getName] -location [list $x $core_ly] -orientation MY
  place_macro -macro_name [$east getName] -location [list [expr {$x + $sram_width + $channel}] $core_ly] -orientation R0
  $west setPlacementStatus FIRM
  $east setPlacementStatus FIRM
}

foreach entry $srams {
  lassign $entry index inst
  set box [$inst getBBox]
  utl::info FLW 7404 [format "macros: SRAM %d %s at (%.3f, %.3f) %s" $index [$inst getName] \
    [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] [$inst getOrient]]
}
