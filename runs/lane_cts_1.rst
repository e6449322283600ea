..
   ===========================================================================
   lane_cts_1.rst -- first clock tree of the lane
   ===========================================================================

=====================================
Run lane_cts_1: first lane clock tree
=====================================

The lane placed at commit 507e183 (same RTL and floorplan as run
lane_place_2b) was taken through the tree builder with an M5 clock wire
estimate and LVT buffers (``BUFx12f``, ``BUFx8``, ``BUFx4``), the SDC read
again with the tree built, and hold repair to a 15 ps margin. Four trials
from the placed database decided the settings, with timing from placement
parasitics at SS.

Trials
======

The trials are compared below.

==============================  ======================  ======================  ======================
Item                            SRAM pins on register   stock tree              stock tree, clusters
                                tree (flow hook)                                of 40 within 60 um
==============================  ======================  ======================  ======================
SRAM clock arrival              389 to 572 ps           442 to 565 ps           442 to 565 ps
Register arrival p5/p50/p95     not read / 474 mean     499 / 515 / 534 ps      503 / 525 / 538 ps
Register arrival min / max      389 / 632 ps            424 / 646 ps            419 / 572 ps
Hold at SRAM data pins          -177 ps                 -47 ps                  not read
==============================  ======================  ======================  ======================

The plan hangs the SRAM clock pins on the register tree one level above
their wrapper registers. Done by a hook after the tree (taken off the net
before it, joined to the net above the capture gate's leaf buffer after
it), the pins of SRAMs 4 and 5 landed on nets of the balancing delay chain
and arrived 170 ps after the registers that write them: 8,146 hold misses
before repair. The stock tree puts the SRAM clock pins and the 16 clock
gates on a tree of its own and balances it against the register tree with
delay buffers, which leaves the SRAMs within the register spread. The first
pass keeps the stock tree; the plan's arrangement needs the gated subtrees
balanced first.

Repair
======

Setup repair after the tree over all 10,117 failing endpoints gained 5% of
the negative slack in 40 minutes (``WNS -180.3 ps``, stuck on the scan
enable of the weight buffer's clock gate), and over the worst tenth 3% in 25
minutes. The misses need RTL stages, so this pass repairs hold only::

    [INFO RSZ-0046] Found 8316 endpoints with hold violations.
        final |       0 |   15993 |            0 |    +2.9% | -109.756 | -4849.012 | u_store/writeback_data[237]$_DFF_P_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 15993 hold buffers.

Results
=======

The stage's figures are listed below (placement parasitics, tree built).

================================  ==========================
Item                              After tree and hold repair
================================  ==========================
Setup WNS / TNS                   -364.5 ps / -709.3 ns
Hold WNS                          -109.6 ps (scan inputs)
Hold buffers                      15,993 (+2.9% area)
Register arrival at SS            423 to 646 ps, most 490 to 540
Weight buffer registers           423 to 460 ps (gated, early)
Stage time                        10 min 18 s, 3.9 GB
================================  ==========================

The arrival includes about 75 ps from the driving cell that the lane SDC
puts on the clock port. Against the lane share of 260 ps the tree is about
180 ps long, and the spread of 223 ps is twice the skew limit, set by the
weight buffer's gated subtree (80 ps early) and a few write-back registers.
The hold buffers slowed the setup paths (TNS from -303 to -709 ns). The
remaining hold misses are scan inputs whose chain neighbour sits on another
gated subtree.

Not checked
===========

Fast-corner figures were read only by the repair. The plan's SRAM clock
arrangement, a balanced gated subtree and a scan order that keeps each
chain on one subtree are the next work.
