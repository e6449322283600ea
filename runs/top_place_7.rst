..
   ===========================================================================
   top_place_7.rst -- dispatcher loads on the ungated clock
   ===========================================================================

===========================================================
Runs top_place_7 to top_route_8: dispatcher loads ungated
===========================================================

The top's worst setup paths at SS ran from ``gram_valid``, which arrives
330 ps into the cycle, to the enables of the Gram dispatcher's clock gates
of the link buffer: -483.2 ps in the sign-off of run top_route_5 and
-394.9 ps at the clone of ``u_head_gate`` in run top_clock_2. The enable of
a gate is set up to the gate's own clock, which runs ahead of the registers
below it. The clone of the centre register's gate, whose enable ``send`` is
decoded from registers only, read -51.0 ps in run top_clock_2.

1 Change
========

The head and skid entries of the link buffer and the spine centre register
now load through enable multiplexers on the ungated clock, and their three
gates are gone. An entry loads whenever it could take a beat, whether or
not one is transferred, so its load is decoded from registers alone. The
load conditions are listed below.

=================  ===================================  ====
Registers          Load condition                       Bits
=================  ===================================  ====
Head entry         ``head_free``                        97
Skid entry         ``!head_free && !skid_valid_q``      97
Centre register    ``send``                             111
=================  ===================================  ====

``head_valid_q`` and ``skid_valid_q`` still say whether an entry holds a
beat, and no port reads an entry while it is empty, so every port keeps its
cycle timing. The synthesis has 7,066 cells against 6,403, and 9 clock
gates against 12. The bench passes for both levels (design, bench and
coverage) with the figures of the frozen RTL:

.. code-block:: text

    PASS  bench        15 of 15 items passed, 56 s
    PASS  coverage     5 of 5 items passed, 84 s
    figures: bench_update_cycles=16144 bench_tone_cycles=64

2 Placement
===========

The top was rebuilt from synthesis (run top_place_7) with the settings of
run top_clock_2 and the lane views of run lane_route_4, on four threads.
Global placement converged with every timing-driven step keeping its
buffers and reverted to an overflow of 0.182. The placement is compared
below with the one that run top_clock_2 reused, both timed in one OpenSTA
session at SS with ideal clocks and the placement's estimate. Distances
are Manhattan, mean and largest, from a register to its pin through
buffers and inverters.

========================================  ===================  ===================
Item                                      top_clock_2          top_place_7
========================================  ===================  ===================
Cells placed, area without fill and taps  11,275, 1,560 um2    11,930, 1,635 um2
Setup WNS, TNS at SS, ideal clocks        -284.1 ps, -0.28 ns  -140.6 ps, -0.14 ns
Hold WNS at SS, ideal clocks              +22.6 ps             +20.9 ps
``lane_scan_out_qq`` to ``scan_out``      179 / 334 um         185 / 375 um
``scan_in`` to ``lane_scan_in_q``         171 / 308 um         175 / 305 um
``lane_scan_in_qq`` to the lane           164 / 383 um         168 / 441 um
========================================  ===================  ===================

Both worst paths run from ``scan_in[32]`` to a weight-read tap register.
The scan registers stayed where they were, but the dispatcher's column 3
valid registers did not, which was read only on the routed top (section
5): ``g_column[3].tap_valid_q`` stand at x = 688 and 715 um, 570 to 600 um
west of the pins of lanes 6 and 7, where run top_clock_2 had them 240 to
310 um away.

3 Clock tree
============

The first tree of the new placement, with the flow of run top_clock_2,
spread the column 1 registers over 271 ps at SS, against 109 ps, and its
hold repair stopped at -178.8 ps at FF on ``u_wgt_read.request_tone_q[1]``.
Two causes were found in ``flow/top/cts.tcl``:

* The 305 registers that the three gates carried stand with the link
  buffer at the north end of the centre channel, up to 200 um from the
  spine. They now hung on the tree of their column's spine root, which
  starts at the tap, 180 um away along the spine.
* ``u_gram_dispatch.g_column[2].u_tap_gate`` was placed at x = 709 um,
  west of the centre channel, and so took the branch of tap 1, while its
  108 registers stand at tap 2. The tree builder moved the gate to
  x = 894 um, beside them, and the branch of tap 1 reached it over 344 um
  of wire. Its registers arrived at 1,047 ps, and at 1,114 ps in a later
  tree, against a target of 970 ps.

The script now makes the registers north and south of the spine units of
their own, one for each column and side, with a root at their centroid and
one level of leaf buffers of 20 registers each, as the clones of a gate
have. Left to the tree builder, which built three levels below the root,
the two units of column 2 arrived 98 and 72 ps after the target, and with
leaf buffers 60 and 40 ps. A gate takes the column of its registers, and a
clock buffer's free site is sought on the row nearest in x as well as in
y, because the rows north and south of the spine lie in one channel each.
The trees are compared below from the flow's reports after the tree and
its repair (placement estimate, both corners in one session).

