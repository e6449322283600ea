# ============================================================================
# scan_restitch.tcl -- scan chains reordered by clock tree leaf
# ============================================================================

# The chains are stitched by location before the tree exists, and about half
# of their links then join flops of two different leaf nets. Every shift
# path that missed hold after the tree was such a link, while links within
# one leaf kept at least 5 ps (run lane_tree_4). With the tree built, each
# chain keeps its flops, its first and its last flop, and its interior is
# reordered so that the flops of one leaf follow each other. Leaves are
# taken in the order in which the placement order first reaches them, so
# the chain still runs through the lane as before.

set block [ord::get_db_block]

# Chains as written by the stitch
set chain_path $::env(SCAN_CHAIN_FILE)
set channel [open $chain_path]
set chains {}
set header {}
foreach line [split [read $channel] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  if {[lindex $line 0] eq "chain"} {
    lassign $line -> index clock_name length
    lappend chains [list $index $clock_name {}]
    continue
  }
  set inst [$block findInst $line]
  if {$inst eq "NULL"} {
    utl::error FLW 7211 "scan_restitch: $line of $chain_path is not in the design"
  }
  lset chains end 2 [concat [lindex $chains end 2] [list $inst]]
}
close $channel
if {[llength $chains] == 0} {
  utl::error FLW 7212 "scan_restitch: no chains in $chain_path"
}

proc ::leaf_net {inst} {
  set net [[$inst findITerm CLK] getNet]
  return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

proc ::scan_q_net {block inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Reorder and rewire
set links_before 0
set links_after  0
set reordered {}
set released {}
foreach chain $chains {
  lassign $chain index clock_name flops
  set count [llength $flops]
  for {set position 1} {$position < $count} {incr position} {
    if {[::leaf_net [lindex $flops $position]] ne [::leaf_net [lindex $flops [expr {$position - 1}]]]} {
      incr links_before
    }
  }
  if {$count < 4} {
    lappend reordered [list $index $clock_name $flops]
    continue
  }

  set interior [lrange $flops 1 end-1]
  set leaves {}
  set members [dict create]
  foreach inst $interior {
    set leaf [::leaf_net $inst]
    if {![dict exists $members $leaf]} {
      lappend leaves $leaf
    }
    dict lappend members $leaf $inst
  }
  set order [list [lindex $flops 0]]
  foreach leaf $leaves {
    lappend order {*}[dict get $members $leaf]
  }
  lappend order [lindex $flops end]

  for {set position 1} {$position < $count} {incr position} {
    set inst [lindex $order $position]
    set si [$inst findITerm SI]
    set old_net [$si getNet]
    if {$old_net ne "NULL"} {
      lappend released $old_net
      $si disconnect
    }
    $si connect [::scan_q_net $block [lindex $order [expr {$position - 1}]]]
    if {[::leaf_net $inst] ne [::leaf_net [lindex $order [expr {$position - 1}]]]} {
      incr links_after
    }
  }
  lappend reordered [list $index $clock_name $order]
}

# Buffers left without a load
# Placement repair buffered some long shift links. Buffers whose output now
# drives nothing are removed, back to the flop that fed them.
set removed 0
while {[llength $released]} {
  set further {}
  foreach net [lsort -unique $released] {
    if {[llength [$net getBTerms]] > 0} {
      continue
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        incr loads
      } elseif {[$iterm isOutputSignal]} {
        lappend drivers [$iterm getInst]
      }
    }
    if {$loads > 0} {
      continue
    }
    foreach driver $drivers {
      if {[regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed
        if {$input ne "NULL"} {
          lappend further $input
        }
      }
    }
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
  set released $further
}

# Chain file
set channel [open $chain_path w]
puts $channel "# Scan chains of $::env(DESIGN_NAME), written by scan_restitch.tcl (generated)"
puts $channel "# chain <index> <clock> <length>, then one scan flop a line from scan_in to scan_out"
foreach chain $reordered {
  lassign $chain index clock_name order
  puts $channel "chain $index $clock_name [llength $order]"
  foreach inst $order {
    puts $channel [$inst getName]
  }
}
close $channel

utl::info FLW 7213 "scan_restitch: links between leaf nets $links_before before, $links_after after; $removed unloaded buffers removed"
