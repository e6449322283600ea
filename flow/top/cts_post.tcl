# ============================================================================
# cts_post.tcl -- subtree delays to the lane insertion, then timing repair
# ============================================================================

set ::clock_block [ord::get_db_block]
set ::clock_delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]

source [file join [file dirname [info script]] clock_table.tcl]
source [file join [file dirname [info script]] slack.tcl]

proc clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# ----------------------------------------------------------------------------
# Delay stages
# ----------------------------------------------------------------------------

# A buffer inserted at the head of a root's chain, next to its source net.
# The first one drives the wire to the root, and the delay stages after it
# go in ahead of it, all at the chain's location.
proc clock_add_stage {index master} {
  set head [dict get $::clock_heads $index]
  lassign $head inst_name pin_name
  set iterm [[$::clock_block findInst $inst_name] findITerm $pin_name]
  set input_net [$iterm getNet]

  set name  clk_delay_${index}_[dict get $::clock_counts $index]
  set stage [odb::dbInst_create $::clock_block $master $name]
  $stage setLocation {*}[dict get $::clock_locations $index]
  $stage setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::clock_block ${name}_net]
  $output_net setSigType CLOCK

  # The trunk nets are dont_touch, so one is opened for the chain to join.
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  [$stage findITerm A] connect $input_net
  [$stage findITerm Y] connect $output_net
  $iterm disconnect
  $iterm connect $output_net
  $input_net setDoNotTouch $held

  dict set ::clock_heads $index [list $name A]
  dict incr ::clock_counts $index
}

# ----------------------------------------------------------------------------
# Cloned clock gates
# ----------------------------------------------------------------------------

# The tree builder clones a clock gate whose registers lie in separate
# clusters, and the clone's net gets no tree. Its registers are split into
# groups of the cluster size, in order along the channel, each with a leaf
# buffer at the group's centre.
set leaf_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach inst [$::clock_block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set gated_net [[$inst findITerm GCLK] getNet]
  set registers {}
  foreach iterm [$gated_net getITerms] {
    set load [$iterm getInst]
    if {[$iterm isInputSignal] && [[$load getMaster] isSequential]
        && ![string match ICG* [[$load getMaster] getName]]} {
      set box [$load getBBox]
      lappend registers [list [$box yMin] [$box xMin] $iterm]
    }
  }
  if {[llength $registers] <= $::env(CTS_CLUSTER_SIZE)} {
    continue
  }
  set registers [lsort -integer -index 1 [lsort -integer -index 0 $registers]]
  set size $::env(CTS_CLUSTER_SIZE)
  set groups [expr {int(ceil([llength $registers] / double($size)))}]
  utl::info FLW 31 "Clock gate [$inst getName]: [llength $registers] registers without a tree, split into $groups leaf buffers."
  for {set group 0} {$group < $groups} {incr group} {
    set members [lrange $registers [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
    set x [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 1}]] / double([llength $members]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap member $members {lindex $member 0}]] / double([llength $members]))}]
    set name  [$gated_net getName]_leaf_$group
    set leaf  [odb::dbInst_create $::clock_block $leaf_master $name]
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    set leaf_net [odb::dbNet_create $::clock_block ${name}_net]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $gated_net
    [$leaf findITerm Y] connect $leaf_net
    foreach member $members {
      set iterm [lindex $member 2]
      $iterm disconnect
      $iterm connect $leaf_net
    }
  }
}
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Subtree roots
# ----------------------------------------------------------------------------

# Every load of a tap net other than the lane clock pins roots a subtree of
# spine registers, the clock gates and their clones included. Their target
# is the mean arrival at the column's lane pins plus the lane insertion.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set roots   {}
set ::clock_heads     {}
set ::clock_locations {}
set ::clock_counts    {}
set insertion $::env(LANE_CLOCK_INSERTION)
foreach column {0 1 2 3} {
  set tap_net [$::clock_block findNet clk_tap_${column}_net]
  set tap_location [[$::clock_block findInst clk_tap_$column] getLocation]
  set lane_pins($column) {}
  foreach iterm [$tap_net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$inst getMaster] isBlock]} {
      lappend lane_pins($column) [$iterm getName]
      continue
    }
    set index [llength $roots]
    lappend roots [dict create column $column name [$inst getName] \
      sinks [clock_registers_below [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]]
    dict set ::clock_heads $index [list [$inst getName] [[$iterm getMTerm] getName]]
    dict set ::clock_locations $index $tap_location
    dict set ::clock_counts $index 0
  }
}