============================  ===================  ===================  ===================
Item                          top_clock_2          First tree           top_grt_10
============================  ===================  ===================  ===================
Column 1 spread at SS         109.1 ps             270.7 ps             129.9 ps
Column 2 spread at SS         78.2 ps              91.8 ps              110.1 ps
Spine registers at SS         745 to 1,047 ps      759 to 1,212 ps      759 to 1,071 ps
Setup WNS, TNS at SS          -429.7 ps, -4.05 ns  -206.8 ps, -2.75 ns  -230.4 ps, -4.16 ns
Hold WNS at SS                +20.3 ps             -37.9 ps             +18.0 ps
Setup WNS at FF               -244.0 ps            -82.0 ps             -105.9 ps
Hold WNS, TNS at FF           +1.4 ps, 0 ns        -178.8 ps, -0.19 ns  -11.7 ps, -0.34 ns
Hold buffers (share of area)  3,435 (14.58%)       3,311 (13.49%)       2,950 (12.40%)
============================  ===================  ===================  ===================

The units north of the spine still arrive late, at 1,057 ps in column 1
and 1,027 ps in column 2, against targets of 970 and 967 ps.

4 Global route
==============

Run top_grt_10 is the flow's global route, with the trunk pre-routed first,
on the tree of section 3. Its figures are listed below beside those of run
top_clock_2 and of the first tree, from the flow's report with the route's
estimate and both corners in one session.

====================  ====================  ====================  ====================
Item                  top_clock_2           First tree            top_grt_10
====================  ====================  ====================  ====================
Setup WNS, TNS at SS  -380.6 ps, -11.07 ns  -186.1 ps, -24.31 ns  -252.5 ps, -17.72 ns
Hold WNS, TNS at SS   +22.8 ps, 0 ns        -27.3 ps, -0.03 ns    -71.3 ps, -1.39 ns
Setup WNS at FF       -168.8 ps             -73.8 ps              -133.2 ps
Hold WNS, TNS at FF   -13.8 ps, -0.11 ns    -169.8 ps, -4.92 ns   -104.7 ps, -13.57 ns
Overflow              1,186                 426                   442
Wire                  702,005 um            720,276 um            722,048 um
====================  ====================  ====================  ====================

5 Detailed route and final
==========================

Run top_route_8 continued run top_grt_10 through ``make top-clock-report``.
The detailed route ran on two threads, to stay within the memory left
beside a lane route on the same machine, and took 51 minutes and 6.9 GB.
It went from 9,442 violations after its first round to 454, 307, 16, 10,
8, 8 and 0. The route repair found no marker and no wire below M7 over a
lane. The slack is that of ``make top-clock-report``, one corner a session,
with the extracted parasitics.

==================================  ====================  ====================
Item                                top_clock_2           top_route_8
==================================  ====================  ====================
Setup WNS, TNS at SS                -394.9 ps, -12.26 ns  -156.2 ps, -26.27 ns
Hold WNS, TNS at SS                 -26.0 ps, -0.13 ns    -21.9 ps, -0.07 ns
Setup WNS, TNS at FF                -154.8 ps, -0.24 ns   +58.8 ps, 0 ns
Hold WNS, TNS at FF                 -25.7 ps, -2.38 ns    -94.6 ps, -10.79 ns
Worst dispatcher load at SS         -394.9 ps (gate)      -128.3 ps (multiplexer)
Lane clock pins at SS               554 to 573 ps         556 to 572 ps
Column 1 spread at SS               162.3 ps              198.3 ps
Hold buffers (share of area)        3,435 (14.58%)        2,950 (12.40%)
Detailed-route violations           17, 0 after repair    0
Wire                                670,467 um            686,010 um
==================================  ====================  ====================

The ten worst setup paths at SS of each run are listed below, from an
OpenSTA session of the flow with the same parasitics and the committed
constraints, which gives the same WNS and TNS as the clock report.

.. code-block:: text

    top_clock_2
    gram_valid -> clone_1_u_gram_dispatch.u_head_gate.u_icg/ENA             -394.93
    gram_valid -> clone_1_u_gram_dispatch.u_skid_gate.u_icg/ENA             -340.92
    u_ctrl_ring.spine_rst_n -> u_ctrl_ring.g_column[3].tap_rst_q/D          -171.66
    gram_valid -> u_gram_dispatch.u_head_gate.u_icg/ENA                     -170.23
    u_ctrl_ring.spine_rst_n -> u_ctrl_ring.done_match_q[7]/D                -114.90
    gram_valid -> u_gram_dispatch.u_skid_gate.u_icg/ENA                     -105.54
    scan_in[32] -> u_wgt_read.g_column[0].tap_valid_q[0]/SI                 -104.49
    u_ctrl_ring.spine_rst_n -> u_ctrl_ring.done_match_q[6]/D                -102.23
    u_ctrl_ring.spine_rst_n -> u_gram_dispatch.gram_index_q[7]/D             -99.90
    u_ctrl_ring.spine_rst_n -> u_gram_dispatch.gram_index_q[9]/D             -99.49

    top_route_8
    u_gram_dispatch.g_column[3].tap_valid_q[0] -> g_lane[6].u_lane/gram_valid -156.18
    u_gram_dispatch.centre_lane_q[1] -> g_column[3].u_tap_gate.u_icg/ENA    -150.37
    gram_data[2] -> u_gram_dispatch.head_data_q[2]/D                        -128.28
    u_ctrl_ring.g_column[2].column_in[1] -> g_column[2].chain_count_q[26]/D -122.16
    gram_data[60] -> u_gram_dispatch.head_data_q[60]/D                      -119.15
    gram_data[55] -> u_gram_dispatch.head_data_q[55]/D                      -117.99
    gram_data[26] -> u_gram_dispatch.head_data_q[26]/D                      -115.00
    lane_scan_out_q[24] -> lane_scan_out_qq[24]/D                           -114.21
    gram_data[63] -> u_gram_dispatch.head_data_q[63]/D                      -111.88
    u_ctrl_ring.spine_rst_n -> u_ctrl_ring.g_column[0].tap_done_q[1]/D      -111.18

