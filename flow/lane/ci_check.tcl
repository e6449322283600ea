# ============================================================================
# ci_check.tcl -- lane checks after global placement
# ============================================================================

# Fails on an unconstrained endpoint, an unclocked register, a constraint
# that matches nothing, an illegal macro or an unconnected supply. Writes
# ci_check.pass only when every check has run and passed.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set failures 0

proc ::ci_fail {message} {
  global failures
  puts "CI FAIL $message"
  incr failures
}

# ============================================================================
# Constraints
# ============================================================================

# Every committed SDC of the lane is read in turn; the flow SDC is read
# last, since the endpoint checks below hold the flow to it. A warning
# while reading counts as a constraint that matches nothing.
foreach sdc {
  constraints/minv_lane.func.sdc
  constraints/minv_lane.shift.sdc
  constraints/minv_lane.impl.sdc
} {
  if {![file exists $sdc]} {
    ::ci_fail "$sdc is missing"
    continue
  }
  if {[catch {tee -variable sdc_log -quiet [list read_sdc $sdc]} message]} {
    ::ci_fail "$sdc: $message"
    continue
  }
  foreach line [split $sdc_log "\n"] {
    if {[regexp {WARNING|ERROR} $line]} {
      ::ci_fail "$sdc: $line"
    }
  }
  puts "CI read $sdc"
}

# The mode files hold scan_en constant, and the flow leaves it free.
unset_case_analysis [get_ports scan_en]

estimate_parasitics -placement

tee -variable setup_log -quiet {
  check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
foreach line [split $setup_log "\n"] {
  if {[string trim $line] ne ""} {
    ::ci_fail "check_setup: $line"
  }
}
puts "CI check_setup done"

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  lappend macros $inst
  set name [$inst getName]
  set box  [$inst getBBox]
  if {[$inst getPlacementStatus] ne "FIRM" && [$inst getPlacementStatus] ne "LOCKED"} {
    ::ci_fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    ::ci_fail "macro $name lies outside the core"
  }
  if {[$box yMin] != [$core yMin]} {
    ::ci_fail "macro $name is not on the south core edge"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    ::ci_fail "macro $name has orientation [$inst getOrient]"
  }
}
if {[llength $macros] != 6} {
  ::ci_fail "[llength $macros] macros, 6 expected"
}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [[lindex $macros $i] getBBox]
  for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
    set second [[lindex $macros $j] getBBox]
    if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
        [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
      ::ci_fail "macros [[lindex $macros $i] getName] and [[lindex $macros $j] getName] overlap"
    }
  }
}
puts "CI macros checked: [llength $macros]"

# ============================================================================
# Supplies
# ============================================================================

set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    set wanted [expr {[$iterm getSigType] eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      incr open_supplies
      if {$open_supplies <= 20} {
        ::ci_fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
}
if {$open_supplies > 20} {
  ::ci_fail "[expr {$open_supplies - 20}] more supply pins not connected"
}

# Cells are not on rows before detailed placement, so the grid is checked
# for its own connectivity and the macros' pins.
foreach net_name {VDD VSS} {
  if {[catch {check_power_grid -net $net_name -floorplanning} message]} {
    ::ci_fail "check_power_grid $net_name: $message"
  } else {
    puts "CI check_power_grid $net_name done"
  }
}

# ============================================================================
# Verdict
# ============================================================================

file mkdir $::env(CI_DIR)
if {$failures == 0} {
  set pass [open $::env(CI_DIR)/ci_check.pass w]
  puts $pass "3_3_place_gp.odb"
  close $pass
  puts "CI PASS"
} else {
  puts "CI FAIL: $failures findings"
  exit 1
}
