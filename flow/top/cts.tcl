# ============================================================================
# cts.tcl -- clock trunk along the spine, before the tree builder
# ============================================================================

set ::clock_block  [ord::get_db_block]
set ::clock_dbu    [$::clock_block getDbUnitsPerMicron]
set ::clock_trunk_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
set ::clock_root_master  [[ord::get_db] findMaster $::env(TOP_ROOT_BUFFER)]

proc clock_um {value} {
  expr {double($value) / $::clock_dbu}
}

# ----------------------------------------------------------------------------
# Legal sites
# ----------------------------------------------------------------------------

# Free site nearest a point
# The point is given in um and the cell width in DBU. The site comes back
# in DBU with its row orientation.
proc clock_free_site {x y width} {
  set best {}
  foreach row [$::clock_block getRows] {
    set box [$row getBBox]
    set ry [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set distance [expr {abs($ry - $y * $::clock_dbu)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $row]
    }
  }
  set row   [lindex $best 1]
  set box   [$row getBBox]
  set site  [[$row getSite] getWidth]
  set start [expr {[$box xMin] + round(($x * $::clock_dbu - [$box xMin]) / $site) * $site}]

  for {set step 0} {$step < 400} {incr step} {
    foreach sign {1 -1} {
      set left [expr {$start + $sign * $step * $site}]
      if {$left < [$box xMin] || $left + $width > [$box xMax]} {
        continue
      }
      if {![clock_site_taken $left [$box yMin] [expr {$left + $width}] [$box yMax]]} {
        return [list $left [$box yMin] [$row getOrient]]
      }
    }
  }
  utl::error FLW 20 [format "No free site for a trunk buffer near (%.2f, %.2f)." $x $y]
}

proc clock_site_taken {left bottom right top} {
  foreach box $::clock_fixed_boxes {
    lassign $box box_left box_bottom box_right box_top
    if {$box_left < $right && $box_right > $left && $box_bottom < $top && $box_top > $bottom} {
      return 1
    }
  }
  return 0
}

# Trunk buffer at a free site
# The output net takes the buffer's name with _net, because a Verilog
# netlist can't hold a wire and an instance of the same name.
proc clock_trunk_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::clock_block $::clock_trunk_master $name]
  lassign [clock_free_site $x $y [$::clock_trunk_master getWidth]] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::clock_fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::clock_block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Trunk run in equal pieces
proc clock_trunk_run {name input_net x_from x_to} {
  set length [expr {abs($x_to - $x_from)}]
  set pieces [expr {max(1, int(ceil($length / $::env(TOP_TRUNK_SPACING) - 1e-6)))}]
  set net $input_net
  for {set piece 0} {$piece < $pieces} {incr piece} {
    set x [expr {$x_from + ($x_to - $x_from) * $piece / double($pieces)}]
    set net [clock_trunk_buffer ${name}_$piece $x $::clock_spine_y $net]
    lappend ::clock_trunk_nets ${name}_${piece}_net
  }
  utl::info FLW 21 [format "Trunk run %s from x %.1f to %.1f um, %d pieces of %.1f um." \
    $name $x_from $x_to $pieces [expr {$length / $pieces}]]
  return $net
}

# ----------------------------------------------------------------------------
# Lanes, columns and spine by query
# ----------------------------------------------------------------------------

set columns {}
set lanes_at {}
set spine_bottom 0
set spine_top    [[$::clock_block getDieArea] yMax]
foreach inst [$::clock_block getInsts] {
  if {[[$inst getMaster] getName] ne "minv_lane"} {
    continue
  }
  set box [$inst getBBox]
  if {[$inst getOrient] eq "R0"} {
    set spine_bottom [expr {max($spine_bottom, [$box yMax])}]
  } else {
    set spine_top [expr {min($spine_top, [$box yMin])}]
  }
  dict lappend lanes_at [$box xMin] $inst
}
foreach left [lsort -integer [dict keys $lanes_at]] {
  set lanes [dict get $lanes_at $left]
  set right [[[lindex $lanes 0] getBBox] xMax]
  lappend columns [list [clock_um $left] [clock_um $right] $lanes]
}
if {[llength $columns] != 4} {
  utl::error FLW 22 "Expected 4 lane columns, found [llength $columns]."
}
set ::clock_spine_y [clock_um [expr {($spine_bottom + $spine_top) / 2}]]

