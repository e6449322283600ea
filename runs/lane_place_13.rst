..
   ===========================================================================
   lane_place_13.rst -- lane with the gated store, placement to global route
   ===========================================================================

=====================================================
Runs lane_place_13, lane_cts_4 and lane_grt_4: lane
=====================================================

The lane of commit 65e8020 (store gated per SRAM slice, SLVT tree in
clusters of 40, scan enable budgeted by the test protocol) was built with
``make lane-grt NUM_CORES=6`` beside the detailed route of run
lane_route_4. The global route was stopped after 45 of its rounds to give
that route the machine's memory.

1 Figures
=========

The figures of each stage are compared below with the lane of commit
6962fff (runs lane_place_9 to lane_grt_3), at SS.

=======================================  =====================  =====================
Item                                     6962fff                65e8020
=======================================  =====================  =====================
Synthesized cells                        222,411                222,541
Placed setup WNS / TNS                   -109.9 ps / -2.64 ns   -118.2 ps / -19.8 ns
Setup WNS / TNS after the tree           -154.9 ps / -6.91 ns   -180.7 ps / -42.6 ns
Hold WNS after repair (both corners)     -17.8 ps               -61.5 ps
Hold buffers                             15,128                 15,661
Register clock arrival, min/mean/max     not read               176 / 359 / 413 ps
SRAM clock pins                          not read               366 to 394 ps
Global route                             0 overflow, 30 rounds  about 410 gcells over
                                                                after 45 rounds
=======================================  =====================  =====================

The register arrivals were read with placement parasitics and clock wires
at the M5 figures. The mean fell from 473 ps with the old tree settings
(run lane_tree_3, on an older placement) to 359 ps, still above the lane's
share of 260 ps.

2 Worst paths
=============

The worst endpoints are in two multiply-accumulate units::

    -118.2 903.2 16 clk g_mac[3].u_cmac/acc_im[0][27]$_DFFE_PP_/D
    -106.3 872.1 24 clk g_mac[1].u_cmac/rr_m2[59]$_DFF_P_/D
    -102.5 874.1 20 clk g_mac[3].u_cmac/load_im_m2[0]$_DFF_P_/D

A study of the placement of run lane_place_12 (same unit structure) found
why units are pulled apart, in global placement before its first timing
step. Every register-file read mux drives all four copies of its operand
bit over one net, and copies 2 and 3 have no other tie to their unit, so
those copy registers and the multiplier logic behind them drift toward
the read muxes, up to 250 um from the unit. In lane_place_12, 2,433 of the
3,080 cells of unit 3's imaginary-by-real product lay west of x = 110 um.
Before the copies were added (commit ab6cbba) no unit had more than 219
cells over 80 um from its centre; every placement since has units with
600 to 2,750. The proposed change feeds each copy to the same half of the
two products that use it, with two copies in place of four, so that each
copy ties two products together.

3 Hold buffers
==============

The hold buffers of the tree stage end almost all at scan inputs::

    7,984  SDFHx1 SI
    4,675  another hold buffer (chains)
    1,099  INVx1 A

So they repair the shift paths between neighbouring scan flops, as the
flow intends, and not ``scan_en``'s loads. The scan enable's new arrival
budget (commit 65e8020) therefore changed nothing here; its first commit
message said otherwise and was corrected (commit e895179). They remain at
about 2.7% of the lane's cell area (run lane_cts_1), under the 10% limit.

4 Left open
===========

The global route of this lane did not converge within its rounds, where
that of commit 6962fff did. It was stopped, not finished, so its last
report is a partial figure. The operand change is tried on a branch first.
