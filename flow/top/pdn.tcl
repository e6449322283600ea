# ============================================================================
# pdn.tcl -- top power grid from cell rails to M9
# ============================================================================

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Strip grid
# ----------------------------------------------------------------------------

# Supply pins on M9, where the SoC's bumps land
define_pdn_grid -name top -voltage_domains CORE -pins M9

# Cell rails in the spine, channels and margins
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 and M6 stop at the lanes, which own those layers.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513

# M7 crosses the whole strip and lands on the lanes' M6 straps.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7

# Mesh under the bumps
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.7

# Connections
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# pdngen puts V6 cuts 34 nm apart, and the rules ask for 45.
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}

# The default V8 array breaks the GDS wire rules.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Lanes
# ----------------------------------------------------------------------------

# A lane's supply pins are its M6 straps, joined from the M7 straps above.
define_pdn_grid -name lane -voltage_domains CORE -macro -cells minv_lane \
  -orient {R0 MX} -halo {1.08 1.08 1.08 1.08} -grid_over_boundary
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
