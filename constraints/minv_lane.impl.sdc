# ============================================================================
# minv_lane.impl.sdc -- lane constraints for implementation
# ============================================================================

source constraints/minv_lane.flow.sdc

# ============================================================================
# Scan enable
# ============================================================================

# scan_en is held at 0 in functional mode and changes only in test, where
# the clock runs at 100 MHz (twelve functional periods). The flow leaves it
# free so that shift paths get hold repair, and gives it twelve periods for
# setup, since at one period its fanout of every scan flop and clock gate
# held about 15,000 endpoints 100 to 280 ps short and took over the setup
# repair. Hold keeps the same-edge check. The sign-off modes hold scan_en
# constant by case analysis and read the clock and port constraints only,
# so this exception is the flow's alone.
set_multicycle_path -setup 12 -from [get_ports scan_en]
set_multicycle_path -hold  11 -from [get_ports scan_en]
