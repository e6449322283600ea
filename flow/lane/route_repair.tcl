# ============================================================================
# route_repair.tcl -- lane reroute of the nets the detailed route left dirty
# ============================================================================

# The router keeps its markers in memory only, so a route cannot be
# resumed from its database. This stage reads the markers from the
# detailed route's report, removes the wires of the nets they name, and
# routes again: its first round routes those nets and checks every tile,
# which finds the markers that are left elsewhere, and the repair rounds
# that follow work on both. The rounds continue the stock schedule of the
# router from its fourth row, at the lane's 14-gcell tiles, and stop
# before a round that would end past the stage's time budget
# (ROUTE_REPAIR_HOURS). The database is written with the markers that
# remain, which the report 5_2_repair_drc.rpt lists.

utl::set_metrics_stage "routerepair__{}"
set budget [expr {$::env(ROUTE_REPAIR_HOURS) * 3600}]
set start  [clock seconds]
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_drt.odb 5_1_grt.sdc

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Nets to repair
# ----------------------------------------------------------------------------

set drc_report $::env(REPORTS_DIR)/5_route_drc.rpt
if {![file exists $drc_report]} {
  utl::error FLW 70 "The detailed route's marker report $drc_report is missing."
}
set stream [open $drc_report]
set text [read $stream]
close $stream
set markers_before [llength [regexp -all -inline -line {^\s*violation type:} $text]]

set repair_nets {}
set supply_markers 0
foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    utl::error FLW 71 "Marker net $name is not in the database."
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    incr supply_markers
    continue
  }
  if {[lsearch -exact $repair_nets $net] < 0} {
    lappend repair_nets $net
  }
}
utl::info FLW 72 "Detailed route markers before the repair: $markers_before, on [llength $repair_nets] signal nets ($supply_markers supply net references)."
if {$markers_before && ![llength $repair_nets]} {
  utl::error FLW 73 "No signal net named in $markers_before markers."
}

foreach net $repair_nets {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ----------------------------------------------------------------------------
# Reroute
# ----------------------------------------------------------------------------

set_propagated_clock [all_clocks]

detailed_route -single_step_dr \
  -output_drc $::env(REPORTS_DIR)/5_2_repair_drc.rpt \
  -verbose 1

# Rows of the stock schedule, as in detail_route.tcl: tile size, offset,
# maze passes, route shape cost, marker cost, fixed shape cost, marker
# decay, rip-up mode (0 tiles with violations, 1 all, 2 near violations,
# 3 incremental), follow guides. The first row runs in the incremental
# mode, which routes only the removed nets and keeps every other wire, as
# the stock route does on a routed database. In mode 1 it rerouted every
# net of a trial on the top's route. Rows that rip up every tile are left
# out.
set stock {
  {7  0  3  1  0   1 0.950 3 1}
  {7  0  8  1  1   2 0.950 0 0}  {7 -1  8  1  1   2 0.950 0 0}  {7 -2  8  1  1   2 0.950 0 0}
  {7 -3  8  1  1   2 0.950 0 0}  {7 -4  8  1  1   2 0.950 0 0}  {7 -5  8  1  1   2 0.950 0 0}
  {7 -6  8  1  1   2 0.950 0 0}  {7  0  8  2  1   3 0.950 0 0}  {7 -1  8  2  1   3 0.950 0 0}
  {7 -2  8  2  1   3 0.950 0 0}  {7 -3  8  2  1   3 0.950 0 0}  {7 -4  8  2  1   3 0.950 0 0}
  {7 -5  8  2  1   4 0.950 0 0}  {7 -6  8  2  1   4 0.950 0 0}
  {7  0  8  4  1   4 0.950 0 0}  {7 -1  8  4  1   4 0.950 0 0}  {7 -2  8  4  1  10 0.950 0 0}
  {7 -3  8  4  1  10 0.950 0 0}  {7 -4  8  4  1  10 0.950 0 0}  {7 -5  8  1  1  10 0.950 2 0}
  {7 -6  8  4  1  10 0.950 0 0}  {7  0  8  8  2  10 0.950 0 0}
  {7 -1  8  8  2  10 0.950 0 0}  {7 -2  8  8  2  10 0.950 0 0}  {7 -3  8  8  2  10 0.950 0 0}
  {7 -4  8  1  1  50 0.950 2 0}  {7 -5  8  8  2  50 0.950 0 0}  {7 -6  8  8  2  50 0.950 0 0}
  {7  0  8 16  4  50 0.950 0 0}  {7 -1  8 16  4  50 0.950 0 0}
  {7 -2  8 16  4  50 0.950 0 0}  {7 -3  8  1  1  50 0.950 2 0}  {7 -4  8 16  4  50 0.950 0 0}
  {7 -5  8 16  4  50 0.950 0 0}  {7 -6  8 16  4 100 0.990 0 0}
  {7  0 16 16  4 100 0.990 0 0}  {7 -1 16 16  4 100 0.990 0 0}  {7 -2 16  1  1 100 0.990 2 0}
  {7 -3 16 16  4 100 0.990 0 0}  {7 -4 16 16  4 100 0.990 0 0}  {7 -5 16 16  4 100 0.990 0 0}
  {7 -6 16 16  4 100 0.990 0 0}
}

set shape_cost  8
set marker_cost 32
set last  0
set round 0
set violations $markers_before
foreach row $stock {
  lassign $row size offset maze shape marker fixed decay ripup guides
  # The first round in the detailed route's 21-gcell tiles, the rest in
  # 14-gcell tiles, which bound the router's memory.
  set scale  [expr {$round == 0 ? 3 : 2}]
  set size   [expr {7 * $scale}]
  set offset [expr {$offset * $scale}]

  set elapsed [expr {[clock seconds] - $start}]
  if {$round > 0 && $elapsed + $last > $budget} {
    puts "round $round: not started, [expr {$elapsed / 60}] of [expr {$budget / 60}] minutes used"
    break
  }
  set round_start [clock seconds]
  drt::step_dr $size $offset $maze \
    [expr {$shape * $shape_cost}] [expr {$marker * $marker_cost}] \
    [expr {$fixed * $shape_cost}] $decay $ripup $guides
  set violations [detailed_route_num_drvs]
  set last [expr {[clock seconds] - $round_start}]
  puts "round $round: tiles of $size gcells, $violations violations, [expr {$last / 60}] minutes"
  incr round
  if {$violations == 0} {
    break
  }
}

drt::step_end

check_antennas -report_file $::env(REPORTS_DIR)/repair_antennas.log

if {![design_is_routed]} {
  utl::error FLW 74 "Design has unrouted nets after the repair."
}
utl::info FLW 75 "Detailed route markers: $markers_before before the repair, $violations after $round rounds."

orfs_write_db $::env(RESULTS_DIR)/5_2_repair.odb
