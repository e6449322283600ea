# ============================================================================
# route_global.tcl -- trunk pre-route and global route of the top
# ============================================================================

# One global route is run here and its overflow left to the detailed
# route. The ORFS step ends with incremental routes that stop on any
# overflow (GRT-0116), whatever the arguments of the first route.
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables grt
load_design 4_cts.odb 4_cts.sdc
source_step_tcl PRE GLOBAL_ROUTE

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Trunk pre-route
# ----------------------------------------------------------------------------

# The trunk and tap nets are routed alone, global and detailed, the trunk
# with its wide rule. Every other net is held as special meanwhile, which
# both routers pass over. Routed among the spine's buses, the global router
# took the rule off 6 or 7 of the 16 nets for congestion.
set trunk_nets {}
set held_nets  {}
foreach net [$block getNets] {
  if {[regexp {^clk_(trunk|tap)_} [$net getName]]} {
    lappend trunk_nets $net
  } elseif {![$net isSpecial]} {
    lappend held_nets $net
  }
}
if {[$block findNonDefaultRule clock_trunk] eq "NULL" || ![llength $trunk_nets]} {
  utl::error FLW 42 "No trunk nets with the clock_trunk rule to pre-route."
}

# Horizontal layers
# For the pre-route M2 and M4 are blocked along the spine, except around
# the trunk's pins and the clk pin, so that each run takes M6. Left to
# themselves, the routers ran two of the trunk nets along the spine on
# lower layers.
set spine_bottom 0
set spine_top    [[$block getDieArea] yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "minv_lane"} {
    set box [$inst getBBox]
    if {[$inst getOrient] eq "R0"} {
      set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
    } else {
      set spine_top [expr {min($spine_top, [$box yMin])}]
    }
  }
}

# Windows around the pins
set windows {}
foreach net $trunk_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend windows [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box xMax] + 2 * $dbu}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend windows [list [expr {[$box xMin] - 2 * $dbu}] [expr {[$box xMax] + 2 * $dbu}]]
  }
}

# Blockages between the windows
set gaps {}
set left [[$block getDieArea] xMin]
foreach window [lsort -integer -index 0 $windows] {
  lassign $window window_left window_right
  if {$window_left > $left} {
    lappend gaps [list $left $window_left]
  }
  set left [expr {max($left, $window_right)}]
}
lappend gaps [list $left [[$block getDieArea] xMax]]
set blockages {}
foreach layer_name {M2 M4} {
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  foreach gap $gaps {
    lappend blockages [odb::dbObstruction_create $block $layer [lindex $gap 0] $spine_bottom \
      [lindex $gap 1] $spine_top]
  }
}

# Trunk nets routed alone
pin_access
foreach net $held_nets {
  $net setSpecial
}
global_route -congestion_iterations 10
detailed_route -droute_end_iter 20 \
  -output_drc $::env(REPORTS_DIR)/5_0_trunk_drc.rpt -verbose 0
foreach net $held_nets {
  $net clearSpecial
}
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Trunk check
# Every net must come out routed, the trunk with the rule on its M6 paths,
# and the pre-route must be clean. The detailed route takes these wires as
# its starting point, so their own tracks need no blockage.
proc trunk_m6_segments {net} {
  set segments {}
  set length   0
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  set layer ""
  set last  {}
  set ruled 1
  while {[set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$op == $odb::dbWireDecoder_PATH || $op == $odb::dbWireDecoder_JUNCTION} {
      set layer [[$decoder getLayer] getName]
      set last  {}
      if {$layer eq "M6" && [$decoder peek] != $odb::dbWireDecoder_RULE} {
        set ruled 0
      }
    } elseif {$op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT} {
      set point [lrange [$decoder getPoint] 0 1]
      if {[llength $last]} {
        lassign [concat $last $point] x1 y1 x2 y2
        set length [expr {$length + abs($x2 - $x1) + abs($y2 - $y1)}]
        dict incr ::trunk_layers $layer [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$layer eq "M6"} {
          lappend segments [list {*}$last {*}$point]
        }
      }
      set last $point
    } elseif {$op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA} {
      set via [expr {$op == $odb::dbWireDecoder_TECH_VIA ? [$decoder getTechVia] : [$decoder getVia]}]
      set bottom [[$via getBottomLayer] getName]
      set layer  [expr {$layer eq $bottom ? [[$via getTopLayer] getName] : $bottom}]
    } elseif {$op == $odb::dbWireDecoder_SHORT || $op == $odb::dbWireDecoder_VWIRE} {
      set last {}
    }
  }
  list $ruled $segments $length
}

