# ============================================================================
# channel_clear.tcl -- SRAM channels kept for the wrappers at legalization
# ============================================================================

# The legalizer moves a cell that starts over an SRAM to the nearest free
# row, which from the middle of the row is a pin channel. Placement buffers
# of nets that cross the row, and cells of the register file and the units
# that global placement left in the channels, then took 4,030 channel cells
# (run lane_grt_15), and the routes of the store's buses detoured round
# them. Before each legalization such cells are moved to the row above the
# SRAMs. A channel keeps the wrapper cells and the cells that share a net
# with a wrapper cell or an SRAM pin.

if {[info commands ::stock_detailed_placement] eq ""} {
  rename ::detailed_placement ::stock_detailed_placement

  proc ::detailed_placement {args} {
    set block [ord::get_db_block]
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round(1.0 * $dbu)}]

    # SRAMs west to east, and the wrapper hierarchy of each
    set srams {}
    set prefixes {}
    foreach inst [$block getInsts] {
      if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend srams [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set name [$inst getName]
        lappend prefixes [string range $name 0 [string last / $name]]
      }
    }
    set srams [lsort -integer -index 0 $srams]
    if {[llength $srams] != 6} {
      utl::error FLW 7261 "channel_clear: [llength $srams] SRAMs found, 6 expected"
    }
    set row_x0  [lindex $srams 0 0]
    set row_x1  [lindex $srams end 2]
    set row_top [expr {[tcl::mathfunc::max {*}[lmap box $srams {lindex $box 3}]] + $halo}]

    # Pin channels between the SRAMs of each pair
    set channels {}
    foreach pair {0 1 2} {
      set west [lindex $srams [expr {2 * $pair}]]
      set east [lindex $srams [expr {2 * $pair + 1}]]
      lappend channels [list [lindex $west 2] [lindex $west 1] [lindex $east 0] [lindex $west 3]]
    }

    set from_channels 0
    set from_srams 0
    foreach inst [$block getInsts] {
      if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
        continue
      }
      set box [$inst getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$y >= $row_top} {
        continue
      }

      # Cells over the SRAM row outside the channels
      if {$x < $row_x0 || $x > $row_x1} {
        continue
      }
      set channel_cell 0
      foreach channel $channels {
        lassign $channel x0 y0 x1 y1
        if {$x > $x0 && $x < $x1} {
          set channel_cell 1
          break
        }
      }
      if {!$channel_cell} {
        $inst setLocation [$box xMin] $row_top
        incr from_srams
        continue
      }

      # Channel cells without a net of a wrapper
      if {[::channel_clear_serves $inst $prefixes]} {
        continue
      }
      $inst setLocation [$box xMin] $row_top
      incr from_channels
    }
    utl::info FLW 7262 "channel_clear: $from_channels cells moved out of the SRAM channels, $from_srams off the SRAMs"
    ::stock_detailed_placement {*}$args
  }

  proc ::channel_clear_wrapper {inst prefixes} {
    if {[[$inst getMaster] isBlock]} {
      return 1
    }
    set name [$inst getName]
    foreach prefix $prefixes {
      if {[string first $prefix $name] == 0} {
        return 1
      }
    }
    return 0
  }

  # Clock, reset and scan enable nets reach every register, so a cell is
  # judged by its data nets alone.
  set ::channel_clear_fanout 32

  proc ::channel_clear_serves {inst prefixes} {
    if {[::channel_clear_wrapper $inst $prefixes]} {
      return 1
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [[$iterm getMTerm] getSigType] eq "CLOCK"} {
        continue
      }
      if {[llength [$net getITerms]] > $::channel_clear_fanout} {
        continue
      }
      foreach other [$net getITerms] {
        if {[::channel_clear_wrapper [$other getInst] $prefixes]} {
          return 1
        }
      }
    }
    return 0
  }
}
