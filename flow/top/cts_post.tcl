# ============================================================================
# cts_post.tcl -- subtree delays to the lane insertion, then timing repair
# ============================================================================

set ::clock_block [ord::get_db_block]
set ::clock_delay_master [[ord::get_db] findMaster $::env(TOP_DELAY_BUFFER)]

source [file join [file dirname [info script]] clock_table.tcl]
source [file join [file dirname [info script]] slack.tcl]

# Late arrival at a pin
proc clock_arrival {pin_name} {
  get_property [get_pins $pin_name] arrival_max_rise
}

# ----------------------------------------------------------------------------
# Delay stages
# ----------------------------------------------------------------------------

# A chain is a row of stages at the head of one pin. Each new stage goes in
# ahead of the chain, one step east of the last, so that the detailed
# placer spreads a chain along its row instead of stacking it on one site.
set ::clock_heads     {}
set ::clock_locations {}
set ::clock_counts    {}

# New chain at a pin
proc clock_chain {key inst_name pin_name step} {
  set location [[$::clock_block findInst $inst_name] getLocation]
  dict set ::clock_heads $key [list $inst_name $pin_name]
  dict set ::clock_locations $key [list {*}$location [expr {round($step * [$::clock_block getDbUnitsPerMicron])}]]
  dict set ::clock_counts $key 0
}

# Stage at a chain's head
proc clock_add_stage {key master} {
  lassign [dict get $::clock_heads $key] inst_name pin_name
  set iterm [[$::clock_block findInst $inst_name] findITerm $pin_name]
  set input_net [$iterm getNet]
  set count [dict get $::clock_counts $key]

  set name  clk_delay_${key}_$count
  set stage [odb::dbInst_create $::clock_block $master $name]
  lassign [dict get $::clock_locations $key] x y step
  $stage setLocation [expr {$x + $count * $step}] $y
  $stage setPlacementStatus PLACED
  set output_net [odb::dbNet_create $::clock_block ${name}_net]
  $output_net setSigType CLOCK

  # A dont_touch input net is opened for the chain to join.
  set held [$input_net isDoNotTouch]
  $input_net setDoNotTouch 0
  [$stage findITerm A] connect $input_net
  [$stage findITerm Y] connect $output_net
  $iterm disconnect
  $iterm connect $output_net
  $input_net setDoNotTouch $held

  dict set ::clock_heads $key [list $name A]
  dict incr ::clock_counts $key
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

# Each load of a branch or of the west branch, clock gates and their clones
# included, roots a subtree of spine registers. Its target is the mean
# arrival at the column's lane pins plus the lane insertion. The aclk
# registers take the column 0 target, which puts the divider ahead of the
# west-end registers by its clock-to-output and the aclk tree.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sinks of a root
proc clock_root_sinks {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [clock_registers_below [[$inst findITerm GCLK] getNet]]
  }
  if {[[$inst getMaster] isSequential]} {
    return [clock_registers_below [$::clock_block findNet [dict get $::clock_divider net]]]
  }
  clock_registers_below [[$inst findITerm Y] getNet]
}

# Roots and their chains
set roots {}
set insertion $::env(LANE_CLOCK_INSERTION)
foreach column {0 1 2 3} {
  set lane_pins($column) [clock_lane_pins [$::clock_block findNet clk_tap_${column}_net]]
  clock_chain shared_$column clk_branch_$column A 2.0

  set loads {}
  foreach net_name [list clk_branch_${column}_net {*}[expr {$column == 0 ? "clk_west_net" : ""}]] {
    foreach iterm [[$::clock_block findNet $net_name] getITerms] {
      if {[$iterm getIoType] eq "INPUT" && [[$iterm getInst] getName] ne "clk_west"} {
        lappend loads $iterm
      }
    }
  }
  foreach iterm $loads {
    set inst [$iterm getInst]
    set key  [llength $roots]
    lappend roots [dict create key $key column $column name [$inst getName] sinks [clock_root_sinks $inst]]
    clock_chain $key [$inst getName] [[$iterm getMTerm] getName] 1.0
  }
}

# Targets
foreach column {0 1 2 3} {
  set target($column) [expr {[clock_mean [lmap pin $lane_pins($column) {clock_arrival $pin}]] + $insertion}]
}

