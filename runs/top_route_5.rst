..
   ===========================================================================
   top_route_5.rst -- the top routed with the routed lane's views
   ===========================================================================

=================================================
Run top_route_5: the top with the routed lane
=================================================

Sign-off of run top_route_3 failed its macros check because the top had
been built with the lane's LEF from the tree stage, whose obstructions
differ from the routed lane's on 12 layers. The same run read a drop of
706 mV on VSS at a clock buffer in the spine (100.8% of the supply). Run
top_route_5 rebuilt the top from its synthesis at commit b59b266 with the
views of the routed lane (run lane_route_4, written one corner a session)
and the spine settings of run top_route_4, on four threads.

1 Spine rails
=============

The rows next to the lane halos had no supply via at their outer rail. The
grid's M5 straps in the spine stop at 211.93 um on VSS and 211.62 um on
VDD, while the lowest spine row had its VSS rail at 211.41 um, so every
cell of that row was fed only along the M2 rail from the column channels,
about 180 um away. Sign-off's drop file shows the whole rows at 211.41 and
221.13 um above 20 mV (1,524 and 1,111 pins)::

    clkbuf_leaf_15_clk_column2_registers,VSS,M1,908.9280,211.4100,0.705693
    FILLER_782_16818,VSS,M1,908.4150,211.4100,0.705515
    u_wgt_read.g_half\[1\].data_q\[78\]$_DFF_P_,VSS,M1,907.2810,211.4100,0.705264

The rows above and below the lanes now keep 1.35 um from the lane edge in
place of 1.08 um (``MACRO_ROWS_HALO_Y``), one row more, so that the outer
rails of the spine are VDD rails, which the straps reach.

2 Results
=========

The stages are compared below with runs top_route_3 and top_route_4.

=====================================  ================  ==================  ==================
Item                                   top_route_3       top_route_4         top_route_5
=====================================  ================  ==================  ==================
Lane views                             after the tree    after the tree      routed lane
Delay buffers of the subtrees          316               316                 316
Hold buffers after the tree            3,105             3,105               3,264
Lane clock pins at SS, after the tree  619 to 626 ps     not read            604 to 611 ps
Spine registers at SS, after the tree  not read          not read            1,040 to 1,122 ps
Global-route overflow                  7,433             2,079               1,370
Detailed-route violations              204               69 (stopped)        0 after 9 rounds
Detailed route time, peak memory       not read          not read            78 min, 7.3 GB
Flow slack at SS, setup / hold         -475.8 / -533.7   not read            -486.0 / -412.2 ps
Flow slack at FF, setup / hold         not read          not read            -176.3 / -188.9 ps
=====================================  ================  ==================  ==================

The detailed route went from 10,858 violations after its first round to
1,140, 518, 79, 59, 53, 22 and 22, and to 0 in the router's ninth round.
The route has 674 mm of wire (M2 212, M4 208, M6 112, M3 95, M5 42, M7
6 mm). The final GDS merges the routed lane's GDS (449 MB). The global
router again took the trunk rule off six trunk nets to clear congestion
(GRT-0273), so the trunk is partly routed at single width.

Setup and hold are far from closed. The subtrees of the spine registers
are delayed to the lane pins plus the lane's own insertion (targets 1,048
to 1,061 ps at SS), which the port budgets of the spine and the lanes then
have to absorb, and the run's hold repair added 3,264 buffers. Sign-off of
this database is recorded in ``runs/first_pass.rst``.

3 A finished run sent back to its tree
======================================

After this run had finished, ``make top-gds`` started the top again from
its tree. The copies of the lane views that the tree reads depended on the
date of ``flow/top/top.mk``, which had been edited for the picture target,
so make copied them anew and redid every later stage. The run was stopped
in its global route. Its tree database was written again (from the same
inputs) and its global-route log was emptied, so the figures of this
record come from the flow's console log. The GDS was then written by the
flow's own stage alone. The copies now depend on a stamp of the content of
their script and figures (commit cecf2b9).

4 Placed timing
===============

The placed database of this run (``3_6_place_repair_timing``, at the
frozen top RTL) was timed again in an OpenSTA session of the flow with
the sign-off constraint of ``func`` and placement parasitics at SS. In
that mode ``scan_en`` is held low, and every path is met, the worst by
+4.6 ps (``u_ctrl_ring.done_match_q[6]``). The flow's own constraint
leaves ``scan_en`` free and also times the shift paths at 1.2 GHz, and its
one failing endpoint is the scan input of ``u_wgt_read`` column 0's
``tap_valid_q[0]`` at -285.7 ps, which the shift mode times at 100 MHz.
