..
   ===========================================================================
   top_route_14.rst -- route repair past the grid's spine via stacks
   ===========================================================================

====================================================
Run top_route_14: route repair past spine via stacks
====================================================

After the route repair of run top_route_13, 22 of the top's 29 markers lay
on a VDD or VSS via stack of the grid, from M2 to M5, in the spine. The
grid joins every M2 rail to the M5 straps at each crossing, so every M4
track at a rail's height carries a 0.104 um pad every 5.4 um. Where the
spine's pin fields take every other track, the router left signal wires
shorted to those pads or too close to them.

.. code-block:: text

    violation type: Short
        srcs: net:VDD net:net9699
        bbox = (486.6560, 213.2870) - (486.7600, 213.2890) on Layer M4

1 Change
========

``flow/top/route_repair.tcl`` now removes each via stack that a marker of
the detailed route names (its VIA23, VIA34 and VIA45 at one point), when
another stack of the same supply stands on the same rail within 11 um, and
then reroutes the marked nets as before. A rail stays fed from the
neighbouring straps, 5.4 um away on each side.

The trial ran the new script on the detailed route of run top_route_13
(32 markers), in a scratch copy of its build, on three threads beside the
lane's detailed route (run lane_drt_8). A second form of the script went on
with further passes, each removing the stacks and rerouting the nets that
the last pass's markers named.

2 Result
========

The repair's results are listed below.

=========================  ===============  ===============  ===============
Item                       top_route_13     top_route_14     second pass
=========================  ===============  ===============  ===============
Markers before repair      32               32               12
Via stacks removed         none             17               5
Repair rounds              257 / 42 / 29    289 / 28 / 12    130 / 25 / 23
Markers after repair       29               12               23
Nets below M7 over a lane  0                0                0
Trunk nets changed         0 of 16          0 of 16          0 of 16
=========================  ===============  ===============  ===============

.. code-block:: text

    [INFO FLW-0065] Supply via stacks removed: 17 of 17 named by markers.
    [INFO FLW-0058] Detailed route markers after the repair: 12.

The second pass rerouted 11 nets with new guides and left more markers
than it took, so the committed script keeps one pass. Of the 12 markers
left, three are M2 shorts among ``_3477_``, ``_3478_``, ``_3479_`` and
``net8561`` at (486.7, 216.6) um in the column 1 pin field, two are
``net13516`` against lane 2's edge at (733.5, 210.3) um, five lie at via
stacks that the first markers did not name (the nets moved one strap
over), one is a V3 cut spacing of ``net9932`` in the south margin, and one
is an M3 spacing beside the removed stack at x = 913.3 um.

3 Not checked
=============

The repair stops with FLW-0060 while markers remain, so no database was
kept and neither the grid check nor the static IR drop was run on a grid
with stacks removed. With 17 of about 139,000 supply vias removed, each
from a rail that keeps its other feeds, the drop was not expected to move
measurably, but this was not measured. The run used the lane views of run
lane_route_4, as run top_route_13 did.
