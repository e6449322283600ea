# ============================================================================
# flat_timing.tcl -- one mode and corner of minv_top timed flat
# ============================================================================

proc fail {message} {
  puts "ERROR $message"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
  return $::env($name)
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

# Session settings
set mode       [setting FLAT_MODE]
set corner     [setting FLAT_CORNER]
set parasitics [setting FLAT_PARASITICS]
set clocks     [setting FLAT_CLOCKS]
set lane_count 8

puts "SESSION $mode $corner, $parasitics parasitics, $clocks clocks"

# ----------------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------------

foreach lib [setting FLAT_LIBS] {
  read_liberty [readable $lib]
}
read_verilog [readable [setting FLAT_LANE_VERILOG]]
read_verilog [readable [setting FLAT_TOP_VERILOG]]
if {![link_design -no_black_boxes minv_top]} {
  fail "minv_top does not link"
}

# Eight lanes
set lanes [lsort [lmap inst [get_cells -filter "ref_name == minv_lane"] {get_full_name $inst}]]
if {[llength $lanes] != $lane_count} {
  fail "[llength $lanes] minv_lane instances, expected $lane_count"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------

# Each lane net is reduced to the pi model and Elmore delays that the
# delay calculator takes from it, as it is read. Eight unreduced copies of
# the routed lane's SPEF (521 MB) do not fit in the machine's memory.
read_spef [readable [setting FLAT_TOP_SPEF]]
set lane_spef [readable [setting FLAT_LANE_SPEF]]
foreach lane $lanes {
  read_spef -reduce -path $lane $lane_spef
}

# Drivers without parasitics fail the session, except those whose net has
# no load (unused AXI4-Lite address and data bits), which the SPEF writer
# leaves out.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  fail "report_parasitic_annotation gave no count"
}

# Unannotated drivers by net load
set unannotated 0
set unloaded    0
set section     none
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated} $name]} {
    set section whole
    continue
  }
  if {[regexp {^Found (\d+) partially unannotated} $name -> partial]} {
    set section partial
    incr unannotated $partial
    continue
  }
  if {$name eq "" || $section ne "whole"} {
    continue
  }
  # Names are looked up only when fewer than 50,000 are listed. Each lane
  # has about 1,200 dummy tree loads whose outputs have no net, and a SPEF
  # that misses whole levels lists far more.
  if {$listed > 50000} {
    incr unannotated
    continue
  }
  if {[get_ports -quiet $name] ne ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  }
  set loads 0
  foreach pin [get_pins -quiet -of_objects $net] {
    incr loads [expr {[get_property $pin direction] eq "input"}]
  }
  if {$loads > 0 || $net eq ""} {
    incr unannotated
    puts "UNANNOTATED $name"
  } else {
    incr unloaded
  }
}
puts "ANNOTATION $unannotated $unloaded"

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The SDC places its port delays at the mean register arrival once the tree
# is built, which here is the flat mean over the lanes and the top.
set_cmd_units -time ps -capacitance fF
set clock_tree_built [expr {$clocks eq "propagated"}]
read_sdc [readable [setting FLAT_SDC]]
if {$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# ----------------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------------

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

# Worst and total slack
foreach {check side} {setup max hold min} {
  set wns [sta::worst_slack_cmd $side]
  set tns [sta::total_negative_slack_cmd $side]
  if {![string is double -strict $wns] || ![string is double -strict $tns]} {
    fail "no $check slack was found"
  }
  puts "SLACK $check [ps $wns] [ps $tns]"
}

# Worst paths
set paths_file [setting FLAT_PATHS]
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} > $paths_file
report_checks -path_delay min -group_path_count 5 -fields {slew cap fanout} >> $paths_file

# ----------------------------------------------------------------------------
# Clock arrivals
# ----------------------------------------------------------------------------

if {![info exists env(FLAT_CLOCK_ROWS)] || $env(FLAT_CLOCK_ROWS) eq ""} {
  puts "DONE"
  exit 0
}

# The arrivals are always those of the propagated clocks, also when the
# slack above was taken with ideal clocks.
if {!$clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Lane or top of a pin
proc group_of {name} {
  foreach lane $::lanes {
    if {[string first "$lane/" $name] == 0} {
      return $lane
    }
  }
  return top
}

# Late arrivals at clock pins
set sinks [all_registers -edge_triggered -clock_pins]
foreach sram [get_cells -hierarchical -filter "ref_name == fakeram_256x128"] {
  lappend sinks [get_pins "[get_full_name $sram]/clk"]
}
set rows [open $env(FLAT_CLOCK_ROWS) w]
set counted 0
foreach pin $sinks {
  set name [get_full_name $pin]
  foreach clock [get_property $pin clocks] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      close $rows
      fail "no arrival at $name"
    }
    puts $rows [join [list sink [get_name $clock] [group_of $name] $arrival $name] \t]
    incr counted
  }
}

# The lane clock pin is taken at the leaf pins that its net reaches first
# inside the lane.
foreach lane $lanes {
  set net [get_nets -quiet "$lane/clk"]
  if {$net eq ""} {
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $lane]/clk]
  }
  if {$net eq ""} {
    close $rows
    fail "no net $lane/clk"
  }
  set entries 0
  foreach pin [get_pins -quiet -of_objects $net] {
    set name [get_full_name $pin]
    if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"
        || [group_of $name] ne $lane} {
      continue
    }
    foreach clock [get_property $pin clocks] {
      puts $rows [join [list entry [get_name $clock] $lane [get_property $pin arrival_max_rise] $name] \t]
      incr entries
    }
  }
  if {$entries == 0} {
    close $rows
    fail "no clocked pin on $lane/clk"
  }
}
close $rows
puts "CLOCK_SINKS $counted"
puts "DONE"
exit 0
