# ============================================================================
# cts_post.tcl -- timing repair on the built tree
# ============================================================================

set block [ord::get_db_block]
set ::lane_leaf_parents {}

# Clock gates and root buffer released
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] || [$inst getName] eq "clkbuf_root"} {
    $inst setPlacementStatus PLACED
  }
}

# Nets above the register tree's leaf buffers
proc ::find_leaf_parents {net} {
  set drives_leaf 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
      continue
    }
    set leaf 0
    foreach load [[$output getNet] getITerms] {
      if {[$load isInputSignal] && [regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
    }
    if {$leaf} {
      set drives_leaf 1
    } else {
      ::find_leaf_parents [$output getNet]
    }
  }
  if {$drives_leaf} {
    lappend ::lane_leaf_parents $net
  }
}
::find_leaf_parents [$block findNet clk_root]

# SRAM clock pins on the register tree
# Each pin joins the nearest net that drives leaf buffers of the register
# tree, so the macro is clocked one buffer level ahead of the registers
# that write it and its input hold is eased by that buffer's delay.
foreach sram_pin $::lane_sram_clock_pins {
  lassign [$sram_pin getAvgXY] found sram_x sram_y
  set nearest ""
  foreach net $::lane_leaf_parents {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($x - $sram_x) + abs($y - $sram_y)}]
        if {$nearest eq "" || $distance < $nearest_distance} {
          set nearest $net
          set nearest_distance $distance
        }
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 7224 "cts_post: no register tree net for [[$sram_pin getInst] getName]"
  }
  $sram_pin connect $nearest
  utl::info FLW 7225 [format "cts_post: %s clocked from %s, %.1f um away" [[$sram_pin getInst] getName] \
    [$nearest getName] [expr {double($nearest_distance) / [$block getDbUnitsPerMicron]}]]
}

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again with the tree built before the repair.
set ::clock_tree_built 1
source $::env(LANE_SDC)

# Scan chains by tree leaf
source flow/lane/scan_restitch.tcl
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# Only hold is repaired in this pass. The setup misses that remain are a
# few stages of logic too deep, and repair over them gained 3% to 5% of the
# negative slack in 25 to 40 minutes of each run that was tried.
repair_timing_helper -hold

detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