# Fixed cells in the spine
set ::clock_fixed_boxes {}
foreach inst [$::clock_block getInsts] {
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] in {FIXED FIRM LOCKED COVER}
      && [$box yMax] > $spine_bottom && [$box yMin] < $spine_top} {
    lappend ::clock_fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Taps between lane clock pins
set taps {}
foreach column $columns {
  set pin_x {}
  foreach lane [lindex $column 2] {
    set box [[$lane findITerm clk] getBBox]
    lappend pin_x [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  }
  lappend taps [expr {([lindex $pin_x 0] + [lindex $pin_x end]) / 2.0}]
}
set centre    [expr {([lindex $taps 0] + [lindex $taps 3]) / 2.0}]
set west_half [expr {([lindex $taps 0] + [lindex $taps 1]) / 2.0}]
set east_half [expr {([lindex $taps 2] + [lindex $taps 3]) / 2.0}]

# Symmetry check
if {abs(($centre - $west_half) - ($east_half - $centre)) > 1.0
    || abs(($west_half - [lindex $taps 0]) - ([lindex $taps 3] - $east_half)) > 1.0} {
  utl::error FLW 23 "The column taps are not symmetric about the spine centre."
}
utl::info FLW 24 [format "Spine at y %.2f um, taps at x %s, centre %.2f um." \
  $::clock_spine_y [join [lmap tap $taps {format %.2f $tap}] ", "] $centre]

# ----------------------------------------------------------------------------
# Clock sinks
# ----------------------------------------------------------------------------

set clock_port_name [get_full_name [get_property [get_clocks clk] sources]]
set clock_net [[$::clock_block findBTerm $clock_port_name] getNet]

# aclk source, divider to buffer
set divider_buffer [get_cells -hierarchical *u_aclk_buf]
set aclk_buffer    [sta::sta_to_db_inst $divider_buffer]
set aclk_net       [[$aclk_buffer findITerm Y] getNet]
set source_nets    {}
set source_cells   {}
set divider_inst   ""
set net [[$aclk_buffer findITerm A] getNet]
while {$divider_inst eq "" && [llength $source_nets] < 4} {
  lappend source_nets $net
  set driver [[$net getFirstOutput] getInst]
  if {[[$driver getMaster] isSequential]} {
    set divider_inst $driver
    break
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs $iterm
    }
  }
  if {[llength $inputs] != 1} {
    utl::error FLW 28 "The aclk source passes [$driver getName], which is not a single input cell."
  }
  lappend source_cells $driver
  set net [[lindex $inputs 0] getNet]
}
if {$divider_inst eq ""} {
  utl::error FLW 28 "No register drives the aclk buffer within four cells."
}
set divider_name [$divider_inst getName]

# Column nearest an x position
proc clock_column_of {x columns} {
  set best {}
  for {set index 0} {$index < [llength $columns]} {incr index} {
    lassign [lindex $columns $index] left right
    set distance [expr {$x < $left ? $left - $x : ($x > $right ? $x - $right : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $index]
    }
  }
  return [lindex $best 1]
}

# Mean x of pin instances
proc clock_mean_x {iterms} {
  set total 0.0
  foreach iterm $iterms {
    set box [[$iterm getInst] getBBox]
    set total [expr {$total + ([$box xMin] + [$box xMax]) / 2.0}]
  }
  clock_um [expr {$total / [llength $iterms]}]
}

# Sinks by column
# A unit is a subtree that gets a delay of its own after the tree, either
# the plain registers of a column or one clock gate with its registers.
set ::clock_units {}
set lane_pins {}
set register_pins {}
set west_pins {}
set divider_pin {}
foreach iterm [$clock_net getITerms] {
  set inst [$iterm getInst]
  set box  [$inst getBBox]
  set x    [clock_um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set column [clock_column_of $x $columns]
  set master [[$inst getMaster] getName]
  if {$master eq "minv_lane"} {
    dict lappend lane_pins $column $iterm
  } elseif {$inst eq $divider_inst} {
    set divider_pin $iterm
  } elseif {[string match ICG* $master]} {
    set gated_net [[$inst findITerm GCLK] getNet]
    dict set ::clock_units gate_[$inst getName] [dict create \
      column $column root [list [$inst getName] CLK] net [$gated_net getName]]
  } elseif {$column == 0 && $x < $::env(TOP_WEST_REGISTERS_X)} {
    lappend west_pins $iterm
  } else {
    dict lappend register_pins $column $iterm
  }
}
if {$divider_pin eq ""} {
  utl::error FLW 25 "The divider register $divider_name is not on the clk net."
}

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------

# The trunk runs from the west pin to the spine centre, splits into two
# runs to the centres of the halves and again into one run to each tap.
# Each tap is then reached through the same buffers and lengths of wire.
set ::clock_trunk_nets {}
set die_left [clock_um [[$::clock_block getCoreArea] xMin]]

set root_net [clock_trunk_run clk_trunk_root $clock_net $die_left $centre]
set half_nets [list \
  [clock_trunk_run clk_trunk_west $root_net $centre $west_half] \
  [clock_trunk_run clk_trunk_east $root_net $centre $east_half]]
set column_nets {}
foreach column {0 1 2 3} half {0 0 1 1} start [list $west_half $west_half $east_half $east_half] {
  lappend column_nets [clock_trunk_run clk_trunk_column$column \
    [lindex $half_nets $half] $start [lindex $taps $column]]
}

# aclk source placement
# The cells from the divider register to the aclk buffer are fixed side by
# side and their nets set dont_touch, so that hold repair on the divider's
# logic puts no buffers in the clock. The aclk buffer takes the root
# buffer's drive for its wire to the aclk tree.
set divider_box [$divider_inst getBBox]
set_dont_touch [get_nets [lmap net $source_nets {$net getName}]]
$aclk_buffer swapMaster $::clock_root_master
foreach inst $source_cells {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst swapMaster [[ord::get_db] findMaster INVx2_ASAP7_75t_L]
  }
}
foreach inst [concat [list $divider_inst] $source_cells [list $aclk_buffer]] {
  lassign [clock_free_site [clock_um [$divider_box xMin]] [clock_um [$divider_box yMin]] \
    [[$inst getMaster] getWidth]] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  lappend ::clock_fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ----------------------------------------------------------------------------
# Taps and branches
# ----------------------------------------------------------------------------

# Root buffer at a free site
proc clock_root_buffer {name x y input_net} {
  set inst [odb::dbInst_create $::clock_block $::clock_root_master $name]
  lassign [clock_free_site $x $y [$::clock_root_master getWidth]] left bottom orient
  $inst setOrient $orient
  $inst setLocation $left $bottom
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $::clock_block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Tap, branch and column root
set ::clock_tap_nets {}
foreach column {0 1 2 3} {
  set tap_x   [lindex $taps $column]
  set tap_net [clock_trunk_buffer clk_tap_$column $tap_x $::clock_spine_y [lindex $column_nets $column]]
  lappend ::clock_tap_nets [$tap_net getName]
  foreach iterm [dict get $lane_pins $column] {
    $iterm disconnect
    $iterm connect $tap_net
  }

  set branch_net [clock_root_buffer clk_branch_$column $tap_x $::clock_spine_y $tap_net]
  set register_net [clock_root_buffer clk_column${column}_root $tap_x $::clock_spine_y $branch_net]
  if {[dict exists $register_pins $column]} {
    foreach iterm [dict get $register_pins $column] {
      $iterm disconnect
      $iterm connect $register_net
    }
  }
  dict set ::clock_units registers_$column [dict create \
    column $column root [list clk_column${column}_root A] net [$register_net getName]]
}

# West end
# The divider and the west-end registers take one branch of the column 0
# tap, so that they share its delay with the lanes of column 0. The
# divider's delay is set after the tree, ahead of its clk partners by its
# clock-to-output and the aclk tree.
set west_x [expr {[llength $west_pins] ? [clock_mean_x $west_pins] : [clock_um [$divider_box xMin]]}]
set west_net [clock_root_buffer clk_west [lindex $taps 0] $::clock_spine_y \
  [$::clock_block findNet clk_branch_0_net]]
set west_register_net [clock_root_buffer clk_west_root $west_x $::clock_spine_y $west_net]
foreach iterm $west_pins {
  $iterm disconnect
  $iterm connect $west_register_net
}
dict set ::clock_units registers_west [dict create \
  column 0 root [list clk_west_root A] net [$west_register_net getName]]

# Divider on the west branch
set ::clock_divider [dict create \
  root [list $divider_name [[$divider_pin getMTerm] getName]] net [$aclk_net getName]]
$divider_pin disconnect
$divider_pin connect $west_net
utl::info FLW 29 [format "Divider register %s and %d west-end registers on the column 0 branch, root at x %.1f um." \
  $divider_name [llength $west_pins] $west_x]

# Clock gates on the branches
# They hang on the branch until their delay is inserted after the tree.
dict for {unit fields} $::clock_units {
  if {[string match gate_* $unit]} {
    lassign [dict get $fields root] inst_name pin_name
    set iterm [[$::clock_block findInst $inst_name] findITerm $pin_name]
    $iterm disconnect
    $iterm connect [$::clock_block findNet clk_branch_[dict get $fields column]_net]
  }
}

# Port net check
if {[llength [$clock_net getITerms]] != 1} {
  utl::error FLW 26 "The clk port net still has [llength [$clock_net getITerms]] loads after the trunk."
}

# ----------------------------------------------------------------------------
# Trunk routing
# ----------------------------------------------------------------------------

# Wide M6 at three times the minimum width, because the kit forbids an even
# multiple of it (M6.W.3), spaced by the 0.072 um that a wire wider than
# 0.033 um needs. The trunk nets are routed alone with this rule ahead of
# the global route, where the rule can't be taken off for congestion.
create_ndr -name clock_trunk -width {M6 0.096} -spacing {M6 0.072}

# No buffers other than the trunk's own
set_dont_touch [get_nets [concat [list [$clock_net getName]] $::clock_trunk_nets $::clock_tap_nets]]

# ----------------------------------------------------------------------------
# Tree builder
# ----------------------------------------------------------------------------

# Only the subtree nets are handed to the tree builder. Any other clock net
# that it sees is buffered again, the trunk included.
set tree_nets [list [dict get $::clock_divider net]]
dict for {unit fields} $::clock_units {
  lappend tree_nets [dict get $fields net]
}
set ::env(CTS_ARGS) [list -clk_nets [join $tree_nets " "] \
  -buf_list $::env(CTS_BUF_LIST) -root_buf $::env(TOP_ROOT_BUFFER) \
  -sink_clustering_enable -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -apply_ndr none]

utl::info FLW 27 "Tree builder on [llength $tree_nets] subtree nets: $tree_nets"

# Clock wire estimate
# The platform estimates clock wires at 51 ohm/um, while the clock nets are
# routed on M5 and M6 at about 19 and 12.
set_wire_rc -clock -layer M6
