# ============================================================================
# route_global.tcl -- trunk pre-route and global route of the top
# ============================================================================

# ORFS's own step ends with incremental routes that stop on any overflow
# (GRT-0116), whatever the arguments of the first route, so the top runs
# one global route here and leaves the overflow to the detailed route.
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
# Left to themselves, the routers ran two of the trunk nets along the spine
# on lower layers. For the pre-route M2 and M4 are blocked along the spine,
# except around the trunk's pins and the clk pin, so that every run takes
# M6.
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
# its starting point and keeps the rule's spacing to them, so their tracks
# stay reserved without blockages (narrow blockages beside the trunk drew
# spacing markers against the wide wire that no round could clear).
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
# Global route
# ----------------------------------------------------------------------------

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
source [file join [file dirname [info script]] slack.tcl]
top_report_slack "After the global route, estimated from the routes" $::env(REPORTS_DIR)/5_1_grt_slack.rpt

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
