..
   ===========================================================================
   lane_drt_8.rst -- first routed database of the frozen lane
   ===========================================================================

=========================================================
Run lane_drt_8: frozen lane, detailed route with database
=========================================================

Run lane_drt_7 ran the lane's whole route schedule but wrote nothing,
because its script was edited while it ran. Run lane_drt_8 ran the same
schedule from a copy of the script in the build folder (``make lane-drt
NUM_CORES=12`` at commit 527fa6f) on the global route of run lane_grt_12,
and wrote the lane's first routed database at the frozen RTL
(``5_2_drt.odb``) with its marker report.

1 Rounds
========

The rounds are listed below against those of run lane_drt_7 on 8 threads.

=====  ========  ==========  ==============  ==============
Round  Tiles     Violations  lane_drt_8      lane_drt_7
=====  ========  ==========  ==============  ==============
Setup  none      none        7 min           7.0 min
0      21 gcell  72,350      69 min          86.6 min
3      14 gcell  19,810      42 min          49.5 min
4      14 gcell  6,899       21 min          23.8 min
5      14 gcell  5,084       16 min          17.9 min
6      14 gcell  4,095       19 min          18.2 min
7      14 gcell  3,226       18 min          17.4 min
8      14 gcell  2,738       16 min          13.7 min
9      14 gcell  2,480       14 min          12.4 min
10     14 gcell  1,990       14 min          11.6 min
11     14 gcell  1,601       12 min          9.3 min
12     14 gcell  1,382       11 min          8.9 min
13     14 gcell  1,155       13 min          9.9 min
14     14 gcell  1,040       12 min          10.3 min
15     14 gcell  1,021       12 min          9.4 min
16     14 gcell  943         13 min          10.6 min
=====  ========  ==========  ==============  ==============

Every count equals that of run lane_drt_7, so the route repeats exactly at
either thread count. Twelve threads took the first two rounds 1.2 to 1.25
times as fast, but the later rounds, with few tiles to repair, ran slower
than on eight, and for part of the run three threads of a trial of the top
(run top_route_14) ran beside it. The whole route took 5 h 16 min, as on
eight threads, with a peak of 44.0 GB in round 3 against 40.9 GB.

2 Markers
=========

The 943 markers left after round 16 are listed by kind below.

======================  =====
Kind                    Count
======================  =====
Lef58EolKeepOut         385
Short                   255
Metal Spacing           152
Lef58SpacingEndOfLine   86
Lef58CutSpacingTable    53
Cut Short               12
======================  =====

They lie on M2 (296), M3 (234), M4 (221), M5 (68), M1 (50) and the cuts
between them. 817 of them fall in one window of 25 x 25 um at x = 175 to
200 um and y = 140 to 165 um, and 619 of those within 10 x 15 um at
x = 180 to 190 um and y = 145 to 160 um. The nets that they name there are
the register file's (1,514 of 1,630 net references, the rest supplies,
two clock leaves and a store gate). The congestion is therefore one local
cluster of register-file logic, not the register file as a whole, which
lowered density over the whole register file could not clear (runs
lane_place_20 and lane_place_21).

.. code-block:: text

    round 16: tiles of 14 gcells, 943 violations, 13 minutes
    [INFO DRT-0180] Post processing.
    write_db .../base/5_2_drt.odb

3 Final stages
==============

The fill, final stage and GDS (``make lane-gds``) took 14 min from this
database, and the views of one corner a session (``make lane-abstract``,
slow, fast and typical) 12 min. The final cells are listed below.

=============================  ========  ==========
Cells                          Count     Area (um2)
=============================  ========  ==========
SRAMs                          6         8,426.9
Registers                      22,512    8,205.6
Logic and inverters            178,912   19,535.4
Timing repair buffers          35,619    3,120.5
Clock buffers, inverters, ICG  2,831     587.7
Other buffers                  5         0.6
Taps and ties                  8,398     245.4
Fill                           303,709   30,985.6
=============================  ========  ==========

The GDS is 391 MB. The picture ``runs/minv_lane_final.png`` shows this
lane, coloured by unit.

The swap stage's extraction, which sign-off uses, read the routed lane at
-167.3 ps of setup (TNS -109.1 ns, 3,140 endpoints) and +1.3 ps of hold
over the flow's corners (run lane_swap_1). The detailed route's markers
stay in the database, so the lane's ``routing`` and ``drc`` items would
fail, and the lane's sign-off was not run on it in this session.

4 Not run
=========

The route repair stage (``make lane-route-repair``, which reroutes the
marked nets and goes on with repair rounds) was not run on the lane,
because the route ended too late in the session for it and for the views.
It was tried on the top's route only (run top_route_14).
