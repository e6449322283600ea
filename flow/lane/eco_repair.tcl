# ============================================================================
# eco_repair.tcl -- slew and timing repair on the routed lane
# ============================================================================

utl::set_metrics_stage "eco_repair__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_clk.odb 5_1_grt.sdc

set ::clock_tree_built 1
source $::env(LANE_SDC)
set_propagated_clock [all_clocks]

if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# The routed nets are extracted as sign-off extracts them. A net that the
# clock step left without wires keeps the global route's estimate.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_2_eco_before.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/5_2_eco_before.spef
}

proc report_state { label } {
  puts "eco $label"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_tns -digits 1
  set slew_pins [sta::max_slew_violation_count]
  set cap_pins  [sta::max_capacitance_violation_count]
  puts "eco $label: $slew_pins pins over slew, $cap_pins over capacitance"
}

report_state before

# ----------------------------------------------------------------------------
# Snapshot
# ----------------------------------------------------------------------------

# Every net whose pins, or whose cells' masters or places, change is
# routed again, so its old wires are removed first.
proc instance_snapshot { block } {
  set state [dict create]
  foreach inst [$block getInsts] {
    dict set state [$inst getName] \
      [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

proc net_snapshot { block } {
  set state [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend terms [$bterm getName]
    }
    dict set state [$net getName] [lsort $terms]
  }
  return $state
}

set instances_before [instance_snapshot $block]
set nets_before      [net_snapshot $block]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and load first. Buffers that the placement stage put on nets which
# the global route then took round the store's congestion drive 2 to 5
# times the wire that they were sized for.
repair_design -slew_margin 10 -cap_margin 10 -verbose
report_state "after repair_design"

# Setup on the paths that remain. Buffer removal and pin swaps are left
# out so that the set of changed nets stays small.
repair_timing -setup -skip_pin_swap -skip_buffer_removal \
  -setup_margin 0 -repair_tns 100 -max_passes $::env(ECO_SETUP_PASSES) -verbose
report_state "after setup repair"

repair_timing -hold -skip_pin_swap -skip_buffer_removal \
  -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
report_state "after hold repair"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only new and resized cells move. The rest are locked, so that their
# wires stay as routed.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $instances_before $name]
       && [lindex [dict get $instances_before $name] 0] eq [[$inst getMaster] getName]
       && [$inst getPlacementStatus] eq "PLACED" } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

global_route -start_incremental
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
estimate_parasitics -global_routing
report_state "after legalization"

# ----------------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------------

set instances_after [instance_snapshot $block]
set nets_after      [net_snapshot $block]

set dirty [dict create]
dict for {name state} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $state } {
    dict set dirty $name 1
  }
}
dict for {name state} $instances_after {
  if { [dict exists $instances_before $name] && [dict get $instances_before $name] eq $state } {
    continue
  }
  foreach iterm [[$block findInst $name] getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set dirty [$net getName] 1
    }
  }
}

set removed 0
foreach name [dict keys $dirty] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
    incr removed
  }
}
set added [expr { [dict size $instances_after] - [dict size $instances_before] }]
puts "eco: $added cells added, [dict size $dirty] nets changed, wires removed from $removed"

orfs_write_db $::env(RESULTS_DIR)/5_2_eco.odb
