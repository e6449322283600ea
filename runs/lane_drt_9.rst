..
   ===========================================================================
   lane_drt_9.rst -- first detailed route of the mended lane
   ===========================================================================

==================================================
Run lane_drt_9: mended lane, detailed route begun
==================================================

The global route of run lane_grt_17, with the SRAM row in the south-east
corner, went on to the lane's detailed route script with 8 threads and a
budget of 3.2 hours (``DETAILED_ROUTE_HOURS=3.2`` in place of the committed
5.0), so that the route would write its database within this session. The
route ran alone on the machine but for the top's run top_grt_11 (4 threads)
during its first round.

1 Result
========

The rounds are listed below against run lane_drt_8, which routed the
frozen lane with its row centred.

======================  ==============================  ==============================
Round                   lane_drt_8 (frozen, centred)    lane_drt_9 (mended, corner)
======================  ==============================  ==============================
0                       72,350                          61,130 in 75 min
3                       19,810                          11,971 in 43 min
4                       6,899                           3,201 in 24 min
5                       5,084                           1,777 in 20 min
16                      943                             not run
Peak memory             44.0 GB                         41.3 GB
======================  ==============================  ==============================

.. code-block:: text

    round 5: tiles of 14 gcells, 1777 violations, 20 minutes
    round 6: not started, 175 of 192.0 minutes used
    [INFO ANT-0002] Found 0 net violations.
    write_db .../5_2_drt.odb

The route wrote ``5_2_drt.odb`` with 1,777 markers. Of them, 1,305 lie
between x = 150 and 200 um and y = 50 and 150 um, west of the SRAM row
(which begins at x = 217 um) and about its upper west corner, where the
store's buses of all three pairs turn (design review, finding 20). By type
they are 586 end-of-line keep-outs, 570 metal spacings and 325 shorts, and
by layer 482 on M3, 373 on M2, 358 on M4 and 297 on M1. The frozen lane's
route had its markers over the register file instead (817 of 943 within 25 x
25 um).

2 Not checked
=============

The route stopped at its budget with violations left, so it is not a
finished layout. Its timing was not read, and no route repair, swap,
final stage or view was run on it.
