..
   ===========================================================================
   top_route_4.rst -- spine capacity and the trunk rule in the global route
   ===========================================================================

=====================================================
Run top_route_4: spine capacity in the global route
=====================================================

Run top_route_3 left 7,433 of overflow after its global route, nearly all
on the horizontal layers (M2 2,662, M4 1,167, M6 2,744), and its detailed
route shorted spine nets to the lanes' M6 straps where the global route
had sent them over the lanes of column 1. The spine's buses run on M4 and
M6, whose capacity the global route held back by a quarter, and the
trunk's double-width rule was assigned only ahead of the detailed route,
which then found no room for it in the spine.

1 Changes
=========

- A tenth of M4 and M6 is held back in the global route, in place of a
  quarter (``flow/top/fastroute.tcl``). The other layers keep a quarter.
- The trunk rule is assigned ahead of the global route as well.

The top was rebuilt from its synthesis with the views of run top_route_3
(``lane_views_cts2``) on four threads. Placement and the tree came out as
in run top_route_3 (316 delay buffers and 3,105 hold buffers).

2 Global route
==============

The overflow of each layer is compared below.

=======  =============  =============
Layer    top_route_3    top_route_4
=======  =============  =============
M2       2,662          42
M3       566            1,434
M4       1,167          23
M5       294            230
M6       2,744          350
Total    7,433          2,079
=======  =============  =============

The global router took the trunk rule off seven of the 16 trunk and tap
nets to reduce congestion and restarted its rip-up rounds for each, so the
route took 31 minutes::

    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clk_trunk_column0_0_net

The vertical overflow on M3 rose from 566 to 1,434.

3 Detailed route
================

The violations after each round of the detailed route are compared
below. The route was still running at round 9 of 12 when this record was
written, so its final count, the final database and its sign-off are not
available.

=======  =============  =============
Round    top_route_3    top_route_4
=======  =============  =============
1        18,135         13,248
2        2,814          1,230
3        1,841          654
4        1,166          186
5        1,111          129
6        1,010          121
7        878            99
8        816            69
12       204            not reached
=======  =============  =============

4 Left open
===========

The trunk still lost its rule on seven nets, so its routed delay is not
yet known, and the M3 overflow near the lane pins is new. Both are read
from the final database of the next top run.
