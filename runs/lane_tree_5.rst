..
   ===========================================================================
   lane_tree_5.rst -- lane clock tree with the gates at a hub
   ===========================================================================

=================================================
Run lane_tree_5: lane clock tree with a gate hub
=================================================

The lane tree now starts at one hub at the centre of the registers,
(176.0, 111.7) um. The 16 clock gates and the root buffer of the register
tree stand there, so every gated subtree starts where the register tree
starts, and the tree builder's latency balancing pads the gated branches
instead of putting delay buffers ahead of the register tree. The SRAM
clock pins are taken off ``clk`` before the tree and joined after it to
the nearest net that drives leaf buffers of the register tree, one buffer
level above the registers. The clock buffers are SLVT. Both trees were
built on the same placed lane (``3_place.odb`` of this worktree) with
``make do-cts`` and three threads, and measured in one session a corner
with placement parasitics, the lane SDC read again with the tree built and
propagated clocks.

1 Cause
=======

The stock tree puts the SRAM clock pins and the clock gates on a tree of
their own, forks the register tree off ``clk`` at the registers' centre and
balances the two with delay buffers. Each gated net then gets a subtree
from a gate that stands beside its registers, so the gated registers see
the gate tree, the gate and their own subtree in series, and the
write-back and weight buffer subtrees cover 300 x 100 um and 180 x 77 um.
At SS the registers spread from 366 to 523 ps. The SRAM clock pins arrived
4 to 30 ps after the registers that write them, which left the SRAM inputs
to the hold repair.

2 Fix
=====

The hook ahead of the tree builder (``cts.tcl``) finds the hub at the mean
position of the registers, moves the gates there, raises them from ICGx1
to ICGx4 in SLVT, inserts the root buffer ``clkbuf_root`` with every
register clock pin on its net ``clk_root``, takes the six SRAM clock pins
off ``clk`` and legalizes. The gates and the root buffer are held FIRM
through the tree build, because the tree builder otherwise moves a gate
whose net has long edges back beside its registers. The hook after the
tree (``cts_post.tcl``) releases them, joins the SRAM clock pins and then
reads the SDC, reorders the scan chains and repairs hold as before::

    [INFO FLW-7223] cts: clock hub at (176.0, 111.7) um, centre of 22512 registers
    [INFO CTS-0010]  Clock net "clk" has 17 sinks.
    [INFO CTS-0010]  Clock net "clk_root" has 19631 sinks.
    [INFO CTS-0036]  inserted 26 delay buffers
    [INFO FLW-7225] cts_post: u_store/g_sram\[0\].u_sram/u_macro clocked from clknet_7_28__leaf_clk_root, 5.5 um away
    [INFO FLW-7213] scan_restitch: links between leaf nets 10655 before, 1444 after; 210 unloaded buffers removed
    [INFO RSZ-0046] Found 4316 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 6571 hold buffers.

3 Results
=========

The figures of the two trees are compared below. Arrivals are the late
rising edge at every register and SRAM clock pin from the clock source,
with the lane SDC's BUFx4 driver on the port. The insertion from the lane
pin counts from the first cell pin on ``clk``, as in the flat clock table.
That pin is the register fork in the stock tree and the hub's first buffer
in the new one, both about 95 um of wire from the port.

=====================================  =====================  =====================
Item                                   Stock tree             Hub tree
=====================================  =====================  =====================
Arrival at SS, earliest / latest       366.4 / 522.8 ps       354.7 / 433.9 ps
Spread at SS                           156.3 ps               79.2 ps
From the lane pin at SS                290.5 to 446.8 ps      307.1 to 386.3 ps
Arrival at FF, earliest / latest       213.7 / 315.9 ps       226.1 / 298.5 ps
Spread at FF                           102.2 ps               72.4 ps
From the lane pin at FF                164.5 to 266.8 ps      198.1 to 270.4 ps
SRAM ahead of its writers, SS          -29.7 to -3.6 ps       4.9 to 30.1 ps
SRAM ahead of its writers, FF          -24.0 to -5.3 ps       5.3 to 33.2 ps
Clock buffers (area)                   1,709 (429.2 um2)      1,639 (410.8 um2)
Dummy loads (area)                     1,007 (108.7 um2)      1,009 (112.6 um2)
Hold before repair                     -107.6 ps, 4,482       -66.8 ps, 4,316
Hold buffers (area)                    9,341 (681.0 um2)      6,571 (479.0 um2)
Setup WNS / TNS at SS after repair     -127.7 ps / -22.7 ns   -126.2 ps / -15.8 ns
Hold WNS after repair, SS / FF         18.3 / 9.1 ps          28.2 / 10.5 ps
Clock gate enable slack at SS          41.5 ps                121.9 ps
Tree stage time                        7 min 2 s              6 min 42 s
=====================================  =====================  =====================

"Ahead of its writers" is the mean arrival of the registers that launch
into an SRAM's inputs less the SRAM's own arrival. The spread is now set by
the write-back subtree alone (354.7 to 433.9 ps at SS). The ungated
registers span 374.4 to 422.3 ps and the other gated groups 391.8 to
432.9 ps. Setup misses are the known deep logic, the same in both trees.

4 Trials
========

Three other arrangements were built on the same placement without the
hold repair and are listed below (SS, arrival from the clock source).

==============================================  ===============  ======  ========================
Arrangement                                     Arrival          Spread  Note
==============================================  ===============  ======  ========================
Gates at the clock pin, not held                511 to 700 ps    189 ps  builder moved gates back
Gates at the clock pin, held, ICGx1, LVT        441 to 539 ps    97 ps   gate enable -79 ps
Hub at the centre, ICGx4 LVT, clusters 40/60    400 to 545 ps    145 ps  leaf stage 100 ps
==============================================  ===============  ======  ========================

An ICGx1 at the north edge took 168 ps to drive the 125 um first wire of
the write-back subtree, and its enable paths from registers up to 200 um
away missed by 79 ps. Clusters of 40 within 60 um cut the register tree by
one level, but its last two stages took 91 and 100 ps and the spread grew.

5 Not done or not checked
=========================

* The lane share of 230 ps is not met. The hub tree takes 307 to 386 ps
  at SS from the lane pin, and the register tree alone is 8 to 9 levels
  deep with 1,096 leaf clusters of up to 20 registers. A six-level tree
  needs a register tree built to fewer, stronger levels than the tree
  builder's H-tree gives.
* The lane spread of 79 ps is within the flat limit of 100 ps but over the
  plan's 70 ps, because of the write-back subtree.
* The store's gated leaves were not kept out of the pin channels. Of the
  leaf nets with a pin in a channel, 100 (1,062 sinks) stay inside one
  channel and 84 (869 sinks) reach beyond it, nearly all on the capture
  gates' subtrees, against 97 and 90 in the stock tree. Whether they
  route on M4 to M6 was not checked, since nothing was routed.
* The pick of the SRAM's net by arrival, nearest the mean of the nets
  above the leaves, read the same arrival on every net in the hook and was
  replaced by the nearest net.
* Timing is from placement parasitics only. The gates' new size and
  position were not run through sign-off.