# Mean arrival at a root's sinks
proc clock_root_mean {root} {
  clock_mean [lmap pin [dict get $root sinks] {clock_arrival $pin}]
}

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Shared stages
# Stages go in ahead of each branch while every root of the column is still
# more than half a stage early.
set stage_delay {}
set last_mean   {}
for {set round 0} {$round < 60} {incr round} {
  set added 0
  foreach column {0 1 2 3} {
    set needs {}
    foreach root $roots {
      if {[dict get $root column] == $column && [llength [dict get $root sinks]]} {
        lappend needs [list [expr {$target($column) - [clock_root_mean $root]}] [dict get $root key]]
      }
    }
    lassign [lindex [lsort -real -index 0 $needs] 0] need reference
    if {[dict exists $last_mean $column]} {
      lassign [dict get $last_mean $column] key mean
      dict set stage_delay $column [expr {[clock_root_mean [lindex $roots $key]] - $mean}]
    }
    set step [expr {[dict exists $stage_delay $column] ? [dict get $stage_delay $column] : 20.0}]
    if {$need > $step / 2} {
      dict set last_mean $column [list $reference [clock_root_mean [lindex $roots $reference]]]
      clock_add_stage shared_$column $::clock_delay_master
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}
set shared_rounds $round

# Root stages to the target
set stage_delay {}
set last_mean   {}
for {set round 0} {$round < 60} {incr round} {
  set added 0
  foreach root $roots {
    set key [dict get $root key]
    if {![llength [dict get $root sinks]]} {
      continue
    }
    set mean [clock_root_mean $root]
    if {[dict exists $last_mean $key]} {
      dict set stage_delay $key [expr {$mean - [dict get $last_mean $key]}]
      dict unset last_mean $key
    }
    set step [expr {[dict exists $stage_delay $key] ? [dict get $stage_delay $key] : 20.0}]
    if {$target([dict get $root column]) - $mean > $step / 2} {
      clock_add_stage $key $::clock_delay_master
      dict set last_mean $key $mean
      incr added
    }
  }
  if {!$added} {
    break
  }
  estimate_parasitics -placement
}

set shared [lmap column {0 1 2 3} {dict get $::clock_counts shared_$column}]
set total  [expr {[tcl::mathop::+ {*}[dict values $::clock_counts]] - [tcl::mathop::+ {*}$shared]}]
utl::info FLW 30 "Added shared stages [join $shared /] in $shared_rounds rounds and $total root stages in $round rounds."

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock table
# ----------------------------------------------------------------------------

top_clock_table "Clock arrival after the tree, in ps: late at the slow corner, early at the fast corner" \
  $::env(REPORTS_DIR)/4_cts_clock.rpt
top_trunk_table "Trunk at the slow corner, placement estimate" $::env(REPORTS_DIR)/4_cts_trunk.rpt

# Root table
set report [open $::env(REPORTS_DIR)/4_cts_roots.rpt w]
puts $report [format "Targets, in ps: %s" [join [lmap column {0 1 2 3} {format "tap %d %.1f" $column $target($column)}] ", "]]
puts $report [format "Shared stages: %s, root stages: %d" [join $shared /] $total]
puts $report ""
puts $report [format "%-4s %-56s %6s %6s %9s %9s %9s" tap root sinks stages min mean max]
foreach root $roots {
  set late [lmap pin [dict get $root sinks] {clock_arrival $pin}]
  if {![llength $late]} {
    continue
  }
  puts $report [format "%-4s %-56s %6d %6d %9.1f %9.1f %9.1f" [dict get $root column] \
    [dict get $root name] [llength $late] [dict get $::clock_counts [dict get $root key]] \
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

# clk to aclk hold
# Hold from clk to aclk is left to sign-off, in this flow only. With both
# corners in one session, aclk takes the slow corner's latency up to the
# divider at the fast corner too, about 250 ps late, and the repair would
# pad these paths for hold misses that sign-off, one corner at a time, does
# not see.
set_false_path -hold -from [get_clocks clk] -to [get_clocks aclk]
estimate_parasitics -placement

# Repair and legalization
repair_timing_helper

detailed_placement
check_placement -verbose
estimate_parasitics -placement
top_report_slack "After the tree and its repair" $::env(REPORTS_DIR)/4_cts_slack.rpt
