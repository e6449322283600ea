..
   ===========================================================================
   lane_grt_7.rst -- outline, density band and hub tree at global route
   ===========================================================================

======================================================================
Runs lane_grt_7 to lane_grt_9: the frozen lane to a clean global route
======================================================================

The placement of run lane_place_17 met the placed goal but overflowed by
82 at global route (run lane_grt_6). These runs took the frozen RTL from
its floorplan with the outline fixed at 355.968 x 206.280 um, the scan
chains reordered by tree leaf after the tree, and a buffer on every
``scan_out`` port, and compared the fixes below at placement and global
route. Each ran with ``make lane-grt`` in a folder of its own, four to six
threads, side by side.

1 Runs
======

The runs and their changes are listed below.

=============  ===============================================================
Run            Change
=============  ===============================================================
lane_grt_7     outline, scan reorder and port buffers only (placement
               lane_place_18)
lane_grt_8     as lane_grt_7, with the density band along the SRAM row's top
               edge in global placement (placement lane_place_19)
lane_place_20  as lane_grt_8, with no buffers kept from the placer's timing
               steps (``GPL_KEEP_OVERFLOW = 0``)
lane_place_21  as lane_grt_7, with the placer's revert on divergence off
lane_place_22  as lane_grt_8, with the largest step coefficient at 1.0
lane_grt_9     the placement of lane_place_19 with the hub tree of run
               lane_tree_5
=============  ===============================================================

2 Global placement
==================

Every global placement diverged right after its second timing step, near
an overflow of 0.19, and reverted to an earlier snapshot::

    [INFO GPL-0101]    Iter: 1431, overflow: 0.195, keep resizer changes at: 0.3
    [WARNING GPL-0998] Divergence detected, reverting to snapshot with min hpwl.
    [WARNING GPL-0999] Revert to iter: 1431 overflow: 0.195 HPWL: 1585652584

With no buffers kept (lane_place_20) it still diverged after the same
step and reverted to an overflow of 0.234. With the revert off (lane_place_21)
the placer stopped on divergence::

    [ERROR GPL-0307] RePlAce divergence detected: Current overflow is low and
    increasing relative to minimum,and the HPWL has significantly worsened.
    Consider re-running with a smaller max_phi_cof value.

With the step coefficient at 1.0 (lane_place_22) it diverged later, after
6,805 iterations, and reverted to 0.180. So the placer's timing step near
0.19, not the kept buffers, sets where global placement ends, and every
placement is legalized from an overflow of 0.16 to 0.23. Runs 20 to 22
were stopped at placement.

3 Density band
==============

The overflow of run lane_grt_6 lay in a band from 24 um below to 24 um
above the top edge of the SRAM row, where the store's buses turn out of
the pin channels, and at the row's upper corners. Run lane_grt_8 keeps
18 um above the row and 12 um beside its upper 24 um at 40% of the usual
density during global placement (``flow/lane/place_band.tcl``)::

    [INFO FLW-7222] place_band: 40% density from x 96.8 to 259.3 um, y 62.2 to 104.2 um

The gcells over capacity after each five rounds of the global route are
compared below.

===========  ==========  ==========  ==========  ==========
Rounds       lane_grt_6  lane_grt_7  lane_grt_8  lane_grt_9
===========  ==========  ==========  ==========  ==========
5            981         3,134       743         475
10           363         722         73          70
15           242         718         35          60
End          82          stopped     0           0
===========  ==========  ==========  ==========  ==========

The placed picture ``runs/minv_lane_place.png`` now shows the placement of
run lane_place_19, with the band lighter above the SRAM row.

Run lane_grt_8 ended with no overflow after 27 extra rounds in 42 minutes
(2.71 m of wire), and run lane_grt_9 in 33 minutes (2.68 m). Run
lane_grt_7, without the band, was stopped after 16 rounds.

4 Tree and timing
=================

The figures of the placement and the tree are listed below, with placement
parasitics and the flow's SDC, which times the shift paths at 1.2 GHz too.

=================================  ==============  ==============  ==============
Item                               lane_grt_7      lane_grt_8      lane_grt_9
=================================  ==============  ==============  ==============
Global placement ends at overflow  0.195           0.165           0.165
Cells added by the timing steps    7.6%            7.9%            7.9%
Placed setup, WNS / TNS            -24.5 / -0.06   -50.4 / -0.29   -50.4 / -0.29
                                   ns              ns              ns
Links between leaves, reordered    10,701 to       10,951 to       5,936 to 1,460
                                   1,487           1,516
Hold buffers of the tree           10,584          9,407           6,645
Setup after the tree               -81.2 ps        -89.7 ps        -77.0 ps
Lane insertion at SS, from pin     not measured    not measured    308 to 396 ps
Lane spread at SS / FF             not measured    not measured    87.3 / 64.7 ps
=================================  ==============  ==============  ==============

The flow's repair at the global route's estimate then found setup far
worse than at placement. In run lane_grt_8, after the slew repair::

    [INFO RSZ-0094] Found 5581 endpoints with setup violations.
           0* | ... | -436.133 |  -125520.6 | ... | g_mac\[2\].u_cmac/wr_im\[9\]$_SDFF_PP0_/D

After 1,830 iterations of setup repair it read -198.2 ps, and it was
stopped there. The worst endpoints are operand registers of the register
file's read ports, results of the multiply-accumulate units and SRAM
write data, all on paths between units.

Run lane_grt_9, with the hub tree on the same placement, read -347.8 ps
after its slew repair and -143.7 ps after 2,393 rounds of setup repair,
with 3,185 endpoints failing (TNS -67.4 ns). Its hold repair then added
1,155 buffers and met hold to the 15 ps margin. The stage took 2 hours 14
minutes at a peak of 7.8 GB. Run lane_grt_10 found the cause of the gap
between the placed and the routed estimate.

5 Open
======

* No detailed route was started, because setup at the global route's
  estimate is far from met.
* Global placement still ends at the overflow of its second timing step.
* The lane tree takes 308 to 396 ps from the lane pin at SS against its
  share of 230 ps.
