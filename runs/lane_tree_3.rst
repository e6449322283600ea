..
   ===========================================================================
   lane_tree_3.rst -- lane clock tree settings on the placed lane
   ===========================================================================

========================================
Run lane_tree_3: lane clock tree depth
========================================

After run lane_cts_2 the lane's registers were clocked 460 to 480 ps after
the lane's clock port at SS, against a lane share of 260 ps. To find where
the time goes, the tree builder was run alone (no repair) on the placed
lane of run lane_place_5, twice, with the SDC of the flow and placement
parasitics, clock wires at the M5 figures. Each run took about seven
minutes on three threads.

1 Settings compared
===================

The register clock arrivals from the ``clk`` port are compared below, in
ps at SS. The port delay of the lane SDC's BUFx4 driver is included.

=========================================  ========  ======  ======  ======  =======
Settings                                   Buffers   Min     Mean    Max     Skew
=========================================  ========  ======  ======  ======  =======
LVT buffers, default clusters (committed)  1,631     190     473     513     338
SLVT buffers, clusters 40 within 60 um     845       164     403     442     292
As above, repeaters every 120 um           785       164     387     431     286
=========================================  ========  ======  ======  ======  =======

2 Where the time goes
=====================

The path to a register in the third run reads::

     2   30.1  128.9   52.0   52.0 ^ clk (in)
     1    6.0   19.1   31.2   83.2 ^ delaybuf_41_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    6.0   11.3   22.5  105.7 ^ delaybuf_42_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    6.0   11.0   20.8  126.5 ^ delaybuf_43_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    6.0   11.0   20.7  147.2 ^ delaybuf_44_clk/Y (BUFx16f_ASAP7_75t_SL)
     1    2.6    8.9   19.8  167.0 ^ clkbuf_regs_0_clk/Y (BUFx16f_ASAP7_75t_SL)
     4   55.1   44.9   23.7  190.8 ^ clkbuf_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    16  105.6   85.2   77.8  268.6 ^ clkbuf_2_0_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
     7   36.1   42.1  105.9  374.5 ^ clkbuf_6_3_0_clk_regs/Y (BUFx16f_ASAP7_75t_SL)
    40   28.0   28.9   35.3  409.8 ^ clkbuf_leaf_15_clk_regs/Y (BUFx16f_ASAP7_75t_SL)

The register tree itself takes about 240 ps. Ahead of it stand four delay
buffers (95 ps), which the tree builder adds to match the tree of the
clock gates and SRAM clock pins. That tree is deeper because two gates of
the store clock 768 and 576 registers spread over 300 x 81 um and
187 x 70 um (the write-back register and the weight output buffer), so
each needs a full subtree below the gate. The other 14 gates clock 96 or
128 registers within about 100 um.

3 Changes
=========

The write-back register and the weight output buffer are now gated per
SRAM slice, six and five gates with the same enables, each next to its
registers, so the gate tree needs no more depth than the register tree.
The tree takes the settings of the third run. Both changes came after the
lane runs of this session (runs lane_place_9 to lane_drt_3), so the next
lane run is the first to carry them. With the gates split, the bench,
coverage and mutants of both levels pass as before, with the same
surviving mutants. Figures of a complete tree with hold repair are not
yet available.
