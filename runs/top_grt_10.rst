..
   ===========================================================================
   top_grt_10.rst -- mended top to global route with early lane views
   ===========================================================================

==========================================================
Run top_grt_10: mended top to global route, early views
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

3 Not run
=========

The detailed route was not run, since the lane's global route of the same
session still ran beside it and both would not have finished. The path to
``scan_out[29]`` was not analysed further.
