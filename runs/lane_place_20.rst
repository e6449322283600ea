..
   ===========================================================================
   lane_place_20.rst -- lower placement density over the register file
   ===========================================================================

=======================================================================
Runs lane_place_20 and lane_place_21: register file at lower density
=======================================================================

After the first repair round of the lane's detailed route, 95% of the
19,810 markers lay over the register file, between the SRAM row and the
spine-side logic (run lane_drt_6). Its cells there fill 0.52 to 0.60 of
each 20 um window. Runs lane_place_20 and lane_place_21 placed the frozen
lane again with a region of lower density over the register file, to be
judged at the global route before any detailed route. Both started from
the synthesis and floorplan of the main line (commit 051b275, branches
lane-rfdensity at 45ce08b and lane-rfdensity2 at 68e45b5), in their
own build folders, and added one blockage with a maximum density to
``flow/lane/place_band.tcl``, from x = 50 to 290 um and from the top of
the SRAM band (y = 104.2 um) to y = 175 um.

1 Density of the region
=======================

A blockage's density scales the placement density of 0.60. Run
lane_place_20 set 45%, which held the region at 0.27 of its area, and run
lane_place_21 set 75%, which holds it at 0.45. The register file's cell
area in each 20 um window (400 um2) of the placed database is listed below,
in um2, for the middle of the region (x = 80 to 200 um).

=============  ==============  ===============  ===============
y (um)         Main line       lane_place_20    lane_place_21
=============  ==============  ===============  ===============
160 to 180     130 to 196      89 to 132        88 to 194
140 to 160     203 to 227      27 to 105        120 to 182
120 to 140     189 to 213      29 to 60         151 to 191
=============  ==============  ===============  ===============

In run lane_place_20 the register file left the region for the SRAM row's
corners and the spine side, and the cells outside the region rose to 0.60
to 0.63 of each window. Run lane_place_21 kept the register file in place
at about 0.45.

2 Global route
==============

Both placements were repaired and given the lane's tree, then routed with
the lane's global route (``make lane-grt``, 8 threads). The count of
overflowing gcells after 5 to 20 of the 30 extra rounds is listed below.

=========================  =========  ===============  ===============
Item                       Main line  lane_place_20    lane_place_21
=========================  =========  ===============  ===============
Placed setup at SS         -50.4 ps   -46.9 ps         -34.6 ps
Placed TNS at SS           -0.29 ns   -0.24 ns         -0.10 ns
Overflowing gcells, 5      475        13,117           1,251
Overflowing gcells, 10     70         not reached      584
Overflowing gcells, 15     60         not reached      563
Overflowing gcells, 20     33         not reached      480
=========================  =========  ===============  ===============

The main line's figures are those of runs lane_place_19 and lane_grt_12.
Run lane_place_20 overflowed over and beside the SRAM row (x = 100 to
260 um, y = 0 to 100 um), where the register file had gone, and its route
was stopped after 9 rounds. Run lane_place_21 overflowed at the SRAM row's
upper corners (x = 100 and 220 um, y = 40 to 100 um), where the cells
pushed out of the region went, as the main line also does, but 2.6 to
15 times as much. Its route was stopped after 21 rounds, where the
main line had reached 0 after 30.

3 Outcome
=========

The global route does not see the register file's markers: in the main
line the region routes globally within its capacity, and its markers come
from the detailed route. Lowering its density moved cells to the SRAM
corners, which the global route does see. Neither placement was taken.
Whether the register file at 0.45 routes in detail with fewer markers was
not measured, since that takes a detailed route of about 2.5 hours to its
first repair round.