The failing endpoints of the dispatcher and the scan stages at SS are
counted below from the same session.

=================================  ===================  ===================
Endpoints (failing of all), worst  top_clock_2          top_route_8
=================================  ===================  ===================
Clock gate enables                 5 of 7, -394.9 ps    0 of 1, +40.0 ps
Head entry data                    45 of 97, -85.7 ps   97 of 97, -128.3 ps
Skid entry data                    0 of 97, +2.9 ps     46 of 97, -89.1 ps
Centre register                    0 of 112, +142.9 ps  61 of 112, -102.6 ps
Dispatcher tap registers           8 of 452, -99.0 ps   33 of 452, -98.2 ps
``lane_scan_out_q`` and ``_qq``    13 of 64, -99.4 ps   15 of 64, -114.2 ps
``lane_scan_in_q`` and ``_qq``     16 of 64, -70.4 ps   30 of 64, -108.8 ps
All setup endpoints failing        329                  452
=================================  ===================  ===================

The head entry's worst path takes ``gram_data[2]`` through six hold
buffers (225 ps) and the multiplexer into a register clocked 138 ps ahead
of the mean arrival that the input delay counts from.

The worst path is the column 3 valid register's, placed 600 um from its
lane (section 2), and the enable of the column 3 tap gate, 415 um from the
centre register's lane select, follows. The total negative slack at SS
doubled, from -12.26 to -26.27 ns, and 204 of the 452 failing endpoints
are those of the multiplexed entries and the centre register. At FF every
one of the five worst hold endpoints is a skid entry's data input from
``gram_data`` (-94.6 to -90.1 ps), whose registers hang on the units north
of the spine that arrive late (section 3).

6 Held registers, not taken
===========================

Holding the tap registers at their lanes was tried in run top_place_8. A
hook ahead of global placement found every register that drives or takes a
lane pin through buffers and inverters only (604), put it on the free spine
site nearest the mean of its pins and held it through global placement,
and a hook after it freed them ahead of the scan stitching. With every
timing-driven step keeping its buffers, the first step put in 5,210
buffers at an overflow of 0.61, the wirelength grew from 7.1e8 to 1.1e10
DBU and the placer stopped on an assertion. With only the second step's
buffers kept (``GPL_KEEP_OVERFLOW = 0.3``), global placement reverted to
an overflow of 0.193 and the column 3 valid registers stood beside their
pins, at x = 1,286 and 1,287 um.

The lane ends of the scan chains being held, the registers at the scan
ports were drawn into the spine, 540 um from their pins on average against
185 um, and with ideal clocks the placement read -291.4 ps and -3.64 ns at
SS over 60 endpoints, against -140.6 ps and -0.14 ns for run top_place_7.
Holding the 64 scan port registers at their pins as well, global
placement diverged, and the resize after it put in 113,484 buffers. A third
version held the 540 lane-facing registers other than the ends of the scan
chains, and its global placement diverged too, ending with about 18 times
the wirelength of run top_place_7. Both were stopped. No version was taken,
and the placement scripts are unchanged.

7 Open
======

* The dispatcher's column 3 valid registers stand 600 um from their lanes
  and fail at -156.2 ps. Holding them at the lanes needs the scan port
  registers held as well, in a global placement that converges with both.
* The multiplexed entries and the centre register hold 204 of the 452
  failing endpoints at SS, and the skid entry's inputs fail hold at FF by
  up to 94.6 ps. The units north of the spine arrive 60 to 87 ps after
  their targets after the tree.
* The Iliamna-MINV Design Plan, section 7, does not describe the units
  north and south of the spine yet.
* The mutants, GDS, DRC, LVS and sign-off were not run, and the FF corner's
  paths were read only in the flow's five worst of each group.

8 Outcome
=========

The change is not taken into the main line, because the total negative
slack at SS doubled and hold at FF grew from -25.7 to -94.6 ps. The RTL and
tree changes of these runs are kept as commit 031986d on the branch
``top-enables2``. Enables decoded from registers only, with the three gates
kept, were not tried.
