..
   ===========================================================================
   top_route_7.rst -- top routed with a legal trunk width
   ===========================================================================

====================================================
Run top_route_7: top routed with a legal trunk width
====================================================

The top's DRC (run top_signoff_4) found six M6.W.3 markers on the clock
trunk, whose rule set M6 to 0.064 um, an even multiple of the 0.032 um
minimum width, which the kit forbids. Commit 4960f80 sets the trunk rule to
0.096 um, three times the minimum. Run top_route_7 took the placement of
run top_route_5 (the frozen top RTL, unchanged settings) from the tree to
the final database with ``make top-final`` on 4 threads and the lane views
of run lane_route_4. The tree and everything after it were redone.

1 Result
========

The global route took the trunk rule off 7 of the 16 trunk nets for
congestion, as in run top_route_4, and the detailed route's script
(``flow/top/detail_route.tcl``) assigns it again to every trunk net before
routing. The detailed route took 67 minutes and ended
with six violations, where run top_route_5 ended with none. Its rounds
read 11,343, 1,257, 698, 211, 116, 114, 110, 94, 56, 50, 50, 8 and 6
violations. All six lie within 1 um of (556.8, 216.5) um, beside the tap
of column 1, among the delay buffers that balance the column's subtree:

.. code-block:: text

    Short          M2  clk_delay_12_1_net / clk_delay_10_2_net
    Short          M4  VDD / net7764
    Metal Spacing  M3  VSS / clk_trunk_column1_0_net
    Metal Spacing  M3  VSS / clk_delay_10_10_net
    Metal Spacing  M3  VDD / clk_delay_10_10_net
    Metal Spacing  M4  VDD / net9713

The flow's extracted figures are listed below beside run top_route_5.

==========================  ===============  ===============
Item (flow report, SS)      top_route_5      top_route_7
==========================  ===============  ===============
Trunk width on M6           0.064 um         0.096 um
Detailed route violations   0                6
Setup WNS                   -486.0 ps        -546.3 ps
Setup TNS                   -25.3 ns         -24.0 ns
Hold WNS                    -412.2 ps        -421.5 ps
==========================  ===============  ===============

2 Open
======

The six violations need a repair of the route at the column 1 tap, where
the delay buffers of the subtree stand close together. The database has
no GDS yet, and its DRC and sign-off have not been run, so the top of
record is still that of run top_route_5.
