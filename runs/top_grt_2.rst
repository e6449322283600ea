..
   ===========================================================================
   top_grt_2.rst -- top placement and global route with the column OR
   ===========================================================================

==============================================================
Run top_grt_2: top placement and global route, column OR chain
==============================================================

The top was rebuilt with ``make top-grt`` (four threads) at commit 0bee203,
with the same lane views as run top_grt_1 (from run lane_place_1, ideal
clocks, estimates). The run took the fixes listed in record top_grt_1.

Results
=======

The figures are compared with run top_grt_1 below.

===============================  =========================  =====================
Item                             top_grt_1                  top_grt_2
===============================  =========================  =====================
Top cells, synthesized           5,204                      6,085
Global placement iterations      about 5,000                298
Setup WNS at placement           -836 ps                    -102 ps
Setup TNS at placement           -24.7 ns                   -1.27 ns
Failing endpoints                118                        37
Global route overflow            238,647                    12,126
Overflow on M2 / M3 / M4         147,301 / 58,323 / 25,217  7,115 / 1,735 / 2,469
Nets across the spine, column 1  623                        548
===============================  =========================  =====================

The tool's own lines:

.. code-block:: text

   Total          8602983       1190142           13.83%            13 /  3 / 12126
   final |  4 |  306 |  4 |  0 |  12 |  +0.0% | -102.413 | -23592.8 | -1271.0 |  37 | u_gram_dispatch.gram_ready$_SDFF_PN0_/D

Diagnosis
=========

Setup. All failing endpoints are on the Gram link and the weight request
port. ``gram_sof`` reaches the ``gram_ready`` register through 230 ps of a
single long-wire buffer and six gates (-106 ps), and ``wreq_ready`` crosses
about 300 um to its pin (-91 ps). The pin placer had spread the Gram and
weight pins over the whole centre third (484 um), so the pins were up to
450 um from the registers at the centre channel. The AXI4-Lite domain and
the counters now meet timing with 122 ps to spare.

Congestion. The remaining overflow is 5,630 global-route cells of capacity
0 inside the lanes along the spine edges, and a hot spot of 6,629 at x = 200
to 300 um beside the pins of lanes 0 and 1, where the Gram broadcast of
column 0, the lanes' response pins and the west-end scan and status nets
meet. Cell use in the spine is at most 16%, so the overflow is wiring, not
placement density. A vertical strip at x = 400 to 500 um over lanes 2 and 3
comes from Gram pins placed near the west end of the centre third.

Fix that followed
=================

The Gram pins are grouped within 40 um and the weight pins within 60 um of
the centre channel. The pin field of column 0 is the next item to read.

Not checked
===========

No clock tree, hold repair or detailed route.