# Markers and trunk table
set markers 0
if {[file exists $::env(REPORTS_DIR)/5_0_trunk_drc.rpt]} {
  set drc [open $::env(REPORTS_DIR)/5_0_trunk_drc.rpt]
  set markers [llength [regexp -all -inline -line {^\s*violation type} [read $drc]]]
  close $drc
}
set report [open $::env(REPORTS_DIR)/5_0_trunk.rpt w]
puts $report [format "%-28s %10s %10s %6s  %s" net "wire (um)" "M6 (um)" rule "by layer (um)"]
set failed {}
foreach net $trunk_nets {
  if {[$net getWire] eq "NULL"} {
    lappend failed [$net getName]
    continue
  }
  set ::trunk_layers {}
  lassign [trunk_m6_segments $net] ruled segments length
  set trunk [string match clk_trunk_* [$net getName]]
  set m6_length 0
  foreach segment $segments {
    lassign $segment x1 y1 x2 y2
    set m6_length [expr {$m6_length + abs($x2 - $x1) + abs($y2 - $y1)}]
  }
  if {$trunk && (!$ruled || $m6_length == 0)} {
    lappend failed [$net getName]
  }
  puts $report [format "%-28s %10.1f %10.1f %6s  %s" [$net getName] \
    [expr {$length / double($dbu)}] [expr {$m6_length / double($dbu)}] \
    [expr {!$trunk ? "-" : ($ruled ? "kept" : "lost")}] \
    [join [lmap {layer value} $::trunk_layers {format "%s %.1f" $layer [expr {$value / double($dbu)}]}] ", "]]
}
puts $report "Trunk pre-route markers: $markers"
close $report
puts [exec cat $::env(REPORTS_DIR)/5_0_trunk.rpt]
if {[llength $failed] || $markers} {
  utl::error FLW 43 "Trunk pre-route failed: $markers markers, nets unrouted or without the rule: $failed"
}

utl::info FLW 44 "Trunk pre-routed on [llength $trunk_nets] nets."

# ----------------------------------------------------------------------------
# Trunk keep-out
# ----------------------------------------------------------------------------

# Obstructions keep other nets 0.192 um from the pre-routed trunk on M6,
# and 0.2 um from its root run on M4, for the rest of the route. At those
# distances a wire adds less than 0.01 fF/um, while the rule's spacing
# alone let other nets run 0.064 um from the trunk. The extraction gives
# the trunk 0.095 fF/um with nothing near it, 0.159 with M6 wires 0.064 um
# from both edges and 0.222 over M4 wires on every track. Keep-outs of
# 0.288 um on both layers sent spine nets across the lanes in the global
# route.
set keepout_m6 [expr {round(0.192 * $dbu)}]
set keepout_m4 [expr {round(0.200 * $dbu)}]

# The M6 strips start 0.08 um from the trunk's edge, beyond the 0.072 um
# that the wide wire needs, because blockages on the tracks next to it drew
# markers that no round cleared.
set keepout_clearance [expr {round(0.080 * $dbu)}]

# Rectangles less a hole
proc keepout_subtract {rects hole} {
  lassign $hole hole_left hole_bottom hole_right hole_top
  set kept {}
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$hole_left >= $right || $hole_right <= $left || $hole_bottom >= $top || $hole_top <= $bottom} {
      lappend kept $rect
      continue
    }
    if {$hole_left > $left} {
      lappend kept [list $left $bottom $hole_left $top]
    }
    if {$hole_right < $right} {
      lappend kept [list $hole_right $bottom $right $top]
    }
    set inner_left  [expr {max($left, $hole_left)}]
    set inner_right [expr {min($right, $hole_right)}]
    if {$hole_bottom > $bottom} {
      lappend kept [list $inner_left $bottom $inner_right $hole_bottom]
    }
    if {$hole_top < $top} {
      lappend kept [list $inner_left $hole_top $inner_right $top]
    }
  }
  return $kept
}

