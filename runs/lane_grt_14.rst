..
   ===========================================================================
   lane_grt_14.rst -- mended lane global route with M6 capacity over SRAMs
   ===========================================================================

=====================================================
Run lane_grt_14: mended lane, global route to 9
=====================================================

Run lane_grt_13 built the mended lane through its clock tree, but its global
route still had overflow after 29 rounds of 5 to 10 minutes each and was
stopped without a database. Its congestion reports, written every five
rounds, were read for this run. Run lane_grt_14 then routed the same tree
database (``build/lane`` 4_cts of run lane_grt_13) again with
``make lane-grt NUM_CORES=8`` and one change to the route's capacities.

1 Cause
=======

The overflow of run lane_grt_13 lay between x = 80 and 200 um, over the
western four SRAMs and in the register file above them. The eastern third
of the lane had none. After five rounds 2,803 of the 5,084 reported gcells
lay over the SRAM row (y below 84 um), most of them at a capacity of 7,
and the nets through them were the store's write and read data, the buffers
of its SRAM wrappers and repeaters. The table below gives the total overflow by region and round.

========================================  ==========  ==========  ==========
Region (lane_grt_13)                      Round 5     Round 15    Round 25
========================================  ==========  ==========  ==========
SRAM row, x 80 to 200 um, y 0 to 84 um    3,287       732         146
Register file, x 80 to 200 um, y 84 up    3,017       285         212
Rest of the lane                          95          62          10
All                                       6,399       1,079       368
========================================  ==========  ==========  ==========

The placement shows why. Of the store's 13,152 cells, 2,529 stand west of
the SRAM row at the row's height and 873 east of it. Among them are 351
write-back and 263 assembly register bits and 1,051 wrapper cells (write
multiplexers and hold buffers of the SRAM inputs). The SRAMs face their pins
into the channels, so every net from these cells to a pin crosses one SRAM
or more. Over an SRAM only M6 runs horizontally, and with 0.15 of it held
back a gcell of 0.57 um has 7 tracks. The placer counts the short way across
the SRAM and not the obstruction of M1 to M4, and the density band above
the row (place_band.tcl) leaves it less room there.

2 Change
========

The M6 reserve was lowered from 0.15 to 0.05 (``flow/lane/grt_pre.tcl``),
which gives a gcell over an SRAM 8 tracks instead of 7. The placement,
tree and every other setting are those of run lane_grt_13. The M6 supply
straps still take 12.3% of the layer.

3 Result
========

The route converged to an overflow of 9 after its 30 rounds. The flow's lines
are::

    M2             1652303        918175           55.57%             1 /  0 /  2
    M4             1923994        816190           42.42%             1 /  0 /  2
    M6             1542548        582151           37.74%             1 /  0 /  5
    Total          9366408       3995947           42.66%             3 /  0 /  9
    [INFO GRT-0018] Total wirelength: 2795290 um
    [WARNING GRT-0115] Global routing finished with congestion.
    [INFO GRT-0303] Global routing runtime = 02:07:42

The figures are listed below against run lane_grt_13 and the frozen lane.

=================================  ===============  ===============  ===============
Item                               lane_grt_12      lane_grt_13      lane_grt_14
                                   (frozen RTL)     (M6 0.15)        (M6 0.05)
=================================  ===============  ===============  ===============
Gcells reported after 5 rounds     not read         5,084            2,080
Gcells reported after 10 rounds    not read         926              151
Gcells reported after 20 rounds    not read         741              26
Overflow after 30 rounds           0                not finished     9
Wirelength                         2.61 m           not finished     2.80 m
Route time                         41 min           stopped at 3 h   2 h 8 min
=================================  ===============  ===============  ===============

The 26 gcells left after 20 rounds lay at the mouths of the first two pin
channels (x 124.8 um and 162.5 um, just above the row) and in the register
file. The flow keeps the last overflow for the detailed route
(``-allow_congestion``). Its rounds took 2 to 11 minutes each, the longest
while the mutant analysis of the bench filled most of the memory.

4 Repair and the stage's end
============================

The stage then repaired slew and capacitance at the route's estimate, which
took 1 h 49 min, and routed the changed nets again. That route ended the
stage, because the stock script routes the nets of each repair without
``-allow_congestion``, and the 9 gcells left by the first route count as a
failure there::

    [INFO RSZ-0034] Found 698 slew violations.
    [INFO RSZ-0038] Inserted 1117 buffers in 698 nets.
    Took 6565 seconds: repair_design -verbose
    [ERROR GRT-0116] Global routing finished with congestion.
    Error: global_route.tcl, 121 GRT-0116
    Elapsed time: 4:28:41[h:]min:sec. ... Peak memory: 7477444KB.

No database was written, so the route must run again. The lane's route hook
(``flow/lane/grt_pre.tcl``) now adds ``-allow_congestion`` to every
incremental route of the stage. A trial with the stage's calls, on the tree
database with the router's own steps stubbed out, showed the option set on
each ``-end_incremental`` call and left alone on the others. The frozen
lane's route had no overflow left, so it never met this limit.

The hook also writes the first route's segments and database
(``5_1_grt_route.segments`` and ``5_1_grt_route.odb``) before the repair
starts, so that a failure after it no longer costs the route. A trial with
the same calls on a small placed design wrote both, and a new session
restored the routes from them with ``read_db`` and
``read_global_route_segments`` and ran an incremental route on them. With
an unwritable folder the hook reported the missing checkpoint and the stage
went on. ``make lane-grt-resume`` runs the rest of the stage from the
checkpoint (``flow/lane/route_resume.tcl``). On the small design it wrote a
global route database whose setup slack after repair equalled that of the
stock stage (-267.478 ps). Neither has run on the lane yet.

The repair went through the nets at 1,000 to 3,000 a minute while the
memory was free and fell to 1,000 nets in 18 minutes while the mutant
analysis of CI held most of it.

5 Not done
==========

The placement itself was not changed. The store's data path west of the row
is the lasting cause, and a placement that holds it above the channels
would remove the crossing nets instead of giving them room. The lane's cells
fill 60% of the free area at global placement, the same as the placement
density, so no area is left to spread them, and a hard region for the store
would take room from the register file. Both are left to the area recovery
of the lane, which the Iliamna-MINV Design Plan, section 10, puts after
release 1.0.
