# ============================================================================
# route_repair.tcl -- reroute of the nets the detailed route left dirty
# ============================================================================

utl::set_metrics_stage "routerepair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Lane crossings
# ----------------------------------------------------------------------------

# Top signals may cross a lane on M7 only. The lane boxes are taken 1 um in
# from the lane edge, so that the wires to the lane pins stay outside.
set crossing_level [[$tech findLayer M7] getRoutingLevel]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "minv_lane"} {
    set box [$inst getBBox]
    lappend lanes [list [expr {[$box xMin] + $dbu}] [expr {[$box yMin] + $dbu}] \
      [expr {[$box xMax] - $dbu}] [expr {[$box yMax] - $dbu}]]
  }
}

# Segment over a lane
proc over_lane {x1 y1 x2 y2} {
  foreach lane $::lanes {
    lassign $lane left bottom right top
    if {max($x1, $x2) > $left && min($x1, $x2) < $right
        && max($y1, $y2) > $bottom && min($y1, $y2) < $top} {
      return 1
    }
  }
  return 0
}

# Wire points below M7 over a lane
proc low_crossings {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set count 0
  set level 0
  set last  {}
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION
        || $op == $odb::dbWireDecoder_SHORT} {
      set level [[$decoder getLayer] getRoutingLevel]
      set last  {}
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {![llength $last]} {
        set last $point
      }
      if {$level < $::crossing_level && [over_lane {*}$last {*}$point]} {
        incr count
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set level [[$decoder getLayer] getRoutingLevel]
    }
  }
  return $count
}

# Wire of a net as text
proc wire_text {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set text {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      lappend text [$decoder getPoint]
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA} {
      lappend text [[$decoder getTechVia] getName]
    } elseif {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      lappend text [[$decoder getLayer] getName]
    } else {
      lappend text $op
    }
  }
  return $text
}

# ----------------------------------------------------------------------------
# Nets to repair
# ----------------------------------------------------------------------------

# Marker report
set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 50 "The detailed route's marker report $drc_report is missing."
}
set stream [open $drc_report]
set text [read $stream]
close $stream
set markers_before [llength [regexp -all -inline -line {^\s*violation type:} $text]]

set repair_nets {}

# Nets named by markers, less the supplies
# A bus bit keeps its escapes in the database, and a plain name may not.
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 51 "Marker net $name is not in the database."
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[lsearch -exact $repair_nets $net] < 0} {
    lappend repair_nets $net
  }
}

# Nets below M7 over a lane
foreach net [$block getNets] {
  if {![$net isSpecial] && [low_crossings $net] && [lsearch -exact $repair_nets $net] < 0} {
    lappend repair_nets $net
  }
}

# ----------------------------------------------------------------------------
# Supply via stacks
# ----------------------------------------------------------------------------

# A grid via stack from M2 to M5 is removed where a marker puts a signal
# wire shorted to or too close to its M3 or M4 pad in the spine, because
# the router has no free track there to move the wire. The stack goes only
# when its rail keeps another stack within 11 um on the same row, so that
# the rail stays fed.
set stack_vias {VIA23 VIA34 VIA45}
set stack_layers {M2 M3 M4 M5 V2 V3 V4}

# Stacks named by supply markers
set stacks {}
foreach {marker} [regexp -all -inline -line {violation type:[^\n]*\n[^\n]*srcs:[^\n]*\n[^\n]*bbox[^\n]*} $text] {
  if {![regexp {net:(VDD|VSS)\M} $marker - supply]} {
    continue
  }
  if {![regexp {bbox = \(\s*([-\d.]+),\s*([-\d.]+)\) - \(\s*([-\d.]+),\s*([-\d.]+)\) on Layer (\S+)} \
        $marker - x1 y1 x2 y2 layer]} {
    utl::error FLW 62 "Unparsed marker: $marker"
  }
  if {[lsearch -exact $stack_layers $layer] < 0} {
    continue
  }
  set left   [expr {round($x1 * $dbu) - 60}]
  set bottom [expr {round($y1 * $dbu) - 60}]
  set right  [expr {round($x2 * $dbu) + 60}]
  set top    [expr {round($y2 * $dbu) + 60}]
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMax] < $left || [$box xMin] > $right
          || [$box yMax] < $bottom || [$box yMin] > $top} {
        continue
      }
      if {[$box getBlockVia] eq "NULL"
          || [lsearch -exact $stack_vias [string range [[$box getBlockVia] getName] 0 4]] < 0} {
        continue
      }
      set center [list $supply [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
      if {[lsearch -exact $stacks $center] < 0} {
        lappend stacks $center
      }
    }
  }
}

