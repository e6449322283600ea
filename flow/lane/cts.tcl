# ============================================================================
# cts.tcl -- lane clock tree, before the tree builder
# ============================================================================

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, while the tree is routed
# on M4 to M6 at 12 to 20.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set clock_net [$block findNet clk]
if {$clock_net eq "NULL"} {
  utl::error FLW 7221 "cts: no net clk"
}

# Clock gates and SRAMs on clk
set gates {}
set ::lane_sram_clock_pins {}
foreach iterm [$clock_net getITerms] {
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    lappend gates [$iterm getInst]
  } elseif {$master eq "fakeram_256x128"} {
    lappend ::lane_sram_clock_pins $iterm
  }
}
if {[llength $gates] != 16 || [llength $::lane_sram_clock_pins] != 6} {
  utl::error FLW 7222 "cts: [llength $gates] clock gates and [llength $::lane_sram_clock_pins] SRAMs on clk, 16 and 6 expected"
}

# Hub at the centre of the registers
set nets [list $clock_net]
foreach gate $gates {
  lappend nets [[$gate findITerm GCLK] getNet]
}
set sum_x 0.0
set sum_y 0.0
set registers 0
foreach net $nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr registers
    }
  }
}
set hub_x [expr {round($sum_x / $registers)}]
set hub_y [expr {round($sum_y / $registers)}]
set dbu [$block getDbUnitsPerMicron]
utl::info FLW 7223 [format "cts: clock hub at (%.1f, %.1f) um, centre of %d registers" \
  [expr {double($hub_x) / $dbu}] [expr {double($hub_y) / $dbu}] $registers]

# SRAM clock pins
# The tree builder would put them on a tree of their own and balance it
# against the register tree with delay buffers. They are taken off here and
# joined to the register tree one level above its leaf buffers after the
# tree is built (cts_post.tcl).
foreach iterm $::lane_sram_clock_pins {
  $iterm disconnect
}

# Clock gates at the hub
# The gated subtrees then start where the register tree starts. A gate
# drives a subtree of up to 300 x 100 um, and an ICGx1 took 168 ps on the
# first wire of one (run lane_tree_5), so the gates are raised to ICGx4 in
# the clock buffers' threshold voltage. They are held FIRM through the tree
# build, because the tree builder moves a gate whose net has long edges
# back beside its registers.
set gate_master [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
set pitch_x [expr {round(1.5 * $dbu)}]
set pitch_y [expr {round(0.54 * $dbu)}]
set index 0
foreach gate [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $gates] {
  $gate swapMaster $gate_master
  set column [expr {$index % 8}]
  set row [expr {$index / 8}]
  $gate setLocation [expr {$hub_x + round(($column - 3.5) * $pitch_x)}] [expr {$hub_y + ($row + 1) * $pitch_y}]
  $gate setPlacementStatus PLACED
  incr index
}

# Register tree root
set root_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set root_buffer [odb::dbInst_create $block $root_master clkbuf_root]
set register_net [odb::dbNet_create $block clk_root]
$register_net setSigType CLOCK
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    $iterm disconnect
    $iterm connect $register_net
  }
}
[$root_buffer findITerm A] connect $clock_net
[$root_buffer findITerm Y] connect $register_net
$root_buffer setLocation $hub_x [expr {$hub_y - $pitch_y}]
$root_buffer setPlacementStatus PLACED

detailed_placement
foreach gate $gates {
  $gate setPlacementStatus FIRM
}
$root_buffer setPlacementStatus FIRM
