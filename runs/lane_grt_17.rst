..
   ===========================================================================
   lane_grt_17.rst -- mended lane with the SRAM row in the corner, to route
   ===========================================================================

=============================================================
Run lane_grt_17: SRAM row in the south-east corner, to route
=============================================================

With the SRAM row centred on the lane's south edge, the multiply-accumulate
units stood on both sides of it, and the paths between them crossed the row
through the pin channels and over the SRAMs (runs lane_grt_15 and
lane_place_23). Run lane_grt_17 placed the row in the south-east corner of
the core, flush with its south and east edges, and ran the mended netlist
(same synthesis, 35,854.3 um2) through placement, the tree and the global
route stage with 7 threads for placement and 8 for the tree and the route.
The scripts were those of commit 463c25c, apart from two comments.

1 Placement and tree
====================

The figures below are set against run lane_grt_13, which placed the same
netlist with the row centred.

=======================================  ==================  ==================
Item                                     lane_grt_13         lane_grt_17
=======================================  ==================  ==================
Wirelength after legalization            not read            1.63 m
Setup placed, before repair              -152.7 ps           -167.2 ps
TNS placed, before repair                -10.1 ns            -10.4 ns
Setup placed, repaired and legalized     -87.7 ps            -95.9 ps
TNS placed, repaired and legalized       -0.66 ns            -0.63 ns
Setup after the tree and hold repair     -105.2 ps           -144.2 ps
TNS after the tree and hold repair       -17.3 ns            -10.2 ns
Hold after the tree                      +11.0 ps            +11.3 ps
Hold buffers at the tree                 7,660               8,439
=======================================  ==================  ==================

The channels now hold the store's cells, 274 register-file cells and 314
placement buffers. No cell of the multiply-accumulate units stands in a
channel, and no cell stands east of the row. Every other cell stands west of
the row or above it.

.. image:: lane_grt_17_place.png

After the tree the worst path is a reciprocal step inside ``u_recip``, 25
cells deep after its register, with about 800 ps of cell delay. Its launch clock arrives at
406.8 ps and its capture clock at 353.5 ps, so 53 ps of the 144.2 ps come
from the tree's skew. The four reciprocal units fail alike (-137.7 to
-144.2 ps at ``q[17]``).

2 Global route
==============

Pin access took 7 min. The route left 27 gcells over capacity after five
rounds, against 2,080 with the row centred (run lane_grt_15), and it ended
after nine rounds with none:

.. code-block:: text

    Total          9366140       3401400           36.32%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 2388541 um
    Took 781 seconds: global_route ... -allow_congestion -verbose -resistance_aware
    [INFO RSZ-0038] Inserted 76 buffers in 49 nets.
    Took 133 seconds: repair_design -verbose

The setup repair on the worst 5% of the failing endpoints then ran from
-141.4 to -123.7 ps in 742 s, and the hold repair added 257 buffers:

.. code-block:: text

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -141.425 |   -21242.4 |   -25827.8 |   1076
       final  |       4 |    2265 |      111 |      7 |    82 |    +0.0% | -123.708 |   -13263.3 |    -8944.2 |    714

=======================================  ==================  ==================
Item                                     lane_grt_15         lane_grt_17
=======================================  ==================  ==================
Gcells over capacity, 5 rounds           2,080               27
Overflow at the end                      9 after 30 rounds   0 after 9 rounds
Wirelength                               2.80 m              2.39 m
Route time                               2 h 6 min           13 min
Slew repair                              1,117 buffers,      76 buffers,
                                         1 h 39 min          2 min
Setup after slew repair                  -608.6 ps           -141.4 ps
Setup after setup repair                 -294.3 ps, level    -123.7 ps
Hold after hold repair                   not reached         +14.2 ps
Whole stage                              stopped at 4 h 49   38 min 50 s,
                                         min                 peak 7.4 GB
=======================================  ==================  ==================

The stage wrote ``5_1_grt.odb``, the first global route of the mended lane.

3 Not checked
=============

The route estimate was not read again outside the stage, so the setup and
hold figures above are the repair's own. The tree's skew on the reciprocal
paths was not worked on. The top was not placed with views of this lane.
