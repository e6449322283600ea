..
   ===========================================================================
   top_clock_1.rst -- scripted trunk routed ahead of the top
   ===========================================================================

=======================================================
Run top_clock_1: scripted trunk routed ahead of the top
=======================================================

In run top_route_5 the top reached the lane clock pins at 615 to 636 ps at
SS, where the Iliamna-MINV Design Plan, section 8.2, gives the trunk 310 ps
and the tap 45 ps. Its trunk took 566 to 586 ps from the ``clk`` pin to the
taps (0.44 ps/um over 1,287 um), on seven LVT pieces of about 184 um, and the
global router had taken the trunk rule off six of its 16 nets. The divider
was clocked from the root run beside the pin and delayed to the column 0
target by 40 BUFx2 stages of its own. The ``aclk`` registers arrived 24 ps
ahead of the column 0 registers at SS (1,081 against 1,105 ps) but 141 ps
ahead at FF (539 against 680 ps early), which is the hold miss of
``u_axil_regs.clear_q`` to ``clear`` (-186.6 ps). The 316 delay stages of
the 20 subtree roots stood at the four taps, and run top_route_7 ended its
detailed route with six violations among those of column 1.

Run top_clock_1 is the first of the three recorded attempts of the
Iliamna-MINV Design Review, finding R1. It rebuilt the top from its
synthesis at commit 45d7b74 with the changes below to ``flow/top``, on four
threads and the lane views of run lane_route_4, through ``make top-cts``,
``make top-route``, ``make top-final`` and ``make top-clock-report``.

1 Clock structure
=================

The trunk keeps its equal-wire topology (pin to the spine centre, to the
centre of each half, to each tap) and its sinks found by query. Its
repeaters are SLVT BUFx16f at a spacing of at most 250 um. Worked by hand
from the BUFx16f's delay table and the resistance of M6 at three times its
minimum width, the delay per um of the repeated wire is nearly flat from
180 to 300 um between repeaters, so the root run has three pieces of 246 um
and every other run pieces of 183 um. A tap is reached through six
repeaters and the tap buffer, over 1,283 to 1,290 um measured between pins.

Each tap buffer drives the clock pins of its two lanes and one LVT branch
buffer. The branch carries the column's register root and clock gates. In
column 0 it also feeds the west branch, which clocks the divider and the 74
registers west of x = 150 um through a root of their own at x = 113.8 um.
After the tree a chain of shared stages goes in ahead of each branch while
every root of the column is still early, and each root then gets stages of
its own. The divider takes the column 0 target at its ``aclk`` registers, so
it is clocked ahead of its ``clk`` partners by its clock-to-output and the
``aclk`` tree. The stages are spread along their rows instead of stacked on
the tap. The counts are listed below.

==========================  ================  ==================
Item                        top_route_5       top_clock_1
==========================  ================  ==================
Trunk repeaters to a tap    7 LVT + tap       6 SLVT + tap
Shared stages per column    none              6, 4, 10, 15
Root drivers at the taps    20                none
Delay stages of the roots   316               120
Divider's own stages        40                0
==========================  ================  ==================

2 Trunk pre-route
=================

The global route script (``flow/top/route_global.tcl``) now routes the 11
trunk nets and the four tap nets alone before the global route of the rest.
Every other net is held as special meanwhile, which both routers pass over,
and M2 and M4 are blocked along the spine except around the trunk's pins. A
first try without those blockages ran the column 1 and column 2 runs along
the spine on a lower layer, with no M6 at all. The tap nets keep the default
rule: with it the global router took the rule off all four tap nets for
congestion even when they were routed alone. Their wire is the hop of
about 6 um to each lane clock pin. The script then checks each net and stops the flow on
any marker or lost rule. Its report reads as follows.

.. code-block:: text

    clk_trunk_root_0_net        245.1    244.6   kept  M5 0.0, M4 0.5, M3 0.0, M6 244.6
    clk_trunk_west_1_net        184.7    182.8   kept  M3 0.0, M4 0.5, M5 0.2, M2 1.2, M6 182.8
    clk_trunk_column1_0_net     190.6    184.2   kept  M5 5.9, M4 0.1, M3 0.5, M6 184.2
    Trunk pre-route markers: 0

The trunk runs on four M6 tracks in the spine (y = 213.136, 214.864,
216.080 and 216.336 um). The detailed route takes the pre-route as its
starting point and keeps the rule's spacing to it, and the routed database
holds every trunk net with the same wire and the rule on all of its M6.
A first detailed route also blocked the first two M6 tracks on each side of
the trunk. The router reads the trunk at its rule width, so the blockages
next to the wire drew spacing markers against it that no round could
clear, and that route was stopped after its sixth round, at 208
violations. The blockages were removed.

