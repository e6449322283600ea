..
   ===========================================================================
   lane_drt_5.rst -- detailed route of the frozen lane (stopped)
   ===========================================================================

================================================
Run lane_drt_5: frozen lane, detailed route
================================================

Run lane_drt_5 ran ``make lane-drt`` on main at commit f548bb3 with 8 threads, on the global
route of run lane_grt_12 (no overflow, -55.7 ps at the route's estimate),
with the lane's own detailed-route script of run lane_route_4: 21-gcell
tiles in the first round, then the stock repair rounds in 14-gcell tiles.
The top's flow ran beside it on four threads for most of the time.

1 Rounds
========

The router's own lines for each round are listed below.

=====  ========  ==========  ============  ===========
Round  Tiles     Violations  Time          Peak memory
=====  ========  ==========  ============  ===========
Setup  none      none        6 min         3.1 GB
0      21 gcell  72,350      82.6 min      32.6 GB
3      14 gcell  19,810      48.1 min      41.5 GB
4      14 gcell  6,899       24.4 min      41.5 GB
5      14 gcell  5,084       19.1 min      41.5 GB
=====  ========  ==========  ============  ===========

Rounds 1 and 2 of the stock schedule rip up every tile and are left out.
The first repair round needed 41.5 GB, against 30.5 GB for the first round
of run lane_route_4, and left about 5 GB of the machine free.

2 Outcome
=========

The count fell by a quarter in round 5, against two thirds in round 4, with
twelve rounds of the schedule left, and the route was stopped after round 5,
three hours in. The first round left
72,350 violations, where the route of run lane_route_4 had converged within
2 hours 39 minutes. Where they stand and what causes them was not read.

The script writes its database only at the end, so a stop loses the whole
route. The route now runs in two parts (``make lane-drt-first``, then
``make lane-drt``): the first round and the first repair round, about
2 hours 20 minutes, written as ``5_2_drt_first.odb``, and then the other
repair rounds from that database. The split did not work, because the
router does not keep its markers in the database, and was removed again
(run lane_drt_6).

3 Not checked
=============

No database was written, so the routed lane has no timing, extraction or
sign-off figures from this run.
