..
   ===========================================================================
   top_grt_10.rst -- mended top to detailed route with early lane views
   ===========================================================================

==========================================================
Run top_grt_10: mended top, early views, to detailed route
==========================================================

After run top_route_15, the top was taken from synthesis to its global
route at commit a909019 with views of the mended lane after its tree (the
lane's ``4_cts`` database of run lane_grt_13, one corner a session, in a
folder of their own), with ``make .../5_1_grt.odb NUM_CORES=4
LANE_ABSTRACT_DIR=...``. These views give the lane's clock pin 17.0 fF and
its other inputs at most 2.0 fF.

1 Timing-driven placement
=========================

The first trial stopped in global placement. The placement's first
buffering, at an overflow of 0.633, added 36% to the cell area, after which
the placement's wirelength grew 17 times between iterations 270 and 420.
Its second buffering then crashed the tool.

.. code-block:: text

    [INFO GPL-0107] Timing-driven: repair_design delta area: 424.978 um^2 (+36.16%)
    [INFO GPL-0101]    Iter: 650, overflow: 0.194, keep resizer changes at: 1, HPWL: 10832816283
    [INFO RSZ-0034] Found 11701 slew violations.
    [INFO RSZ-0038] Inserted 120348 buffers in 12120 nets.
    Signal 6 received

The same placement without the timing-driven steps (``GPL_TIMING_DRIVEN=0``)
converged in 1 min 54 s at a wirelength about that before the divergence.
The top's settings now leave the timing-driven steps out
(``flow/top/config.mk``), so the repair after placement works on the
timing alone.

2 Result
========

The rest of the run took the flow's stages unchanged. The placement repair
inserted 3,136 buffers, and the tree stage 933 hold buffers. The figures
are listed below against run top_route_13, which routed the frozen RTL with
the views of a routed lane.

============================  =================  ==================
Item                          top_route_13       top_grt_10
============================  =================  ==================
Global route overflow         720                418 (246 on M6)
Wirelength                    not read           705,141 um
Setup at SS, route estimate   not read           -2,707.1 ps
Hold at SS, route estimate    not read           -265.2 ps
============================  =================  ==================

The worst setup endpoint after placement and after the tree is
``scan_out[29]``, at -2,541.9 and -2,327.2 ps, a path that runs through a
lane's scan output, which the top_route_13 views never put near the worst.
The timing figures therefore rest on the views of a lane that is not
routed, and are estimates that no decision was based on.

3 Detailed route
================

Once the lane's global route had been stopped, the top's detailed route of
the flow (four rounds) was run on this global route by the flow's own
target, outside the project's make, since the settings change had made the
make redo the top from synthesis. It took 1 h 1 min at a peak of 5.6 GB,
with 9,466, 550, 229 and 35 violations after its rounds. All 35 markers
lie in the spine (y = 210 to 221 um), 27 of them with VDD or VSS, mostly on
M4 at the grid's via stacks, at x = 0.5, 300 to 320, 487 to 505, 579 to
605, 670 and 734 um. That is the kind of marker that the route repair's
removal of via stacks cleared in run top_route_14. The route repair was not
run, for want of time in the session, and the path to ``scan_out[29]`` was
not analysed further.
