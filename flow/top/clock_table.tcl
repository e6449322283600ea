# ============================================================================
# clock_table.tcl -- clock arrival at each column tap
# ============================================================================

# Registers below a clock net, lanes excluded
proc clock_registers_below {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] && [[$iterm getMTerm] getSigType] ne "CLOCK"} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[$master isBlock]} {
        continue
      }
      if {[string match ICG* [$master getName]] || ![$master isSequential]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      } else {
        lappend found [$iterm getName]
      }
    }
  }
  return $found
}

proc clock_lane_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      lappend found [$iterm getName]
    }
  }
  return $found
}

proc clock_mean {values} {
  expr {[tcl::mathop::+ 0.0 {*}$values] / max(1, [llength $values])}
}

# Pin arrivals, late or early
proc clock_arrivals {pins side} {
  lmap pin $pins {get_property [get_pins $pin] arrival_${side}_rise}
}

# Arrival table by tap
proc top_clock_table {title file} {
  set block [ord::get_db_block]
  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report [format "%-6s %9s %9s %7s %8s %8s %8s %8s %9s %9s" \
    tap "lane late" "lane early" sinks "min" "mean" "max" spread "mean early" "spread early"]

  set taps {}
  foreach net [$block getNets] {
    if {[regexp {^clk_tap_(\d+)_net$} [$net getName] -> column]} {
      lappend taps [list $column $net]
    }
  }
  set all {}
  foreach tap [lsort -integer -index 0 $taps] {
    lassign $tap column net
    set lanes [clock_lane_pins $net]
    set sinks [clock_registers_below $net]
    set late  [clock_arrivals $sinks max]
    set early [clock_arrivals $sinks min]
    lappend all {*}$late
    puts $report [format "%-6s %9.1f %9.1f %7d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f" "clk $column" \
      [clock_mean [clock_arrivals $lanes max]] [clock_mean [clock_arrivals $lanes min]] \
      [llength $sinks] [tcl::mathfunc::min {*}$late] [clock_mean $late] \
      [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
      [clock_mean $early] [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  }

  # aclk registers
  set aclk_net [[[sta::sta_to_db_inst [get_cells -hierarchical *u_aclk_buf]] findITerm Y] getNet]
  set sinks [clock_registers_below $aclk_net]
  set late  [clock_arrivals $sinks max]
  set early [clock_arrivals $sinks min]
  puts $report [format "%-6s %9s %9s %7d %8.1f %8.1f %8.1f %8.1f %9.1f %9.1f" aclk - - \
    [llength $sinks] [tcl::mathfunc::min {*}$late] [clock_mean $late] \
    [tcl::mathfunc::max {*}$late] [expr {[tcl::mathfunc::max {*}$late] - [tcl::mathfunc::min {*}$late]}] \
    [clock_mean $early] [expr {[tcl::mathfunc::max {*}$early] - [tcl::mathfunc::min {*}$early]}]]
  puts $report ""
  puts $report [format "clk spine registers: %d, late arrival %.1f to %.1f ps" [llength $all] \
    [tcl::mathfunc::min {*}$all] [tcl::mathfunc::max {*}$all]]
  close $report
  puts [exec cat $file]
}

# Trunk table by tap
# The length is summed pin to pin in Manhattan distance, from the tap buffer
# back through the trunk buffers to the clk pin, not taken from the wire.
proc top_trunk_table {title file} {
  set block [ord::get_db_block]
  set dbu   [$block getDbUnitsPerMicron]
  set report [open $file w]
  puts $report $title
  puts $report ""
  puts $report [format "%-6s %8s %12s %10s %9s" tap buffers "length (um)" "tap (ps)" "ps/um"]
  foreach column {0 1 2 3} {
    set iterm  [[$block findInst clk_tap_$column] findITerm A]
    set tap    [get_property [get_pins clk_tap_$column/A] arrival_max_rise]
    set length 0
    set count  0
    while {1} {
      set net [$iterm getNet]
      lassign [$iterm getAvgXY] -> load_x load_y
      set driver [$net getFirstOutput]
      if {$driver eq "NULL"} {
        set bterm [lindex [$net getBTerms] 0]
        lassign [$bterm getFirstPinLocation] -> drive_x drive_y
        set length [expr {$length + abs($load_x - $drive_x) + abs($load_y - $drive_y)}]
        break
      }
      lassign [$driver getAvgXY] -> drive_x drive_y
      set length [expr {$length + abs($load_x - $drive_x) + abs($load_y - $drive_y)}]
      incr count
      set iterm [[$driver getInst] findITerm A]
    }
    puts $report [format "%-6s %8d %12.1f %10.1f %9.3f" "clk $column" $count \
      [expr {$length / double($dbu)}] $tap [expr {$tap * $dbu / double($length)}]]
  }
  close $report
  puts [exec cat $file]
}