# Removal where the rail keeps a neighbour
set removed 0
foreach stack $stacks {
  lassign $stack supply x y
  set here {}
  set neighbours 0
  foreach swire [[$block findNet $supply] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box getBlockVia] eq "NULL"} {
        continue
      }
      set kind [string range [[$box getBlockVia] getName] 0 4]
      if {[lsearch -exact $stack_vias $kind] < 0} {
        continue
      }
      set box_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set box_y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$box_x == $x && $box_y == $y} {
        lappend here $box
      } elseif {$kind eq "VIA23" && $box_y == $y && abs($box_x - $x) <= 11 * $dbu} {
        incr neighbours
      }
    }
  }
  if {!$neighbours} {
    utl::warn FLW 63 "$supply stack at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) kept: no other stack on its rail within 11 um."
    continue
  }
  foreach box $here {
    odb::dbSBox_destroy $box
  }
  incr removed
  utl::info FLW 64 "$supply stack at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) removed: [llength $here] vias, $neighbours stacks left on its rail within 11 um."
}
utl::info FLW 65 "Supply via stacks removed: $removed of [llength $stacks] named by markers."

# Trunk wires and rules before the repair
set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|tap)_} [$net getName]]} {
    lappend trunk_nets $net
    dict set trunk_wires [$net getName] [wire_text $net]
    dict set trunk_rules [$net getName] [$net getNonDefaultRule]
  }
}
foreach net $repair_nets {
  if {[lsearch -exact $trunk_nets $net] >= 0} {
    utl::error FLW 52 "Trunk net [$net getName] has markers. The repair leaves the trunk alone."
  }
  utl::info FLW 53 "Rerouting [$net getName]: [low_crossings $net] wire points below M7 over a lane."
}
utl::info FLW 54 "Detailed route markers before the repair: $markers_before, on [llength $repair_nets] nets."

# ----------------------------------------------------------------------------
# Guides
# ----------------------------------------------------------------------------

# Lane edges
# Where the 4 um die margin overflows, the global route runs a net along a
# lane's edge in the strip that the lane's view leaves free of obstructions
# (2.137 um on the SRAM edge). Such a guide is moved to the gcell row outside
# the edge, and the guides that met it are stretched to the new row. Only
# guides that end within one gcell of the obstruction are moved, so a true
# crossing is still lifted or refused below.
set lane_edges {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] ne "minv_lane"} {
    continue
  }
  set height [$master getHeight]
  set low_strip  $height
  set high_strip $height
  foreach obstruction [$master getObstructions] {
    set layer [$obstruction getTechLayer]
    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
      continue
    }
    set low_strip  [expr {min($low_strip, [$obstruction yMin])}]
    set high_strip [expr {min($high_strip, $height - [$obstruction yMax])}]
  }
  if {[$inst getOrient] eq "MX"} {
    lassign [list $high_strip $low_strip] low_strip high_strip
  }
  set box [$inst getBBox]
  lappend lane_edges [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $low_strip $high_strip]
}

# Gcell row outside a lane edge
proc edge_row {box} {
  lassign $box left bottom right top
  set gcell [expr {$top - $bottom}]
  foreach lane $::lane_edges {
    lassign $lane lane_left lane_bottom lane_right lane_top low_strip high_strip
    if {$right <= $lane_left || $left >= $lane_right || $top <= $lane_bottom || $bottom >= $lane_top} {
      continue
    }
    if {$bottom >= $lane_bottom && $top <= $lane_bottom + $low_strip + $gcell} {
      set row_top [expr {$lane_bottom - ($lane_bottom - $bottom) % $gcell}]
      if {$row_top > $lane_bottom - $gcell / 2} {
        set row_top [expr {$row_top - $gcell}]
      }
      return [list $left [expr {$row_top - $gcell}] $right $row_top]
    }
    if {$top <= $lane_top && $bottom >= $lane_top - $high_strip - $gcell} {
      set row_bottom [expr {$lane_top + ($top - $lane_top) % $gcell}]
      if {$row_bottom < $lane_top + $gcell / 2} {
        set row_bottom [expr {$row_bottom + $gcell}]
      }
      return [list $left $row_bottom $right [expr {$row_bottom + $gcell}]]
    }
  }
  return {}
}

# Vertical guide clipped to an edge
proc edge_clip {box} {
  lassign $box left bottom right top
  set gcell [expr {$right - $left}]
  foreach lane $::lane_edges {
    lassign $lane lane_left lane_bottom lane_right lane_top low_strip high_strip
    if {$right <= $lane_left || $left >= $lane_right || $top <= $lane_bottom || $bottom >= $lane_top} {
      continue
    }
    if {$bottom < $lane_bottom && $top <= $lane_bottom + $low_strip + $gcell} {
      set row_top [expr {$lane_bottom - ($lane_bottom - $bottom) % $gcell}]
      if {$row_top <= $bottom} {
        return {}
      }
      return [list $left $bottom $right $row_top]
    }
    if {$top > $lane_top && $bottom >= $lane_top - $high_strip - $gcell} {
      set row_bottom [expr {$lane_top + ($top - $lane_top) % $gcell}]
      if {$row_bottom >= $top} {
        return {}
      }
      return [list $left $row_bottom $right $top]
    }
  }
  return {}
}

proc move_guide {net guide box} {
  set layer     [$guide getLayer]
  set via_layer [$guide getViaLayer]
  set congested [$guide isCongested]
  odb::dbGuide_destroy $guide
  odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested
}

