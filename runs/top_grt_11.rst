..
   ===========================================================================
   top_grt_11.rst -- mended top on views of the corner-row lane
   ===========================================================================

==============================================================
Run top_grt_11: mended top on views of the corner-row lane
==============================================================

The lane's SRAM row moved to the south-east corner of its core (run
lane_grt_17), which moves the SRAM blockages in the lane's LEF view.
The top was taken from synthesis to its route repair at commit 36f9037
with views written from that lane's global route database (``5_1_grt``,
one corner a session, in a folder of their own) and ``make
top-route-repair NUM_CORES=4 LANE_ABSTRACT_DIR=...``, beside the lane's
detailed route.

1 Result
========

The figures are listed below against run top_grt_10, which used views of
the mended lane after its tree with the SRAM row centred.

=================================  =================  ==================
Item                               top_grt_10         top_grt_11
=================================  =================  ==================
Hold buffers at the tree           933                882
Global route overflow              418 (246 on M6)    453 (279 on M6)
Wirelength                         705,141 um         706,436 um
Setup at SS, route estimate        -2,707.1 ps        -3,318.1 ps
Hold at SS, route estimate         -265.2 ps          -288.1 ps
Hold at FF, route estimate         not read           -359.9 ps
Markers after the detailed route   35                 37
Markers after the route repair     12                 27
Nets below M7 over a lane          0                  0
=================================  =================  ==================

The worst setup endpoint is again ``scan_out[29]``, through a lane's scan
output. The route repair stopped on its own check:

.. code-block:: text

    [INFO FLW-0054] Detailed route markers before the repair: 37, on 90 nets.
    [INFO FLW-0058] Detailed route markers after the repair: 27.
    [INFO FLW-0059] Nets below M7 over a lane: 0. Trunk nets changed: 0 of 16.
    [ERROR FLW-0060] Route repair failed: 27 markers, lane crossings on {}, trunk changed on {}.

Of the 27 markers, 26 lie in the spine between x = 500 and 800 um, 13 of
them end-of-line keep-outs, 5 metal spacing and 4 shorts. The top therefore
routes on the new lane outline as it did on the old one. Its timing rests
on views of a lane that has no detailed route, so the figures are
estimates, and no decision was taken on them.

2 Not checked
=============

The markers were not drawn or traced to their nets. The top's clock
report and the flat clock table were not read. The timing was not read
with views of a routed lane.
