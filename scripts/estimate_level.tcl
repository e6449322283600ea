# ============================================================================
# estimate_level.tcl -- netlist and estimated parasitics of a placed level
# ============================================================================

# Settings and inputs
foreach name {LEVEL_DB LEVEL_LIBS LEVEL_VERILOG LEVEL_SPEF PLATFORM_DIR} {
  if {![info exists env($name)] || $env($name) eq ""} {
    puts "ERROR $name is not set"
    exit 1
  }
}
foreach path [concat $env(LEVEL_DB) $env(LEVEL_LIBS) $env(PLATFORM_DIR)/setRC.tcl] {
  if {![file readable $path]} {
    puts "ERROR cannot read $path"
    exit 1
  }
}

# Libraries and database
foreach lib $env(LEVEL_LIBS) {
  read_liberty $lib
}
read_db $env(LEVEL_DB)

# Parasitics from placement
source $env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement -spef_file $env(LEVEL_SPEF)

# Taps, fillers and end caps are left out of the netlist, because they have
# no Liberty view.
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST CORE_ANTENNACELL}} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $env(LEVEL_VERILOG)

# Written files
if {![file exists $env(LEVEL_SPEF)] || ![file exists $env(LEVEL_VERILOG)]} {
  puts "ERROR $env(LEVEL_SPEF) or $env(LEVEL_VERILOG) was not written"
  exit 1
}
puts "estimate_level: wrote $env(LEVEL_VERILOG) and $env(LEVEL_SPEF)"
exit 0