# The divider register joins the column 0 target, so that the aclk
# registers at the west end arrive with the clk registers there.
set divider [dict create column 0 name [lindex [dict get $::clock_divider root] 0] \
  sinks [clock_registers_below [$::clock_block findNet [dict get $::clock_divider net]]]]
dict set ::clock_heads [llength $roots] [dict get $::clock_divider root]
dict set ::clock_locations [llength $roots] \
  [[$::clock_block findInst [lindex [dict get $::clock_divider root] 0]] getLocation]
dict set ::clock_counts [llength $roots] 0
lappend roots $divider

# Root drivers
# The tap nets are light once every root has its driver at the tap, so the
# lane pin arrival is taken after them.
set driver_master [[ord::get_db] findMaster $::env(TOP_TRUNK_BUFFER)]
for {set index 0} {$index < [llength $roots]} {incr index} {
  clock_add_stage $index $driver_master
}
estimate_parasitics -placement
foreach column {0 1 2 3} {
  set target($column) [expr {[clock_mean [lmap pin $lane_pins($column) {clock_arrival $pin}]] + $insertion}]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# A stage is added to every root whose sinks are still more than half a
# stage early, until none is.
set stage_delay {}
set last_mean   {}
for {set round 0} {$round < 60} {incr round} {
  set added 0
  for {set index 0} {$index < [llength $roots]} {incr index} {
    set root  [lindex $roots $index]
    set sinks [dict get $root sinks]
    if {![llength $sinks]} {
      continue
    }
    set mean [clock_mean [lmap pin $sinks {clock_arrival $pin}]]
    if {[dict exists $last_mean $index]} {
      dict set stage_delay $index [expr {$mean - [dict get $last_mean $index]}]
      dict unset last_mean $index
    }
    set step [expr {[dict exists $stage_delay $index] ? [dict get $stage_delay $index] : 20.0}]
    if {$target([dict get $root column]) - $mean > $step / 2} {
      clock_add_stage $index $::clock_delay_master
      dict set last_mean $index $mean
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

set total [expr {[tcl::mathop::+ {*}[dict values $::clock_counts]] - [llength $roots]}]
utl::info FLW 30 "Added [llength $roots] root drivers and $total delay buffers in $round rounds."

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock table
# ----------------------------------------------------------------------------

top_clock_table "Clock arrival after the tree, in ps: late at the slow corner, early at the fast corner" \
  $::env(REPORTS_DIR)/4_cts_clock.rpt

set report [open $::env(REPORTS_DIR)/4_cts_roots.rpt w]
puts $report [format "Targets, in ps: %s" [join [lmap column {0 1 2 3} {format "tap %d %.1f" $column $target($column)}] ", "]]
puts $report [format "Root drivers: %d, delay buffers: %d" [llength $roots] $total]
puts $report ""
puts $report [format "%-4s %-56s %6s %6s %9s %9s %9s" tap root sinks stages min mean max]
for {set index 0} {$index < [llength $roots]} {incr index} {
  set root [lindex $roots $index]
  set late [lmap pin [dict get $root sinks] {clock_arrival $pin}]
  if {![llength $late]} {
    continue
  }
  puts $report [format "%-4s %-56s %6d %6d %9.1f %9.1f %9.1f" [dict get $root column] \
    [dict get $root name] [llength $late] [expr {[dict get $::clock_counts $index] - 1}] \
    [tcl::mathfunc::min {*}$late] [clock_mean $late] [tcl::mathfunc::max {*}$late]]
}
close $report
puts [exec cat $::env(REPORTS_DIR)/4_cts_roots.rpt]

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Port budgets count from the mean clock arrival at the registers, so the
# SDC is read again with the tree built before the repair.
set ::clock_tree_built 1
source $::env(TOP_SDC)
set_propagated_clock [all_clocks]

# With both corners in one session, aclk takes the slow corner's latency up
# to the divider at the fast corner too, about 250 ps late, and the repair
# would pad clk to aclk paths for hold misses that sign-off, one corner at a
# time, does not see. Their hold is left to sign-off, in this flow only.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
estimate_parasitics -placement

repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_report_slack "After the tree and its repair" $::env(REPORTS_DIR)/4_cts_slack.rpt
