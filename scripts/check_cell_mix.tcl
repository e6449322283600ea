# ============================================================================
# check_cell_mix.tcl -- hold buffer area and SLVT share of each level
# ============================================================================

# Limits in percent
set hold_area_limit 10.0
set slvt_limit      35.0

set failures 0

proc report {status item detail} {
  global failures
  if {$status ne "PASS"} {
    set status FAIL
    incr failures
  }
  puts [format "%-4s %-24s %s" $status $item $detail]
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

# Database, or DEF over CELL_LEFS
proc open_level {variable} {
  if {![info exists ::env($variable)] || ![file readable $::env($variable)]} {
    error "$variable names no readable database"
  }
  set path $::env($variable)
  set db [odb::dbDatabase_create]
  if {[file extension $path] eq ".def"} {
    if {![info exists ::env(CELL_LEFS)] || $::env(CELL_LEFS) eq ""} {
      error "CELL_LEFS is needed to read $path"
    }
    foreach lef $::env(CELL_LEFS) {
      odb::read_lef $db $lef
    }
    odb::read_def [$db getTech] $path
  } else {
    odb::read_db $db $path
  }
  if {[$db getChip] eq "NULL" || [[$db getChip] getBlock] eq "NULL"} {
    error "$path holds no design"
  }
  return $db
}

# ----------------------------------------------------------------------------
# Cell mix
# ----------------------------------------------------------------------------

# Logic cells only
proc logic_cell {master} {
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIELOW CORE_TIEHIGH}} {
    return 0
  }
  return [expr {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]}]
}

proc check_level {level variable} {
  global hold_area_limit slvt_limit

  set db    [open_level $variable]
  set block [[$db getChip] getBlock]
  set units [$block getDbUnitsPerMicron]

  # Cell area and counts
  set cells      0
  set area       0.0
  set holds      0
  set hold_area  0.0
  set slvt       0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![logic_cell $master]} {
      continue
    }
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    incr cells
    set area [expr {$area + $cell_area}]

    # Hold buffers are found by name, because repair_timing -hold names
    # them hold<N>.
    if {[regexp {^hold[0-9]+$} [$inst getName]]} {
      incr holds
      set hold_area [expr {$hold_area + $cell_area}]
    }
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  odb::dbDatabase_destroy $db

  if {$cells == 0} {
    report FAIL "$level cells" "no logic cell in $::env($variable)"
    return
  }

  # Hold buffer share
  set hold_percent [expr {100.0 * $hold_area / $area}]
  report [expr {$hold_percent < $hold_area_limit ? "PASS" : "FAIL"}] "$level hold buffers" \
    [format "%.2f%% of cell area (%d buffers, %.2f of %.2f um2), under %.0f%%" \
      $hold_percent $holds $hold_area $area $hold_area_limit]

  # SLVT share
  set slvt_percent [expr {100.0 * $slvt / $cells}]
  report [expr {$slvt_percent <= $slvt_limit ? "PASS" : "FAIL"}] "$level SLVT cells" \
    [format "%.2f%% of cells (%d of %d), at most %.0f%%" $slvt_percent $slvt $cells $slvt_limit]
}

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------

set levels [expr {[info exists env(CHECK_LEVELS)] ? $env(CHECK_LEVELS) : "lane top"}]
foreach level $levels {
  set variable [string toupper $level]_DB
  if {$level ni {lane top}} {
    report FAIL "$level" "unknown level in CHECK_LEVELS"
    continue
  }
  if {[catch {check_level $level $variable} message]} {
    report FAIL "$level cell mix" "cannot be checked: $message"
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures > 0} {
  puts "check_cell_mix: $failures items failed"
  exit 1
}
puts "check_cell_mix: all items passed"
exit 0
