..
   ===========================================================================
   lane_grt_6.rst -- tree and global route of the lane_place_17 placement
   ===========================================================================

================================================================
Run lane_grt_6: tree and global route of the new lane placement
================================================================

Run lane_grt_6 took the placement of run lane_place_17 (prefix increment,
second timing step kept, setup repair at placement) through the tree and
the global route with ``make lane-grt NUM_CORES=8``, in the worktree of
branch ``lane-round`` whose lane sources match commit 2e67431: clocks on M4
to M6 and the flow's repair at the global route's estimate.

1 Tree
======

The tree and its hold repair took 9 minutes. The repair inserted 14,955
hold buffers, where the tree of run lane_grt_5 took 15,188. With placement
parasitics, setup read -86.7 ps after the tree and -86.5 ps after the hold
repair (TNS -13.6 ns in the flow's constraint, which also times the shift
paths at 1.2 GHz), and hold went from -116.1 to -32.7 ps.

2 Global route
==============

The global route did not converge. The router took the routing rule off
the root net of the store's write-back clock to clear congestion and
started its 30 rounds again, and after 2 hours 6 minutes it ended with an
overflow of 82 (M2 10, M4 44, M6 28), at most 3 tracks in one gcell. The
congestion reports of its second pass counted 981, 363, 242, 307 and 125
gcells over capacity after 5, 10, 15, 20 and 25 rounds. 85 of the last
125 carry nets of the register file. Run lane_grt_5, on the looser
placement of run lane_place_15 and with clocks allowed on M2 to M6, ended
with none after 34 minutes.

==========================  ================  ================
Item                        lane_grt_5        lane_grt_6
==========================  ================  ================
Placement                   lane_place_15     lane_place_17
Clock layers                M2 to M6          M4 to M6
Route time                  34 min            126 min
Overflow                    0                 82
Wirelength                  2.81 m            2.85 m
Setup before repair         -236.1 ps         not read
==========================  ================  ================

3 Open
======

The placement that meets the placed goal is the more congested one. It
ends its global placement at an overflow of 0.138, where the placer
reverted after a divergence, against about 0.10 otherwise. The run was stopped
in its slew repair at the global route's estimate, at 144,000 of about
248,000 pins after 27 minutes, to land this work, so its setup estimate
was not read and no database of the stage was written. The next route pass must bring the
global placement to its usual overflow, or spread the register file,
before the detailed route. Whether the clock layers share in the
difference was not separated.
