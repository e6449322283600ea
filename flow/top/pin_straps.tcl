# ============================================================================
# pin_straps.tcl -- north and south pins kept off the M5 straps
# ============================================================================

# The pin placer is told to leave free the span of every M5 strap that
# reaches the north or south edge, widened by half a pin and by the 0.072 um
# spacing that M5 needs beside a strap wider than 0.033 um. This is done
# here because the pin constraints are read before the grid exists. A pin
# placed on a strap shorted to it in run top_route_11 (wgt_data[68] on VSS).
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set layer  [[ord::get_db_tech] findLayer $::env(IO_PLACER_V)]
set margin [expr {round(0.072 * $dbu) + [$layer getWidth] / 2}]

# Strap spans at the edges
set excludes {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      set left  [format %.3f [expr {double([$box xMin] - $margin) / $dbu}]]
      set right [format %.3f [expr {double([$box xMax] + $margin) / $dbu}]]
      if {[$box yMin] <= [$die yMin] + $dbu} {
        lappend excludes -exclude bottom:$left-$right
      }
      if {[$box yMax] >= [$die yMax] - $dbu} {
        lappend excludes -exclude top:$left-$right
      }
    }
  }
}
if {![llength $excludes]} {
  utl::error FLW 64 "No $::env(IO_PLACER_V) strap reaches the north or south edge."
}
utl::info FLW 65 "Pins kept off [expr {[llength $excludes] / 2}] strap spans on the north and south edges."
set ::env(PLACE_PINS_ARGS) [concat [env_var_or_empty PLACE_PINS_ARGS] $excludes]
