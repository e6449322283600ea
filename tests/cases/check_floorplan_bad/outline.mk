# ============================================================================
# outline.mk -- lane outline that the strip does not follow
# ============================================================================

# Bad input for scripts/check_floorplan.tcl, given as OUTLINE_CONFIG. The
# lane is the outline that the frozen synthesis alone gives, so neither the
# placed lane nor the strip matches it.

LANE_DIE_WIDTH  = 354.240
LANE_DIE_HEIGHT = 205.200
LANE_CORE       = 0.432 2.160 353.808 204.120
TOP_DIE_WIDTH   = 1477.872
TOP_DIE_HEIGHT  = 432.810
TOP_CORE        = 0.216 0.270 1477.656 432.540