3 Results
=========

The results are listed below, from the flow's extraction with one corner a
session (``make top-clock-report``, and the same session on the final
database of run top_route_5) unless the item says otherwise.

=========================================  ====================  ====================
Item                                       top_route_5           top_clock_1
=========================================  ====================  ====================
Trunk nets without the rule                6 of 16               0 of 11
Trunk, pin to tap at SS                    566 to 586 ps         533 to 551 ps
Trunk delay per um at SS                   0.44 to 0.46 ps       0.42 to 0.43 ps
Trunk delay per um at FF                   0.35 to 0.38 ps       0.35 to 0.36 ps
Lane clock pins at SS                      615 to 636 ps         572 to 593 ps
Lane clock pins at FF                      484 to 528 ps         474 to 494 ps
Spine ``clk`` registers at SS              1,060 to 1,232 ps     982 to 1,162 ps
``aclk`` registers at SS                   1,079 to 1,084 ps     1,024 to 1,028 ps
``clk`` partners / ``aclk`` at FF, early   680 / 539 ps          666 / 656 ps
``clear_q`` to ``clear`` hold at FF        -186.6 ps             +159.3 ps
Hold buffers (share of cell area)          3,941 (16.08%)        3,294 (14.09%)
Setup / hold WNS at SS                     -414.2 / -96.8 ps     -493.9 / -12.5 ps
Setup / hold WNS at FF                     -174.5 / -186.6 ps    -71.4 / -122.5 ps
Global-route overflow                      1,370                 1,199
Detailed-route violations                  0 after 9 rounds      19 after 12 rounds
Detailed route time, peak memory           78 min, 7.3 GB        29 min, 10.4 GB
=========================================  ====================  ====================

The partners of the ``aclk`` registers are all column 0 registers before
and the west-end group after. The spine ``clk`` row leaves out the
divider's own clock pin, which is taken early by design (804 ps at SS).
Column 0 arrives at 1,023 to 1,086 ps at SS.

The trunk did not reach its budget in the flow's figures. Its repeaters
take 23 to 38 ps each, its pieces of about 246 um 53 to 80 ps of wire and
its pieces of about 184 um 44 to 49 ps. The
kit's extraction rules hold one width for each layer, and the extraction
gives the triple-width M6 the resistance of a single-width wire (3,069 ohm
on the 245 um of ``clk_trunk_root_0_net``, 12.5 ohm/um). The final
parasitics were therefore read once more with the trunk's resistance
divided by three, its drawn width, and the trunk then measured 307 to 314 ps
(0.24 ps/um) at SS and 228 to 234 ps at FF, with the lane clock pins at 341
to 349 ps at SS. That case was timed on a scaled copy of the parasitics
only.

The detailed route went from 11,364 violations after its first round to
441, 211, 37, 28, 28 and 19, and stayed at 19 from the seventh round to the
twelfth. All 19 are on ``net10135``, the net of a placement repeater, which
runs over lane 2 at x = 691.4 um with V6 vias and M6 pieces inside the
lane at eight places:

.. code-block:: text

    Short                 M6  g_lane[2].u_lane / net10135  (691.381, 163.648)
    Short                 M6  VDD / net10135               (691.381, 163.648)
    Lef58CutSpacingTable  V6  net10135                     (691.424, 163.648)

The route has 670 mm of wire (M4 210, M2 206, M6 113, M3 93, M5 42, M7
5 mm).

4 Route repair
==============

The 19 markers come from the global route, which guided ``net10135``
across lane 2 on M3, in one column at x = 691.4 um from y = 3.4 to
212.0 um. The lane blocks M1 to M6, so the detailed route lifted the net
to M7 but stepped between M7 tracks over M6 at eight of the lane's supply
straps. The net runs from the repeater ``place10136`` in the spine to the
repeater ``place4196``, which drives the port ``wreq_ready`` on the south
edge at x = 680.4 um. Any driver of that port has to cross lane 2, so the
placement is not the cause and no cell was moved.

A repair stage (``flow/top/route_repair.tcl``, target
``top-route-repair``) now runs between the detailed route and the fill
cells. The detailed route is kept as ``5_2_drt.odb``, and the repaired
database ``5_2_repair.odb`` is copied to ``5_2_route.odb`` ahead of the
fill cells. The stage takes the nets named in the detailed route's marker
report, less the supplies, and every net with wire below M7 over a lane.
For each of them it lifts the guides below M7 over a lane to M7, adds via
guides in the end gcells, removes the wire and runs the detailed route
with every other wire as its starting point. The flow stops on any marker
left, on any wire below M7 over a lane, and on any change to the wires or
the rule of the 15 trunk and tap nets. The stage's log reads as follows.

