# ============================================================================
# lane_views.tcl -- lane timing views with the lane's own clock insertion
# ============================================================================

lassign $argv in_file out_file insertion pin_load
set ideal_load 100.0

set in   [open $in_file]
set text [read $in]
close $in

# ----------------------------------------------------------------------------
# View written before the lane's tree
# ----------------------------------------------------------------------------

# Such a view gives the clock pin the load of all the lane's flops and
# leaves the insertion out of its arcs. A view from a built tree is copied
# unchanged.
if {![regexp {pin\("clk"\)\s*\{[^\}]*?capacitance\s*:\s*([0-9.]+)\s*;} $text -> clock_load]} {
  puts stderr "lane_views: no clock pin capacitance in $in_file"
  exit 1
}
if {$clock_load <= $ideal_load} {
  set out [open $out_file w]
  puts -nonewline $out $text
  close $out
  puts [format "lane_views: %s copied, clock pin load %.1f fF" [file tail $in_file] $clock_load]
  exit 0
}

# ----------------------------------------------------------------------------
# Arcs shifted by the insertion
# ----------------------------------------------------------------------------

# Table line shifted by an offset
proc shift_values {line offset} {
  if {![regexp {^(\s*values\(")([^"]*)("\);\s*)$} $line -> head numbers tail]} {
    puts stderr "lane_views: unexpected table line: $line"
    exit 1
  }
  set shifted [lmap value [split $numbers ,] {format %.5f [expr {[string trim $value] + $offset}]}]
  return "$head[join $shifted ,]$tail"
}

# Arcs and clock pin load
set pin    ""
set type   ""
set table  ""
set counts [dict create rising_edge 0 setup_rising 0 hold_rising 0 clock_tree 0 load 0]
set lines  {}
foreach line [split $text \n] {
  if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
    set type ""
  } elseif {[regexp {^\s*timing\(\)} $line]} {
    set type ""
  } elseif {[regexp {timing_type\s*:\s*(\w+)} $line -> type]} {
  } elseif {[regexp {^\s*(\w+)\((\w*)\)\s*\{} $line -> table]} {
  } elseif {[regexp {^\s*values\(} $line]} {
    switch -- $type/$table {
      rising_edge/cell_rise - rising_edge/cell_fall -
      hold_rising/rise_constraint - hold_rising/fall_constraint {
        set line [shift_values $line $insertion]
        dict incr counts [expr {$type eq "rising_edge" ? "rising_edge" : "hold_rising"}]
      }
      setup_rising/rise_constraint - setup_rising/fall_constraint {
        set line [shift_values $line [expr {-$insertion}]]
        dict incr counts setup_rising
      }
      min_clock_tree_path/cell_rise - min_clock_tree_path/cell_fall -
      max_clock_tree_path/cell_rise - max_clock_tree_path/cell_fall {
        regsub {"[^"]*"} $line "\"[format %.5f $insertion]\"" line
        dict incr counts clock_tree
      }
    }
  } elseif {$pin eq "clk" && $type eq "" && [regexp {^(\s*capacitance\s*:\s*)[0-9.]+(\s*;.*)$} $line -> head tail]} {
    set line "$head[format %.4f $pin_load]$tail"
    dict incr counts load
  }
  lappend lines $line
}

# Edit check
if {[dict get $counts load] != 1 || [dict get $counts rising_edge] == 0
    || [dict get $counts setup_rising] == 0 || [dict get $counts hold_rising] == 0} {
  puts stderr "lane_views: $in_file does not have the expected clock pin and arcs ($counts)"
  exit 1
}

set out [open $out_file w]
puts -nonewline $out [join $lines \n]
close $out
puts [format "lane_views: %s written before the lane's tree (clock pin load %.0f fF),\
  arcs shifted by %s ps and the clock pin load set to %s fF (%s)" \
  [file tail $in_file] $clock_load $insertion $pin_load $counts]
