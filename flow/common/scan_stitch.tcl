# ============================================================================
# scan_stitch.tcl -- scan chains stitched by placement
# ============================================================================

# SCAN_CHAINS lists clock:first-last entries (clk:0-3), one chain per index
# from scan_in[index] to scan_out[index]. The scan flops of each clock are
# split by x into bands of equal count, and each band is walked down its
# west half and up its east half, so that a chain starts and ends near the
# spine edge. With SCAN_ORDER = strip (the top), the flops are split by y
# instead, and each band is walked east along its lower half and back west
# along its upper half, so that every chain starts and ends at the west
# pins. The order is written to SCAN_CHAIN_FILE.

set block [ord::get_db_block]
set strip [expr {round(0.54 * [$block getDbUnitsPerMicron])}]

proc ::scan_port {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 7201 "scan_stitch: no port $name"
  }
  return $bterm
}

# Serpentine order within a half band, in strips two rows high
proc ::scan_serpentine {flops downward strip} {
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set row [expr {$y / $strip}]
    lappend keyed [list $row $x $inst]
  }
  set rows [lsort -integer -unique [lmap entry $keyed {lindex $entry 0}]]
  if {$downward} {
    set rows [lreverse $rows]
  }
  set order {}
  set eastward 1
  foreach row $rows {
    set members [lsearch -all -inline -index 0 -integer $keyed $row]
    set members [lsort -integer -index 1 [expr {$eastward ? "-increasing" : "-decreasing"}] $members]
    foreach member $members {
      lappend order [lindex $member 2]
    }
    set eastward [expr {!$eastward}]
  }
  return $order
}

# Scan flops by clock
set assigned [dict create]
set by_clock [dict create]
foreach clock_entry $::env(SCAN_CHAINS) {
  set clock_name [lindex [split $clock_entry :] 0]
  set flops {}
  foreach cell [all_registers -clock [get_clocks $clock_name] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    if {[dict exists $assigned [$inst getName]]} {
      utl::error FLW 7202 "scan_stitch: [$inst getName] is clocked by two chain clocks"
    }
    dict set assigned [$inst getName] $clock_name
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
  dict set by_clock $clock_name $flops
}

set scan_count 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_count
    if {![dict exists $assigned [$inst getName]]} {
      utl::error FLW 7203 "scan_stitch: [$inst getName] is on no chain clock"
    }
  }
}

# Master of the output port buffers
set port_buffer_master NULL
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL" || [string match scan_out* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isOutputSignal] && [string match BUF* [$master getName]]} {
      set port_buffer_master $master
    }
  }
  if {$port_buffer_master ne "NULL"} {
    break
  }
}
if {$port_buffer_master eq "NULL"} {
  utl::error FLW 7205 "scan_stitch: no buffered output port to take the buffer master from"
}

# Chains
set chain_file [open $::env(SCAN_CHAIN_FILE) w]
puts $chain_file "# Scan chains of $::env(DESIGN_NAME), written by scan_stitch.tcl (generated)"
puts $chain_file "# chain <index> <clock> <length>, then one scan flop a line from scan_in to scan_out"

foreach clock_entry $::env(SCAN_CHAINS) {
  lassign [split $clock_entry :] clock_name range
  lassign [split $range -] first last
  set chain_count [expr {$last - $first + 1}]
  set strip_order [expr {[info exists ::env(SCAN_ORDER)] && $::env(SCAN_ORDER) eq "strip"}]
  set flops [lsort -integer -index [expr {$strip_order ? 2 : 1}] [dict get $by_clock $clock_name]]
  set total [llength $flops]

  for {set chain 0} {$chain < $chain_count} {incr chain} {
    set index [expr {$first + $chain}]
    set start [expr {($chain * $total) / $chain_count}]
    set end   [expr {(($chain + 1) * $total) / $chain_count - 1}]
    set band  [lrange $flops $start $end]
    set half  [expr {[llength $band] / 2}]
    if {$strip_order} {
      set outward [lsort -integer -index 1 -increasing [lrange $band 0 [expr {$half - 1}]]]
      set inward  [lsort -integer -index 1 -decreasing [lrange $band $half end]]
      set order   [lmap entry [concat $outward $inward] {lindex $entry 0}]
    } else {
      set order [concat \
        [::scan_serpentine [lrange $band 0 [expr {$half - 1}]] 1 $strip] \
        [::scan_serpentine [lrange $band $half end] 0 $strip]]
    }

    # scan_in to the first flop
    set in_bterm [::scan_port $block "scan_in\[$index\]"]
    set net [$in_bterm getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $in_bterm connect $net
    }

    puts $chain_file "chain $index $clock_name [llength $order]"
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_scan_q"]
        [$inst findITerm QN] connect $net
      }
      puts $chain_file [$inst getName]
    }

    # Last flop to scan_out, in place of the tie in the RTL
    set out_bterm [::scan_port $block "scan_out\[$index\]"]
    set tie_net [$out_bterm getNet]
    if {$tie_net ne "NULL"} {
      $out_bterm disconnect
      if {[llength [$tie_net getBTerms]] == 0} {
        set loads 0
        foreach iterm [$tie_net getITerms] {
          if {[$iterm isInputSignal]} {
            incr loads
          }
        }
        if {$loads == 0} {
          set ties [lmap iterm [$tie_net getITerms] {$iterm getInst}]
          odb::dbNet_destroy $tie_net
          foreach tie $ties {
            odb::dbInst_destroy $tie
          }
        }
      }
    }
    # Port buffer
    # The flow buffers the ports before the chains exist, so scan_out gets
    # its buffer here, of the master that drives the other output ports.
    set buffer [odb::dbInst_create $block $port_buffer_master "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $net
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    [$buffer findITerm Y] connect $port_net
    $out_bterm connect $port_net
    set pin_box [lindex [[lindex [$out_bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$port_buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$port_buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED

    utl::info FLW 7204 "scan_stitch: chain $index on $clock_name, [llength $order] flops"
  }
}
close $chain_file

puts "scan_stitch: $scan_count scan flops on [dict size $assigned] chain places"
