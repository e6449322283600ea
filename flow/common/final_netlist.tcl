# ============================================================================
# final_netlist.tcl -- netlist view of a final database
# ============================================================================

if {![info exists ::env(NETLIST_DB)] || ![file readable $::env(NETLIST_DB)]} {
  puts "final_netlist: NETLIST_DB names no readable database"
  exit 1
}

read_db $::env(NETLIST_DB)

# Physical cells
# Taps, fillers and decaps have no timing view, so they stay out of the
# netlist, as in the flow's own final netlist.
set physical_types {COVER COVER_BUMP RING PAD_SPACER CORE_FEEDTHROUGH CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set type [$master getType]
    if {$type in $physical_types || [string match ENDCAP* $type]} {
      lappend physical [$master getName]
    }
  }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)
