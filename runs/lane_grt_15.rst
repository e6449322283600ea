..
   ===========================================================================
   lane_grt_15.rst -- mended lane global route with the route hook
   ===========================================================================

======================================================
Run lane_grt_15: mended lane, global route and repair
======================================================

Run lane_grt_14 routed the mended lane to an overflow of 9, but its stage
stopped after the slew repair, because the stock script routes the
repaired nets without ``-allow_congestion``. Run lane_grt_15 ran the stage
again at commit 21653d4 from the same tree database (4_cts of run
lane_grt_13), with ``make lane-grt NUM_CORES=8`` and the route hook that
adds the option to each incremental route and writes a checkpoint after
the first route. Nothing else ran on the machine beside it but the top's
route repair (run top_route_16, 4 threads, 4.1 GB) and two short timing
reads of the checkpoint.

1 Route and repair
==================

The route repeated run lane_grt_14 exactly: 2,080, 151, 30 and 26
reported gcells after 5, 10, 15 and 20 rounds, and an overflow of 9 after
30. The hook wrote its checkpoint, and the incremental route after the
slew repair passed with the overflow left.

.. code-block:: text

    Total          9366408       3995947           42.66%             3 /  0 /  9
    [INFO GRT-0018] Total wirelength: 2795290 um
    [INFO FLW-7242] grt_pre: route checkpoint .../5_1_grt_route.odb
    Took 7537 seconds: global_route ... -allow_congestion -verbose -resistance_aware
    [INFO RSZ-0038] Inserted 1117 buffers in 698 nets.
    Took 5944 seconds: repair_design -verbose
    Took 464 seconds: global_route -end_incremental -resistance_aware ...

The setup repair that follows then started from a worst slack of -608.6
ps at the route's estimate, with 4,597 failing endpoints. It reached
-294.3 ps after 226 rounds on the worst 5% of them and did not move the
worst slack again in the next 620 rounds. The stage was stopped there,
4 h 49 min in, so no ``5_1_grt.odb`` was written. The checkpoint stands.

.. code-block:: text

       Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
          0*  |       0 |       0 |        0 |      0 |     0 |    +0.0% | -608.628 |  -179353.3 |  -342363.8 |   4597
        226*  |      18 |     168 |       54 |      1 |     8 |    +0.0% | -294.274 |  -146784.1 |  -308435.5 |   4597
        850*  |      42 |     226 |       91 |      1 |    19 |    +0.0% | -294.274 |  -146134.1 |  -303640.9 |   4597

2 Setup at the route's estimate
===============================

The checkpoint was read once more on its own, at SS, with the parasitics
of the global route and then with those of placement. The figures are
listed below against the frozen lane.

======================================  =================  =================
Item                                    lane_grt_12        lane_grt_15
                                        (frozen RTL)       (mended RTL)
======================================  =================  =================
Setup placed (lane_place_19, grt_13)    -50.4 ps           -87.7 ps
Setup of the tree database, placement   not read           -116.7 ps
Setup at the route, before repair       not read           -1,315.3 ps
Setup after slew repair                 -93.9 ps           -608.6 ps
Setup after setup repair                -54.3 ps           -294.3 ps, level
Overflow after the route                0                  9
Wirelength                              2.61 m             2.80 m
======================================  =================  =================

The endpoint where the repair stopped is the fifth bit
of an operand copy of register-file read port 1. Its path runs from the
port's select register through the read multiplexer at (74, 125) um, then
down into the pin channel between the third and fourth SRAMs at (177.6,
55.9) um, and on to a buffer east of the SRAM row at (287.0, 55.9) um that
drives the copy register. Two of its nets carry most of the delay, as listed below.

=========================================  ==============  ==============
Net (driver to load)                       Placement RC    Global route
=========================================  ==============  ==============
place66225 (113.7, 100.4) to place66224    19.9 fF, 30 ps  94.9 fF, 401 ps
u_regfile/place80397 to place80396         not read        100.8 fF, 355 ps
=========================================  ==============  ==============

Both are buffer-to-buffer nets of about 110 to 135 um between their pins.
The route gives the first of them almost five times the capacitance that
placement estimates and thirteen times the wire delay. Their routes were not drawn,
so the detour is inferred from those figures.

3 Cause and next step
=====================

The tree database was counted for the cells at the SRAM row's height
(below y = 86.16 um), by the unit in their names. They are listed below
for the three pin channels together and for the two sides of the row.

=============================  ===============  ===============  ===============
Cells                          Pin channels     West of the row  East of the row
=============================  ===============  ===============  ===============
Store (``u_store``)            4,968            2,528            869
Register file                  1,230            7,530            916
Multiply-accumulate units      1,924            18,927           28,352
Placement buffers              876              2,371            2,336
Hold buffers                   1,215            1,009            352
=============================  ===============  ===============  ===============

So 4,030 cells of the register file, the units and placement's buffers
stand in the channels that the plan gives to the SRAM wrappers, and every
net from them to their own units crosses an SRAM or leaves by a channel's
mouth. The likely cause is that the route clears its overflow over the western
SRAMs and their pin channels by detours, and that the register file's read
paths to the units east of the row pay for them. The cells of other units in the pin channels and the store's data path
beside the SRAM row (run lane_grt_14) are the first causes to remove.
Both are fixed in placement, for example by a fence over each channel that
only the SRAM wrappers may enter, and judged at the global route. A detailed route of this
database would start about 300 ps short, so it was not started.

4 Not checked
=============

Only the worst path was traced. The share of the 4,597 failing endpoints
that cross the SRAM row or a pin channel was not counted, and the hold
repair, antenna repair and the final figures of the stage did not run.
``make lane-grt-resume`` has not run on the lane, since the stage itself
reached the repair.