proc boxes_touch {a b} {
  lassign $a a_left a_bottom a_right a_top
  lassign $b b_left b_bottom b_right b_top
  expr {$a_left <= $b_right && $b_left <= $a_right && $a_bottom <= $b_top && $b_bottom <= $a_top}
}

# Guides moved off lane edges
foreach net $repair_nets {
  set moves {}
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box   [$guide getBox]
    set old   [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {[$layer getRoutingLevel] >= $crossing_level || [$layer getDirection] eq "VERTICAL"
        || ![over_lane {*}$old]} {
      continue
    }
    set row [edge_row $old]
    if {![llength $row]} {
      continue
    }
    lappend moves [list $guide $old $row]
  }
  if {![llength $moves]} {
    continue
  }

  # Guides that met them stretched to the new rows
  set moved_guides [lmap move $moves {lindex $move 0}]
  foreach guide [$net getGuides] {
    if {[lsearch -exact $moved_guides $guide] >= 0} {
      continue
    }
    set box [$guide getBox]
    set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach move $moves {
      lassign $move - old row
      if {[boxes_touch $own $old]} {
        lassign $own left bottom right top
        set own [list $left [expr {min($bottom, [lindex $row 1])}] $right [expr {max($top, [lindex $row 3])}]]
      }
    }
    if {$own ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      move_guide $net $guide $own
    }
  }
  foreach move $moves {
    lassign $move guide old row
    move_guide $net $guide $row
  }

  # Vertical guides clipped at the edge
  set clipped 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box   [$guide getBox]
    if {[$layer getRoutingLevel] >= $crossing_level || [$layer getDirection] ne "VERTICAL"} {
      continue
    }
    set own [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    set met 0
    foreach move $moves {
      if {[boxes_touch $own [lindex $move 1]]} {
        set met 1
      }
    }
    if {!$met} {
      continue
    }
    set clip [edge_clip $own]
    if {[llength $clip]} {
      move_guide $net $guide $clip
      incr clipped
    }
  }
  utl::info FLW 61 "[$net getName]: [llength $moves] guides moved off a lane edge, $clipped clipped to it."
}

# Crossings lifted to M7
# Guides that cross a lane on M3 or M5, which the lane blocks, are lifted
# to M7 here, with via guides down to the old layer in the gcell at each
# end. The detailed route had left M6 jogs and V6 cuts inside the lane on
# such nets, and an incremental global route keeps any net whose guides
# still cover its pins (GRT-0009, rerouting 0 nets).
set top_layer [$tech findLayer M7]
foreach net $repair_nets {
  set lifted 0
  foreach guide [$net getGuides] {
    set layer [$guide getLayer]
    set box   [$guide getBox]
    if {[$layer getRoutingLevel] >= $crossing_level
        || ![over_lane [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
      continue
    }
    if {[$layer getDirection] ne "VERTICAL"} {
      utl::error FLW 55 "[$net getName] has a [$layer getName] guide across a lane, which M7 cannot take."
    }
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] left bottom right top
    set gcell [expr {$right - $left}]
    odb::dbGuide_destroy $guide
    odb::dbGuide_create $net $top_layer $top_layer [odb::new_Rect $left $bottom $right $top] 0
    foreach end [list $bottom [expr {$top - $gcell}]] {
      for {set level [$layer getRoutingLevel]} {$level < $crossing_level} {incr level} {
        odb::dbGuide_create $net [$tech findRoutingLayer $level] \
          [$tech findRoutingLayer [expr {$level + 1}]] \
          [odb::new_Rect $left $end $right [expr {$end + $gcell}]] 0
      }
    }
    incr lifted
  }
  odb::dbWire_destroy [$net getWire]
  utl::info FLW 56 "[$net getName]: wire removed, [llength [$net getGuides]] guides, $lifted lifted to M7."
}

# ----------------------------------------------------------------------------
# Detailed reroute
# ----------------------------------------------------------------------------

# Nets that kept their wires are taken as routed, so the first rounds
# route only the nets above. The trunk is not held by the router and is
# compared with its routed state below.
detailed_route \
  -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt \
  -droute_end_iter $::env(ROUTE_REPAIR_END_ITERATION) \
  -verbose 1
set markers_after [detailed_route_num_drvs]

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Lane crossings and trunk changes
set crossings {}
foreach net [$block getNets] {
  if {![$net isSpecial] && [low_crossings $net]} {
    lappend crossings [$net getName]
  }
}
set moved {}
foreach net $trunk_nets {
  if {[wire_text $net] ne [dict get $trunk_wires [$net getName]]
      || [$net getNonDefaultRule] ne [dict get $trunk_rules [$net getName]]} {
    lappend moved [$net getName]
  }
}

# Result
if {![design_is_routed]} {
  utl::error FLW 57 "Design has unrouted nets after the repair."
}
utl::info FLW 58 "Detailed route markers after the repair: $markers_after."
utl::info FLW 59 "Nets below M7 over a lane: [llength $crossings]. Trunk nets changed: [llength $moved] of [llength $trunk_nets]."
if {$markers_after || [llength $crossings] || [llength $moved]} {
  utl::error FLW 60 "Route repair failed: $markers_after markers, lane crossings on {$crossings}, trunk changed on {$moved}."
}

orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
