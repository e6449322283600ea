..
   ===========================================================================
   top_route_16.rst -- route repair of the mended top
   ===========================================================================

==========================================
Run top_route_16: route repair, mended top
==========================================

Run top_grt_10 took the mended top to the flow's detailed route (35
markers) on views of the mended lane after its tree, and its route repair
was not run. Run top_route_16 ran the repair on that detailed route, on
four threads beside the lane's global route (run lane_grt_15).

1 Repair stopped on a guide at the SRAM edge
============================================

The first attempt stopped before it rerouted anything.

.. code-block:: text

    [ERROR FLW-0055] wgt_data[4] has a M4 guide across a lane, which M7 cannot take.

The port ``wgt_data[4]`` lies at x = 745.06 um, 1.1 um inside the left
edge of lane 4, and its driver stands in the column channel at x = 741.4
um. The global route took the net along the south margin on M4 in the
gcell row from y = 5.70 to 6.27 um, 1.7 to 2.27 um inside the lane's SRAM
edge. The lane's view obstructs M1 to M6 only from 2.137 um above that
edge, so the router sees the strip below as free. The repair moved guides
only within 2 um of an edge, and so took this one for a true crossing.

2 Change
========

``flow/top/route_repair.tcl`` now reads the free strip along each edge
from the obstructions of the lane's view, with the lane's orientation,
and moves a guide that ends within one gcell of the obstruction. That is
2.707 um on the SRAM edge and 0.57 um on the spine edge, where the view
obstructs up to the edge, in place of 2 um on both.

3 Result
========

The repair then ran to its end in 37 min at a peak of 4.1 GB. Its figures
are listed below against run top_route_14, which repaired the frozen top.

=========================  ===============  ===============
Item                       top_route_14     top_route_16
=========================  ===============  ===============
Markers before repair      32               35
Nets rerouted              not read         84
Guides moved off an edge   not read         on 49 nets
Via stacks removed         17               22
Repair rounds              289 / 28 / 12    1,284 / 27 / 12
Markers after repair       12               12
Nets below M7 over a lane  0                0
Trunk nets changed         0 of 16          0 of 16
=========================  ===============  ===============

.. code-block:: text

    [INFO FLW-0065] Supply via stacks removed: 22 of 22 named by markers.
    [INFO FLW-0058] Detailed route markers after the repair: 12.
    [INFO FLW-0059] Nets below M7 over a lane: 0. Trunk nets changed: 0 of 16.
    [ERROR FLW-0060] Route repair failed: 12 markers, lane crossings on {}, trunk changed on {}.

The 49 nets whose guides were moved are 27 ``wgt_data`` ports under the
lanes' south SRAM edges and 22 nets of the hold buffers in front of the
north input buffers, along the upper lanes' SRAM edges. Of the 12 markers left, five lie at the grid's M3 and
M4 supply shapes in the spine, one is an M2 short of two weight return
bits at (319.2, 215.0) um, two are a net against lane 2's edge at (733.5,
210.3) um, two are V4 cut spacings of ``column_gram_data[166]`` and
``[167]`` at x = 504 um, and two are V5 cut spacings at the north edge
(723.5, 429.5) um.

4 Not checked
=============

The repair stops with FLW-0060 while markers remain, so no database was
written. The run rests on views of a lane that is not routed, so its
timing was not read. The markers are of the same kinds as those of run
top_route_14 and are left to the top's route with the routed lane's
views.
