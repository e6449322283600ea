..
   ===========================================================================
   top_route_15.rst -- top placement with views of the placed lane
   ===========================================================================

=====================================================
Run top_route_15: top with views of the placed lane
=====================================================

The mended RTL changes both levels, and no routed lane of it exists yet. To
see the top's route early, its views were written from the mended lane's
placement (``make lane-abstract LANE_VIEW_STAGE=3_place``, run lane_grt_13)
into a folder of their own, and ``make top-route-repair NUM_CORES=4
LANE_ABSTRACT_DIR=...`` was started at commit cbff7d0.

1 Result
========

Synthesis, floorplan and global placement ran, but the placement repair
that follows global placement inserted about 16 times the top's own cells
in buffers, and the detailed placement had not finished after 36 minutes,
so the run was stopped. The flow's lines are::

    [INFO RSZ-0034] Found 11077 slew violations.
    [INFO RSZ-0036] Found 4626 capacitance violations.
    [INFO RSZ-0038] Inserted 110921 buffers in 10746 nets.
    [INFO DPL-0005] Max displacement: +/- 500 sites horizontally, +/- 100 rows vertically.

Of the 121,272 movable cells after the repair, 104,547 lay inside the
outlines of the lanes, 72,087 of them more than 20 um inside. Global
placement had found 1,405 slew and 9 capacitance violations. The views of
the placed lane give its clock pin the load of every lane register
(9,256.9 fF at SS) and its other inputs up to 10.0 fF. Which of the view's
figures drives the repair was not analysed.

2 Decision
==========

The top is run with the views of the routed lane, as the ``Makefile``
intends (``LANE_VIEW_STAGE`` = 6_final). Started with the default views
folder, the top's make also went back to the lane's global route, which was
then running in another make of the same work folder, so the second run was
stopped after 36 seconds. Its stage log overwrote that of the running global
route in the lane's log folder, whose whole output is kept in the make's own
log.
