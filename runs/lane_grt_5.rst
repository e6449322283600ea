..
   ===========================================================================
   lane_grt_5.rst -- global route with clocks on M2 to M6
   ===========================================================================

====================================================
Run lane_grt_5: global route with clocks on M2 to M6
====================================================

Run lane_eco_1 found 58 of the lane's clock leaves taken up to 60 um round
the SRAMs by the global route, which held clocks to M4 to M6 while the
SRAMs block M4 in their pin channels. Commit a4094f9 therefore let clocks
use M2 to M6 in ``flow/lane/grt_pre.tcl`` and turned on the flow's repair
of slew, setup and hold at the global route's estimate. Run lane_grt_5
took these settings through ``make lane-grt NUM_CORES=8`` on the placement
of run lane_place_15 (commit a4094f9, the frozen lane RTL).

1 Result
========

The tree's hold repair inserted 15,188 buffers and left setup at -103.8 ps
and hold at -16.8 ps with placement parasitics. The global route then
converged in 34 minutes with no overflow. Its figures at its own estimate
are listed below.

==================================  =====================================
Item                                Value
==================================  =====================================
Overflow                            0 (21 extra rounds)
Wirelength                          2.81 m
Setup before any repair             -236.1 ps, TNS -126.9 ns, 2,781 ends
After slew repair (1,328 buffers)   24 minutes
After setup repair                  -222.8 ps, TNS -75.1 ns, 2,376 ends
Hold before its repair              -419.9 ps, 2,782 ends
==================================  =====================================

For comparison, the routed lane of run lane_route_4 read -623.5 ps of
setup and -268.9 ps of hold at its global route's estimate (run
lane_eco_1), with the unrepaired placement of run lane_place_9.

The worst hold endpoints are scan inputs of the store's write-back
registers, whose clock is a gated leaf in the SRAM pin channel. A route of
the clock nets alone on the tree's database shows where the wire went.
With M2 to M6 allowed, almost no clock guide was left on M4 and M5, and
the root and leaf buffers of the write-back clock grew slower (for
example 38.8 to 52.9 ps at ``clkbuf_0_clk``). Routed among the signals,
the clock competes for the most congested layers (M2 at 63% and M3 at
51% of their capacity).

The hold repair had reduced the hold TNS from -133.9 to -108.6 ns when it
was stopped, and no database of the stage was written.

2 Fix
=====

Clocks are held to M4 to M6 again. The leaves that this range sends round
the SRAMs are routed again by the repair stage on the routed lane (``make
lane-eco``), which took the estimated hold from -268.9 to -81.7 ps in run
lane_eco_1. The flow's repair at the global route's estimate stays on.
