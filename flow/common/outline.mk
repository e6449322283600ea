# ============================================================================
# outline.mk -- lane and strip outlines fixed at RTL freeze
# ============================================================================

# Lane die in um
# The frozen synthesis with its taps and six SRAMs fills 52.4% of this
# core. The core keeps 0.432 um to the west and east edges, 2.16 um to the
# south edge (rows and SRAM pins on grid) and 1.08 um to the north edge.
LANE_DIE_WIDTH  = 355.968
LANE_DIE_HEIGHT = 206.280
LANE_CORE       = 0.432 2.160 355.536 205.200

# Strip die in um
# Four lane columns, three 10 um channels and 12 um margins across, two lane
# rows, a 12 um spine and 4 um margins up, rounded up to whole sites and
# rows. The core stays four sites and one row inside the die.
TOP_DIE_WIDTH   = 1477.872
TOP_DIE_HEIGHT  = 432.810
TOP_CORE        = 0.216 0.270 1477.656 432.540
