..
   ===========================================================================
   lane_drt_6.rst -- detailed route of the frozen lane in two parts
   ===========================================================================

================================================================
Run lane_drt_6: frozen lane, detailed route in two parts
================================================================

Run lane_drt_5 converged too slowly to end in time and wrote nothing, so the
route was split into two parts, each kept as a database. Run lane_drt_6 ran
the first part (``make lane-drt-first`` at commit 00bbb85, 8 threads) on
the global route of run lane_grt_12, then the second part from its
database. The top's detailed route ran beside the first part on four
threads for about 70 minutes.

1 First part
============

The first part repeated run lane_drt_5 exactly, round for round. Its
rounds are listed below.

=====  ========  ==========  ========  ===========
Round  Tiles     Violations  Time      Peak memory
=====  ========  ==========  ========  ===========
Setup  none      none        6.7 min   3.1 GB
0      21 gcell  72,350      90.8 min  31.3 GB
3      14 gcell  19,810      53.3 min  41.0 GB
=====  ========  ==========  ========  ===========

The part ended after 2 h 33 min and wrote ``5_2_drt_first.odb`` and the
router's marker report.

2 Where the markers are
=======================

The 19,810 markers after round 3 lie almost all over the register file.
The shares below were counted from the router's report.

=========================================================  =======  =====
Markers                                                    Count    Share
=========================================================  =======  =====
All                                                        19,810   100%
Centre in x = 40 to 300 um, y = 80 to 180 um               18,759   95%
Centre in x = 60 to 240 um, y = 130 to 170 um              11,825   60%
With a net of ``u_regfile`` among their sources            17,245   87%
=========================================================  =======  =====

The kinds are end-of-line keep-out (7,949), shorts (4,524), metal spacing
(3,341), end-of-line spacing (1,740) and cut spacing (1,526), on M2 (5,644),
M3 (4,782) and M4 (4,612) for the most part. In the placed database the
register file holds 10,174 um2 of cells. In the 20 um windows with the most
markers it makes 1,400 to 1,550 of about 1,500 cells, at 0.52 to 0.60 of
the window's area and 8,800 to 9,800 pins. A window of one multiply-accumulate
unit with as many pins (9,958) and 0.59 of its area holds few markers, so
the cause is the register file's wiring across its own placement, not the
cell density alone. The global route had needed all 30 of its extra
rounds to remove the overflow (run lane_grt_12).

3 Second part
=============

The second part loaded ``5_2_drt_first.odb`` and started with round 4. It
reported 0 violations after that round, and the script took the count as
converged and wrote ``5_2_drt.odb`` 11 minutes after its start. The router
keeps its markers in memory only, and a repair round returns at once when
the design has none, so the resumed round did nothing. The database was
deleted.

A pass in the router's incremental mode, which reroutes no net that has
wires, was then tried to find the markers again. It stopped at 20% of the
pass with the error below, since the router computes pin access again on
the routed design.

.. code-block:: text

    [ERROR DRT-1231] Pin u_regfile/shifted_im\[0\]\[163\]$_DFF_P_/D does not have access point

The split is removed. The lane's route runs as one session again
(``make lane-drt``), which needs the first 2 h 33 min above and then the
repair rounds, and the script no longer writes a database between rounds.

4 Thread count
==============

The route was started once more from the same global route on 12 threads,
beside the global route of run lane_place_21 (one to eight threads, about
6 GB), and stopped at 20% of round 0. Its progress is compared below with
the first part on 8 threads, which had the top's detailed route on four
threads beside it at that time.

=================  =========  =========  ==========  ==========
Point              8 threads  Memory     12 threads  Memory
=================  =========  =========  ==========  ==========
Pin access         6.7 min    3.1 GB     4.4 min     3.1 GB
Round 0 at 10%     6.6 min    14.9 GB    4.6 min     17.3 GB
Round 0 at 20%     17.7 min   21.0 GB    11.7 min    23.4 GB
=================  =========  =========  ==========  ==========

Twelve threads run about 1.5 times as fast for about 2.4 GB more, which
would put the first repair round's peak near 43.5 GB of the machine's
47 GB. The route stays on 8 threads, whose peak is known.

5 Not checked
=============

No complete detailed route exists, so the routed lane has no timing,
extraction or sign-off figures from this run.
