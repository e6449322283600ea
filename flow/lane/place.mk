# ============================================================================
# place.mk -- lane placement settings
# ============================================================================

export PLACE_DENSITY      = 0.60
export GPL_TIMING_DRIVEN  = 1

# Only the second timing-driven step, near an overflow of 0.19, keeps its
# buffers. The first step's buffers, kept at an overflow of 0.63, added
# 5.6% to 9.3% of cell area to a spread placement.
export GPL_KEEP_OVERFLOW  = 0.3

# Global placement keeps a band along the SRAM row's top edge at 40% of the
# usual density, where the store's buses turn (place_band.tcl).
export PRE_GLOBAL_PLACE_TCL  = $(LANE_FLOW)/place_band.tcl
export POST_GLOBAL_PLACE_TCL = $(LANE_FLOW)/global_place.tcl
