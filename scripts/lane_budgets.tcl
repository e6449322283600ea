# ============================================================================
# lane_budgets.tcl -- lane port timing as the top sees it
# ============================================================================

proc fail {message} {
  puts "ERROR lane_budgets: $message"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Corner and table file
set corner $::env(BUDGETS_CORNER)
set out    $::env(BUDGETS_OUT)
set corner_names {slow SS fast FF}
if {![dict exists $corner_names $corner]} {
  fail "unknown corner $corner"
}

# Libraries and final database
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb

# ----------------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------------

# The port budgets of the SDC count from the tree's mean arrival, which it
# takes only once the clocks are propagated.
set ::clock_tree_built 1
read_sdc $::env(BUDGETS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/6_final.spef

# Required times reach pins that are not endpoints, such as the lane
# outputs, only when they are asked for.
sta::worst_slack_cmd max
sta::find_requireds

# Eight lanes
set lanes [get_cells -filter "ref_name == minv_lane"]
if {[llength $lanes] != 8} {
  fail "[llength $lanes] minv_lane instances, expected 8"
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

# ----------------------------------------------------------------------------
# Lane clock pins
# ----------------------------------------------------------------------------

set clock_late  {}
set clock_early {}
foreach lane $lanes {
  set name [get_full_name $lane]
  set pin  [get_pins $name/clk]
  dict set clock_late  $name [sta::time_ui_sta [get_property $pin arrival_max_rise]]
  dict set clock_early $name [sta::time_ui_sta [get_property $pin arrival_min_rise]]
}

# ----------------------------------------------------------------------------
# Worst bit of each port over the eight lanes
# ----------------------------------------------------------------------------

# worst: {port check} -> {slack arrival required pin lane}
set worst     {}
set ports     {}
set constants {}
set untimed   {}
foreach lane $lanes {
  set lane_name [get_full_name $lane]
  foreach pin [get_pins -of_objects $lane] {
    set direction [get_property $pin direction]
    set pin_name  [get_full_name $pin]
    set port      [regsub {\[\d+\]$} [get_property $pin lib_pin_name] ""]
    if {$direction ni {input output} || $port eq "clk"} {
      continue
    }
    # Port bits
    dict set ports $port direction $direction
    dict set ports $port bits [get_property $pin lib_pin_name] 1

    # Constant ports
    set value [sta::pin_sim_logic_value $pin]
    if {$value in {0 1}} {
      dict set constants $port $value
      continue
    }

    # Worst path per check
    set vertex [lindex [$pin vertices] 0]
    foreach {check side} {setup max hold min} {
      set path [sta::vertex_worst_slack_path $vertex $side]
      if {$path in {"" NULL}} {
        lappend untimed "$pin_name $check"
        continue
      }
      set slack [$path slack]
      if {![dict exists $worst [list $port $check]]
          || $slack < [lindex [dict get $worst [list $port $check]] 0]} {
        dict set worst [list $port $check] [list $slack [$path arrival] [$path required] $pin_name $lane_name]
      }
    }
  }
}

# Every lane port is registered at both ends, so a pin without a path
# points to a broken view or constraint.
if {[llength $untimed]} {
  fail "[llength $untimed] lane pins without a timed path, first [lindex $untimed 0]"
}

# ----------------------------------------------------------------------------
# Table
# ----------------------------------------------------------------------------

set corner_name [dict get $corner_names $corner]
set table [open $out w]
puts $table "corner,port,direction,bits,check,arrival_ps,required_ps,slack_ps,lane_clock_ps,pin"

# Lane clock rows
set late_lane  [lindex [lsort -real -stride 2 -index 1 -decreasing $clock_late] 0]
set early_lane [lindex [lsort -real -stride 2 -index 1 $clock_early] 0]
puts $table [join [list $corner_name clk input 1 setup [ps [dict get $clock_late $late_lane]] "" "" "" $late_lane/clk] ,]
puts $table [join [list $corner_name clk input 1 hold [ps [dict get $clock_early $early_lane]] "" "" "" $early_lane/clk] ,]

# Port rows
foreach direction {input output} {
  foreach port [lsort [dict keys $ports]] {
    if {[dict get $ports $port direction] ne $direction} {
      continue
    }
    set bits [dict size [dict get $ports $port bits]]
    if {![dict exists $worst [list $port setup]]} {
      puts $table [join [list $corner_name $port $direction $bits constant "" "" "" "" [dict get $constants $port]] ,]
      continue
    }
    foreach {check clock_arrivals} [list setup $clock_late hold $clock_early] {
      lassign [dict get $worst [list $port $check]] slack arrival required pin_name lane_name
      puts $table [join [list $corner_name $port $direction $bits $check [ps $arrival] [ps $required] \
        [ps $slack] [ps [dict get $clock_arrivals $lane_name]] $pin_name] ,]
    }
  }
}
close $table
puts "lane_budgets: [dict size $ports] lane ports at $corner_name written to $out"
