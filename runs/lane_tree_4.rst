..
   ===========================================================================
   lane_tree_4.rst -- scan chains reordered by tree leaf
   ===========================================================================

===============================================
Run lane_tree_4: scan chains by clock tree leaf
===============================================

The tree of run lane_grt_6 needed 14,955 hold buffers for 8,266 endpoints,
nearly all on the SI pins of scan flops, and they added 2.8% of cell area
to the most congested part of the lane. To find the cause, the tree of
the flow was built again on the placement of run lane_place_17 (tree
builder, detailed placement and the SDC with the tree, no repair), and
the hold slack of every SI pin was read with placement parasitics, sorted
by whether the flop that drives it hangs on the same leaf net.

1 Cause
=======

The chains are stitched by location at placement, before the tree
exists, serpentine through strips two rows high. About half of the links
then join flops of two leaf nets, whose arrivals differ by up to 116 ps.
Every link that missed hold was such a link. Links within one leaf kept at
least 5 ps, and missed only the repair's margin of 15 ps.

2 Fix
=====

With the tree built and before the hold repair, ``scan_restitch.tcl``
reorders each chain. A chain keeps its flops, its first and its last flop,
so its ports and its clock stay as they were, and its interior takes the
flops of one leaf after each other, leaves in the order in which the old
order first reached them. Buffers of the placement repair left without a
load are removed. The floorplan script traced all four chains of the
result (5,628 flops each, one clock).

3 Result
========

The SI hold slacks before and after the reorder are compared below, on the
same tree, in ps with placement parasitics. The deficit is the sum of the
amounts by which the links fall short of the 15 ps margin.

=============================  ==========  ==========
Item                           Before      After
=============================  ==========  ==========
Links between leaf nets        10,960      1,490
Links below 0 ps               1,758       204
Links below 15 ps              7,183       3,404
Deficit to 15 ps               100,915 ps  13,128 ps
Worst hold slack               -116.1      -107.6
Buffers removed                none        210
=============================  ==========  ==========

The hold repair itself was not run in this probe, so the count of hold
buffers that the reorder saves is measured by the next tree of the flow.
The four chain heads, driven from ``scan_in`` with an input delay of zero,
keep about -80 ps each.
