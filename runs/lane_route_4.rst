..
   ===========================================================================
   lane_route_4.rst -- lane detailed route within the machine's memory
   ===========================================================================

=============================================
Runs lane_drt_4 and lane_route_4: lane route
=============================================

The lane's detailed route of run lane_drt_3 was stopped by memory twice.
These runs found the cause and routed the same global route (commit
6962fff, RTL of commit 7cdb4d7) with a route script of the project's own,
``flow/lane/detail_route.tcl``.

1 Cause
=======

The router cuts the die into tiles of 7 gcells (about 4 um on the lane's
0.57 um gcells) and routes them in four interleaved sets, in batches of up
to 1,024 tiles. Each finished tile keeps its data until the whole batch is
written back, and each tile carries a margin of 2 um around it for the
checks at its edge. On the lane (356 x 206 um, 624 x 361 gcells, 4,680
tiles) one set holds about 1,170 tiles, so the first batch of each set
held 1,024 tiles of about 36 MB each. The run's progress lines show it,
since the violation count is read only between batches::

    Completing 10% with 0 violations.
    elapsed time = 00:04:59, memory = 24082.54 (MB).
    Completing 20% with 0 violations.
    elapsed time = 00:10:08, memory = 40356.89 (MB).

The memory thus follows the die area of one batch, not the thread count,
which is what run lane_drt_3 saw. The M1 and M2 rails of every row and
their V1 vias (6.8 million V1 shapes, 4.7 million on M1) fill each tile's
margin, and the top, whose spine is sparse, routed in 6 GB.

2 Tile size
===========

The router's single-step mode takes a schedule of rounds with a tile size
of the caller's choice. Two first rounds were started on 8 threads after
pin access and track assignment (about 13 minutes, 6.5 GB):

========================  ==========  ===========  ==========================
Tile                      Tiles       Batch        Memory of the first round
========================  ==========  ===========  ==========================
7 gcells (stock)          4,680       1,024        40.4 GB at 20%, stopped
3 gcells                  25,168      1,024        32.7 GB before 10%, stopped
21 gcells                 540         135          27.4 GB at most
========================  ==========  ===========  ==========================

Small tiles do not help, because the 2 um margin dominates them. Large
tiles put fewer of them in a batch, and the peak fell to the memory of
one set. The first round on 21-gcell tiles took about 100 minutes on 8
threads. The stock schedule's next two rounds reroute every tile that
holds a violation, which after the first round is nearly every tile, so
each would have taken as long again. The script therefore keeps only the
first round of that kind and continues with the rounds that reroute the
nets of each violation, on 14-gcell tiles.

3 Route
=======

Run lane_route_4 routed the global route of run lane_grt_3 with the
script, on 8 threads, in 2 hours 39 minutes. The rounds are listed below.
From round 7 on, the router's own flow control chose its guide-tile and
stubborn-tile rounds (guide and stubborn below), which size their tiles from the violations.

=======  ==========  =====================  ==========  =========
Round    Tiles       Rip-up                 Violations  Time
=======  ==========  =====================  ==========  =========
0        21 gcells   all nets               59,751      91 min
3        14 gcells   nets in violations     8,021       39 min
4        14 gcells   nets in violations     555         10 min
5        14 gcells   nets in violations     139         2 min
6        14 gcells   nets in violations     51          1 min
7 to 10  guide       nets in violations     12, 10, 10  2 min
11       stubborn    nets in violations     0           3 min
=======  ==========  =====================  ==========  =========

The route has 2.37 m of wire and 2.96 million vias, and the antenna check
found no violation::

    [INFO DRT-0267] cpu time = 00:23:05, elapsed time = 00:03:21,
                    memory = 29384.33 (MB), peak = 39868.93 (MB)
    round 11: tiles of 14 gcells, 0 violations
    [INFO ANT-0002] Found 0 net violations.

The peak of 39.9 GB came in round 3, whose 14-gcell tiles all held
violations, so every tile of a set was routed in one batch. That leaves 7
GB of the machine's 47 GB, so nothing else of size may run beside this
stage, and a lane with more violations after the first round could need
21-gcell tiles in the first repair round too.

The route is of commit 6962fff. The lane of the main line (gated store,
commit 65e8020) has not been routed, since its global route did not
converge (run lane_grt_4).