# Shapes of the clock nets
# The clk port net is included, so that its pin and its wire to the first
# trunk buffer stay reachable. Each pin keeps 3 um clear for the joins that
# the detailed route makes to the repeater and tap pins after the strips are
# drawn. With 1 um, the joins at the column 0 and 1 taps ran between two M4
# strips and kept a spacing marker (run top_route_9).
set pin_clearance [expr {3 * $dbu}]
set clock_nets $trunk_nets
set port_net [[[$block findInst clk_trunk_root_0] findITerm A] getNet]
lappend clock_nets $port_net
set segments {}
set root_segments {}
set holes {}
set own [dict create M4 {} M6 {}]
foreach net $clock_nets {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend holes [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
      [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend holes [list [expr {[$box xMin] - $pin_clearance}] [expr {[$box yMin] - $pin_clearance}] \
      [expr {[$box xMax] + $pin_clearance}] [expr {[$box yMax] + $pin_clearance}]]
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  set path_iterator [odb::dbWirePathItr]
  $path_iterator begin [$net getWire]
  set path  [odb::dbWirePath]
  set shape [odb::dbWirePathShape]
  while {[$path_iterator getNextPath $path]} {
    while {[$path_iterator getNextShape $shape]} {
      set box [$shape cget -shape]
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        foreach layer_name {M4 M6} {
          dict lappend own $layer_name $rect
        }
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      dict lappend own $layer_name $rect
      if {$layer_name eq "M6" && $net ne $port_net
          && [$box xMax] - [$box xMin] >= max($dbu, [$box yMax] - [$box yMin])} {
        lappend segments $rect
        if {[string match clk_trunk_root_* [$net getName]]} {
          lappend root_segments $rect
        }
      }
    }
  }
}

# M6 strips beside each segment
# A strip ends one minimum spacing short of its keep-out distance, where
# the nearest wire may run.
set m6_spacing [[[[ord::get_db] getTech] findLayer M6] getSpacing]
set m4_spacing [[[[ord::get_db] getTech] findLayer M4] getSpacing]
set strips {}
foreach segment $segments {
  lassign $segment left bottom right top
  set outer [expr {$keepout_m6 - $m6_spacing}]
  dict lappend strips M6 \
    [list $left [expr {$top + $keepout_clearance}] $right [expr {$top + $outer}]] \
    [list $left [expr {$bottom - $outer}] $right [expr {$bottom - $keepout_clearance}]]
}

# M4 strips under the root run
# M4 is kept out under the root run only, which all four taps share, and
# the half and column runs of both halves go without, to keep the taps
# balanced. Over the west half the root, half and column 1 runs lie side by
# side, and their three M4 strips took 28 of the spine's 250 M4 tracks
# beside the column 1 pin field, where the route kept its markers (run
# top_route_10). Unlike the M6 strips, an M4 strip runs under the trunk.
foreach segment $root_segments {
  lassign $segment left bottom right top
  set outer [expr {$keepout_m4 - $m4_spacing}]
  dict lappend strips M4 [list $left [expr {$bottom - $outer}] $right [expr {$top + $outer}]]
}

# Clearance to clock shapes and pins
foreach layer_name {M4 M6} {
  set rects [dict get $strips $layer_name]
  foreach rect [concat [dict get $own $layer_name] $holes] {
    lassign $rect left bottom right top
    set rects [keepout_subtract $rects [list [expr {$left - $keepout_clearance}] \
      [expr {$bottom - $keepout_clearance}] [expr {$right + $keepout_clearance}] \
      [expr {$top + $keepout_clearance}]]]
  }
  set layer [[[ord::get_db] getTech] findLayer $layer_name]
  set count 0
  set length 0
  foreach rect $rects {
    lassign $rect left bottom right top
    if {$right > $left && $top > $bottom} {
      odb::dbObstruction_create $block $layer $left $bottom $right $top
      incr count
      incr length [expr {$right - $left}]
    }
  }
  utl::info FLW 45 [format "Trunk keep-out on %s: %d obstructions, %.1f um long, along %d segments." \
    $layer_name $count [expr {double($length) / $dbu}] [llength $segments]]
  if {!$count} {
    utl::error FLW 46 "No trunk keep-out on $layer_name."
  }
}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Estimated slack
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] slack.tcl]
top_report_slack "After the global route, estimated from the routes" $::env(REPORTS_DIR)/5_1_grt_slack.rpt

# Guides and database
write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