.. code-block:: text

    [INFO FLW-0053] Rerouting net10135: 32 wire points below M7 over a lane.
    [INFO FLW-0054] Detailed route markers before the repair: 19, on 1 nets.
    [INFO FLW-0056] net10135: wire removed, 115 guides, 1 lifted to M7.
    [INFO DRT-0199]   Number of violations = 2.
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0058] Detailed route markers after the repair: 0.
    [INFO FLW-0059] Nets below M7 over a lane: 0. Trunk nets changed: 0 of 15.

The net now climbs to M7 at y = 3.47 um, below the lane, runs on M7 at
x = 691.664 um and comes down at y = 211.34 um, above it. The decoded wires
of all 16,289 nets were compared before and after the stage, and only
``net10135`` changed. The figures of the two routes are listed below.

==========================  ==================  ==================
Item                        Detailed route      Route repair
==========================  ==================  ==================
Markers                     19                  0
Rounds                      12                  2
Wire length                 669,800 um          669,799 um
M7 wire                     5,487 um            5,488 um
Time, peak memory           29 min, 10.4 GB     14 min, 4.2 GB
==========================  ==================  ==================

A first version of the stage removed the wire and reconnected the driver
between ``global_route -start_incremental`` and ``-end_incremental``. The
global router rerouted no net (GRT-0009, rerouting 0 nets), because the
old guides still covered every pin, and the detailed route ended with the
same 19 markers after 12 rounds.

The stage ran on the detailed route of this run (its ``5_2_route.odb``,
kept as ``5_2_drt.odb``), through ``make top-route-repair``,
``make top-final`` and ``make top-gds``. Each was called with
``-o`` on ``5_2_drt.odb``, and the last also on the lane's GDS, because
the content stamps of the tree and route stages no longer match
``config.mk``, ``cts.tcl`` and ``fastroute.tcl`` as they stand, and make
would otherwise have rebuilt the top from its tree. The tree and the
global and detailed routes were not rerun with the present files. The
final stage took 4 minutes and the GDS, with the routed lane's GDS merged,
47 seconds (446 MB). ``make top-clock-report`` was not rerun, so the
figures of section 3 are those of the database before the repair.

5 DRC
=====

No DRC result exists. The run of ``signoff run signoff/minv_top.toml
--only drc`` with the lane views of run lane_route_4 was stopped after
5.5 minutes, when its own process had reached 14.9 GB, above the run's
memory limit of 12 GB. It had written the layout export and the
routing shapes, and no deck had started. It was started again with more
memory free on the GDS after the route repair. It had cut the die into its
check windows and was still running its deck after 95 minutes, when it was
stopped to land this work, so no DRC result of this run exists.

6 Floorplan check
=================

``scripts/check_floorplan.tcl`` was run on the placed top of this run and
on that of run top_route_5, with the placed lane of run lane_grt_9. Every
item passed on both but one: "lane chains at the top ports" found all 64
lane scan pins unjoined. The top's RTL has put two scan registers at each
end of every lane chain since the chains were first stitched from the west
pins, while the script followed a lane scan pin through one register only.
The script now follows up to two. It then passes on both databases, and on
a copy of the top with the scan inputs of lane 0's chains 0 and 1 swapped
it fails with 2 pins unjoined, as it must.

7 Open
======

* The route is clean in the router's check, but the GDS has no DRC, LVS or
  sign-off result yet. The top of record stays that of run top_route_5.
* The trunk's delay depends on an extraction that models its width. The
  scaled case above is an estimate.
* Setup at SS got worse, at the enables of the dispatcher's cloned clock
  gates (``clone_1_u_gram_dispatch.u_head_gate.u_icg/ENA``, -493.9 ps),
  which the flow's repair did not reach.
* Hold buffers are still above 10% of the cell area. Of the 3,294, 1,195 end
  at scan inputs of top registers and 2,099 at data inputs, and 678 were put
  in by the placement's repair before the tree.
* The subtree targets still use the lane insertion of 440 ps, while the
  routed lane's view gives 355 to 703 ps.
* Port-register skew, flat insertion and the flat clock table were not run.
* The plan gave the trunk SLVT repeaters in section 8.2 and LVT clock
  buffers in section 8.4. This run used SLVT on the trunk and LVT below the
  taps, and section 8.4 now says so.
