# ============================================================================
# detail_route.tcl -- trunk routing rule, ahead of the detailed route
# ============================================================================

set block [ord::get_db_block]
if {[$block findNonDefaultRule clock_trunk] eq "NULL"} {
  utl::error FLW 40 "The clock trunk rule is missing from the database."
}

set trunk_nets {}
foreach net [$block getNets] {
  if {[regexp {^clk_trunk_} [$net getName]]} {
    assign_ndr -ndr clock_trunk -net [$net getName]
    lappend trunk_nets [$net getName]
  }
}
utl::info FLW 41 "Trunk rule on [llength $trunk_nets] nets."
