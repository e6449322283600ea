# ============================================================================
# pins.tcl -- top pins by interface and edge
# ============================================================================

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set die    [$block getDieArea]
set width  [expr {double([$die xMax]) / $dbu}]
set lane   [[ord::get_db] findMaster minv_lane]
set spine_y [expr {$::env(FLOORPLAN_MARGIN_NORTH_SOUTH) \
                   + double([$lane getHeight]) / $dbu \
                   + $::env(FLOORPLAN_SPINE) / 2.0}]

# Centre pin ranges
# The Gram and weight pins stand in the centre third, about the centre
# channel that their buses run through, so that the pin registers at the
# ends of the channel can reach them.
set centre     [expr {$width / 2.0}]
set gram_west  [expr {$centre - 40.0}]
set gram_east  [expr {$centre + 40.0}]
set wgt_west   [expr {$centre - 60.0}]
set wgt_east   [expr {$centre + 60.0}]

# ----------------------------------------------------------------------------
# West edge
# ----------------------------------------------------------------------------

# Clock where the trunk starts
place_pin -pin_name clk -layer M4 -location [list 0 $spine_y] \
  -pin_size {0.4 0.024} -force_to_die_boundary

# Resets, divider phase and test controls beside it
set_io_pin_constraint \
  -pin_names {rst_n axi_rst_n aclk_phase scan_en test_mode} \
  -region left:[expr {$spine_y - 15.0}]-[expr {$spine_y + 15.0}]

# AXI4-Lite, interrupt and scan chains
set_io_pin_constraint -pin_names {s_axi_* irq scan_in* scan_out*} -region left:*

# ----------------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------------

# Gram link from the channel estimator, centre third
set_io_pin_constraint -pin_names {gram_*} -region top:$gram_west-$gram_east

# ----------------------------------------------------------------------------
# South edge
# ----------------------------------------------------------------------------

# Weight requests and data to the equalizer, centre third
set_io_pin_constraint -pin_names {wreq_* wgt_*} \
  -region bottom:$wgt_west-$wgt_east
