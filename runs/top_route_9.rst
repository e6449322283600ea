..
   ===========================================================================
   top_route_9.rst -- detailed route of the top with the trunk keep-out
   ===========================================================================

=====================================================
Run top_route_9: top route with the trunk keep-out
=====================================================

The trunk keep-out of run top_clock_3 (0.192 um on M6 and 0.2 um on M4)
had no complete route: its detailed route stood in the fifth round and was
stopped. Run top_route_9 routed the same tree database again, from the
placement of run top_clock_2 and the lane views of run lane_route_4, on
four threads, to find where the route stops and to clear it.

1 The fifth round
=================

The first four rounds repeated run top_clock_3 exactly (12,405, 714, 411
and 96 markers). With fewer than 100 markers the router leaves its tiles
and builds one worker for each guide of a marked net. One such worker, on
a spine net, held the round at 20% for about 30 minutes on one thread,
where a stack trace showed it in the maze search of a single net
(``FlexGridGraph::search`` under ``guideTilesFlow``). The run was stopped.
Ending the route at round 4 (``-droute_end_iter 4``) still ran that round,
because the count starts at 0, so the flow now ends at
``DETAILED_ROUTE_END_ITERATION = 3`` and leaves the markers to the route
repair.

2 The column taps
=================

With the route ended after four rounds, the route repair stopped at once,
because a trunk net carried a marker:

.. code-block:: text

    [ERROR FLW-0052] Trunk net clk_tap_0_net has markers. The repair leaves the trunk alone.

The router's report showed metal spacing on M4 between ``clk_tap_0_net``
and two keep-out strips at x = 199.5 um, and the same at ``clk_tap_1_net``
at x = 562.6 um, both at y = 216.5 um. The detailed route joins the
pre-routed trunk to the tap buffer pins after the strips are drawn, and
the 1 um hole round each pin let the join run between two strips.
``flow/top/route_global.tcl`` now keeps 3 um clear round every pin of the
clock's own nets.

3 Result
========

With 3 um round the pins the route came out as listed below, next to the
route of run top_clock_3.

=======================================  ===============  ================
Item                                     top_clock_3      top_route_9
=======================================  ===============  ================
Global route overflow after 10 rounds    1,421            1,408
Markers after rounds 0, 1, 2 and 3       12,405 / 714 /   12,770 / 737 /
                                         411 / 96         437 / 104
Markers on trunk or tap nets             2                0
Route repair                             not reached      stopped (FLW-0055)
=======================================  ===============  ================

Of the 104 markers, 64 lie on the spine between x = 480 and 520 um, and
one is a spacing to a keep-out strip (``net7442`` on M4 at x = 479.1 um).
The route repair took 77 marked nets and stopped on the first net whose
global route crosses a lane on a horizontal layer, which M7, the only layer
allowed over a lane, cannot replace:

.. code-block:: text

    [INFO FLW-0053] Rerouting net10013: 6 wire points below M7 over a lane.
    [ERROR FLW-0055] net10013 has a M2 guide across a lane, which M7 cannot take.

The two nets with wire over a lane (``net10013`` and ``net10002``) are not
spine nets. Each runs from a buffer in the centre channel (x = 742 um)
down to a port buffer in the die's south margin at x = 783 to 793 um,
east of the channel and under lane 4, and their guides along the margin
reach up to 1.7 um inside lane 4's south edge (up to y = 5.7 um, with the
lane from y = 4.0 um). Their ports themselves lie east of the channel
(``wgt_data[104]`` at x = 798.9 um and ``wgt_data[115]`` at x = 795.6 um
on the south edge), so these nets must run along the 4 um margin, and the
keep-out is not their cause. The top of record keeps the route of run
top_route_5.

4 Not checked
=============

No fill, final, GDS, DRC or timing of this route was run. Keeping the
guides of the margin's nets below the lanes' edges, or the south ports
within reach of the channel, was not tried.
