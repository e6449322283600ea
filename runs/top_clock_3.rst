..
   ===========================================================================
   top_clock_3.rst -- trunk keep-out for other nets' M4 and M6
   ===========================================================================

==========================================================
Run top_clock_3: trunk kept clear of other nets' M4 and M6
==========================================================

Run top_clock_2 left the trunk at 0.40 to 0.41 ps/um at SS with its
repeaters at the optimum for the extracted RC. The extraction gave the trunk
nets 12.7 to 13.3 ohm/um and 0.135 to 0.166 fF/um of wire, and the routed
stages were 22 to 41% slower than a repeated wire of 0.136 fF/um timed on
its own.

Run top_clock_3 is the third of the three recorded attempts of the
Iliamna-MINV Design Review, finding R1. It keeps the tree of run
top_clock_2, which came out of the tree stage again with the same trunk,
stages and clock table, and changes the route: after the trunk's pre-route,
routing obstructions on M4 and M6 along every pre-routed M6 segment keep the
other nets away from the trunk (``flow/top/route_global.tcl``).
``TOP_TRUNK_SPACING`` goes from 185 to 210 um, which gives the same pieces.
The synthesis and placement of run top_clock_2 were reused, and the top was
rebuilt from its tree on four threads with the lane views of run
lane_route_4.

With a keep-out of 0.288 um the trunk measured 0.100 to 0.103 fF/um and
0.29 ps/um at SS, and the lane clock pins came 149 to 163 ps earlier. That
route did not come out clean, and the narrower keep-out that the script now
holds has no complete route.

1 Capacitance of the trunk
==========================

The extraction rules hold one width for M6 (0.032 um) and give its
capacitance by the distance to the neighbour on the same layer, in tables
for each layer below and above. To find what loads the trunk, the routed
database of run top_clock_2 was extracted again with the nets near the
trunk taken out, whole wire and all, in the flow's way (one corner, the
kit's rules). The trunk nets then measured as listed below.

==============================================================  ==================
Nets taken out                                                  Trunk C (fF/um)
==============================================================  ==================
None                                                            0.135 to 0.166
281 nets with M6 within 0.3 um of the trunk                     0.135 to 0.178
1,481 nets with M5 or M7 within 0.3 um                          0.112 to 0.169
320 nets with M4 under the trunk                                0.120 to 0.130
1,238 nets with M4 under the trunk or within 0.3 um             0.099 to 0.107
5,807 nets with any wire on M2 to M7 within 0.3 um              0.097 to 0.099
==============================================================  ==================

Taking out the M6 neighbours alone changed nothing, and taking out the M4
wires below did most of the work. The effect of each was separated on
200 um of 0.096 um wide M6 in a small layout of its own, extracted with the
same rules.

==============================================================  ==================
Other wires                                                     C (fF/um)
==============================================================  ==================
None                                                            0.095
M6 wires 0.064 um from both edges                               0.159
M6 wires 0.128 um from both edges                               0.116
M6 wires 0.192 um from both edges                               0.096
M4 wires on every track within 2 um                             0.222
The same with 0.1 um clear beside the trunk                     0.127
The same with 0.2 um clear                                      0.102
The same with 0.3 um clear                                      0.095
M4 on every track and M6 wires 0.064 um away                    0.209
M5 wires crossing every 0.48 um                                 0.103
M7 wires crossing every 0.64 um                                 0.100
==============================================================  ==================

An M6 neighbour screens the trunk from the M4 below, so the coupling that
the neighbours give up goes to M4 when they alone are moved away. Under the
trunk of run top_clock_2 ran 10.3 M4 wires on average within 0.3 um, where
0.7 um of width holds 14.5 M4 tracks, and 0.85 M5 and 0.016 M7 wires
crossed it for each um. M5 and M7 were left open.

The route of run top_clock_2 also has M6 wires of other nets 0.064 um from
the trunk's edge, along 34 to 359 um of each trunk net (2,334 um in all,
both sides counted). The layer's spacing table asks 0.072 um beside a wire
wider than 0.033 um. The router reported none of them, and the trunk rule's
spacing of 0.072 um did not hold them off.

2 Keep-out
==========

After the trunk's pre-route and its check, ``route_global.tcl`` puts
routing obstructions along every M6 segment of the trunk and tap nets that
is at least 1 um long. On M6 a strip on each side runs from 0.08 um beyond
the trunk's edge to one minimum spacing short of the keep-out distance, so
that no other wire comes closer than that distance. On M4 one strip covers
the trunk's width and the keep-out distance on each side. The clock's own
shapes and pins, and those of the ``clk`` port net, are cut out of the
strips with 0.08 um to spare. The strips stay in the database for the
detailed route, the route repair and the final stage.

The first route used a keep-out of 0.288 um on both layers, the distance at
which the rules' coupling ends. The trunk came out at 0.100 to 0.103 fF/um
and 0.29 ps/um at SS (section 4), but the global route's overflow rose from
1,186 to 3,363, mostly on M2 (1,864) and M6 (565), and it sent spine nets
across lanes 2 and 3 at x = 374 to 553 um, where three trunk runs lie side
by side. The detailed route ended at 85 markers after 12 rounds, 80 of them
on seven nets over the lanes, and the route repair stopped on a horizontal
guide over a lane, which M7 cannot take:

.. code-block:: text

    [INFO FLW-0054] Detailed route markers before the repair: 85, on 13 nets.
    [ERROR FLW-0055] net9532 has a M2 guide across a lane, which M7 cannot take.

The fill, final and clock report stages were then run by hand on that
detailed route, markers and all, to read the trunk. The keep-out was
narrowed to the distances at which the small layout shows under 0.01 fF/um:
0.192 um on M6 and 0.2 um on M4. Beyond the rule's spacing the M6 strips
then take 0.12 um on each side instead of 0.216 um, the M4 strip is 0.448 um
wide instead of 0.624 um, and the global route's overflow came to 1,421.

The route repair also failed on its first start, on a marker net with a bus
index (``lane_scan_in_qq\[9\]``), whose name keeps its escapes in the
database. ``route_repair.tcl`` now looks the name up as written first.

3 Repeater spacing
==================

With 0.10 fF/um and 12.8 ohm/um, the figures of the keep-out, the formula
of run top_clock_2 gives 179 to 206 um between repeaters, against 155 to
180 um for 0.136 fF/um. The chain of ten BUFx16f_ASAP7_75t_SL with
distributed wire between them, timed in OpenROAD's STA with the SLVT
Liberty, gives the delay per um below over four interior stages.

=========  ==========================  ==========================
Spacing    SS rise/fall, 0.155 fF/um   SS rise/fall, 0.10 fF/um
=========  ==========================  ==========================
148 um     0.327 / 0.360               0.266 / 0.291
185 um     0.330 / 0.367               0.262 / 0.289
210 um     0.335 / 0.376               0.262 / 0.291
246 um     0.349 / 0.395               0.265 / 0.297
300 um     0.368 / 0.421               0.277 / 0.314
=========  ==========================  ==========================

At FF the same chain gives 0.205 ps/um rising at 148 to 160 um and 0.211 at
210 um. Every spacing from 184.7 to 246.2 um cuts the root run of 738.7 um
into four pieces, each half run into two and each column run into one, and
the three pieces of 246 um that a longer spacing would give take 2 ps more
at SS and 7 ps more at FF in the chain. The spacing was set to 210 um, in
the middle of the flat range, and the trunk keeps its seven repeaters and
tap buffer.

4 Results
=========

The figures of the first route (keep-out of 0.288 um) are listed below,
from ``make top-clock-report``'s two sessions run by hand on its detailed
route, against those of run top_clock_2. That route still had its 85
markers, and the route repair had not run. The route with the narrower
keep-out, which ``route_global.tcl`` now holds, did not reach the final
stage (section 5).

=========================================  ====================  ====================
Item                                       top_clock_2           top_clock_3
=========================================  ====================  ====================
Trunk keep-out, M6 / M4                    none                  0.288 / 0.288 um
Trunk C, per um of wire                    0.135 to 0.166 fF     0.100 to 0.103 fF
Trunk R, per um of wire                    12.7 to 13.3 ohm      12.7 to 13.3 ohm
Coupling on a trunk net                    5.1 to 16.3 fF        0.0 to 1.1 fF
Trunk, pin to tap at SS                    515 to 532 ps         369 to 373 ps
Trunk delay per um at SS                   0.40 to 0.41 ps       0.288 to 0.290 ps
Trunk, pin to tap at FF                    425 to 442 ps         295 to 299 ps
Trunk delay per um at FF                   0.33 to 0.34 ps       0.230 to 0.232 ps
Lane clock pins at SS                      554 to 573 ps         405 to 410 ps
Lane clock pins at FF                      451 to 468 ps         318 to 323 ps
Columns 1 to 3 ``clk`` registers at SS     969 to 1,142 ps       810 to 1,053 ps
``aclk`` registers at SS                   1,000 to 1,004 ps     861 to 867 ps
Column 0 / ``aclk`` at FF, mean early      638 / 629 ps          517 / 517 ps
Hold buffers (share of cell area)          3,435 (14.58%)        3,435 (14.58%)
Setup WNS / TNS at SS                      -394.9 / -12,264 ps   -348.5 / -19,157 ps
Hold WNS / TNS at SS                       -26.0 / -134 ps       -52.0 / -568 ps
Setup WNS / TNS at FF                      -154.8 / -237 ps      -259.6 / -659 ps
Hold WNS / TNS at FF                       -25.7 / -2,379 ps     -98.5 / -5,055 ps
Global-route overflow                      1,186                 3,363
Detailed-route markers                     17 after 12 rounds    85 after 12 rounds
Markers after the route repair             0                     repair stopped
Detailed route time, peak memory           30 min, 11.0 GB       44 min, 5.7 GB
Wire length after the detailed route       669,514 um            678,358 um
=========================================  ====================  ====================

The C and R figures are from the final SPEF, for the twelve trunk nets,
over each net's routed wire. On the routed database the M6 of other nets
within 0.288 um of a trunk net, summed over the neighbouring wires, came to
0 to 22 um for each trunk net, and the M4 within 0.288 um of it to the side
0 to 48 um, where run top_clock_2 had 274 to 1,156 um and 1,011 to
2,175 um. The hold buffers are all from the tree stage, which both
runs share.

The trunk to the column 0 tap was read stage by stage at SS on the final
database, as in run top_clock_2. An interior piece of about 184 um now takes
51 to 58 ps from repeater input to repeater input, against 72 to 83 ps, and
the chain of section 3 gives 48.4 ps for that spacing (50.8 ps with the
late derate of 1.05). The repeater inputs see slews of 67 to 88 ps.

.. code-block:: text

    clk_trunk_root_1       A rise    48.7  slew  67.3
    clk_trunk_root_2       A rise    99.7  slew  70.2
    clk_trunk_root_3       A rise   151.5  slew  71.6
    clk_trunk_west_0       A rise   209.1  slew  88.0
    clk_tap_0              A rise   372.4  slew  74.5

The clock table at SS, late arrival, is below, first for run top_clock_2
and then for the first route of this run.

.. code-block:: text

    tap    lane late lane early   sinks      min     mean      max   spread mean early spread early
    clk 0      567.9     501.3     322    780.5   1025.3   1065.8    285.3     896.5     247.3
    clk 1      572.9     505.8     900    969.3   1063.7   1131.6    162.3     928.4     138.6
    clk 2      564.0     497.8     710   1008.8   1057.9   1142.4    133.6     921.4     111.5
    clk 3      553.8     488.6       1    968.8    968.8    968.8      0.0     852.4       0.0
    aclk           -         -     133    999.9   1001.7   1004.1      4.2     875.2       3.6

    clk 0      408.5     356.4     322    636.2    876.1    926.7    290.5     760.8     251.6
    clk 1      410.1     357.8     900    811.4    930.8   1053.1    241.8     807.0     210.0
    clk 2      409.8     357.6     710    856.0    912.7   1014.7    158.7     788.9     132.1
    clk 3      404.7     353.1       1    809.6    809.6    809.6      0.0     707.9       0.0
    aclk           -         -     133    861.0    863.7    867.2      6.2     749.5       4.8

The same at FF, early arrival in the last two columns:

.. code-block:: text

    tap    lane late lane early   sinks      min     mean      max   spread mean early spread early
    clk 0      463.6     409.2     322    588.4    725.9    756.8    168.4     638.0     146.9
    clk 1      468.4     413.4     900    711.2    771.5    822.8    111.6     678.2      98.1
    clk 2      459.8     405.7     710    705.4    753.6    841.9    136.4     660.1     113.8
    clk 3      450.5     397.3       1    698.4    698.4    698.4      0.0     616.6       0.0
    aclk           -         -     133    714.7    716.4    719.0      4.3     628.8       3.5

    clk 0      321.3     279.9     322    462.3    593.0    631.9    169.6     517.3     147.4
    clk 1      322.9     281.3     900    572.6    652.9    748.4    175.8     569.9     155.5
    clk 2      322.1     280.7     710    569.6    625.4    730.4    160.8     543.0     134.4
    clk 3      317.8     276.8       1    561.6    561.6    561.6      0.0     492.5       0.0
    aclk           -         -     133    591.0    593.4    596.8      5.8     516.9       4.7

The taps gained 145 to 158 ps at SS and the lane clock pins 149 to 163 ps.
The spine registers did not follow evenly: the spread under the column 1
tap grew from 162 to 242 ps at SS, with its earliest register 158 ps
earlier and its latest 79 ps earlier. The worst hold is now on scan inputs
(``u_gram_dispatch.g_column[1].tap_valid_q[0]`` SI, -98.5 ps at FF) and the
worst setup at the ``wreq_ready`` register (-348.5 ps at SS), ahead of the
cloned head gate's enable (-344.9 ps). These slacks come from a route with
80 markers left over the lanes and detours round a congested spine, and the
cause of the wider spread was not traced.

5 Narrower keep-out
===================

The route with 0.192 um on M6 and 0.2 um on M4 gave 75 M4 and 40 M6
obstructions along the same 19 segments and a global-route overflow of
1,421 (M2 541, M6 290, M3 377, M4 205). Its detailed route went from 12,405
markers after the first round to 714, 411 and 96 after the fourth, against
15,558, 1,932, 852 and 457 with the wider keep-out. The fifth round stood at
20% for more than 25 minutes on one thread, and the run was stopped when the
machine's available memory fell to 3 GB, so no detailed route, repair or
final figure of this setting exists.

6 Open
======

* The narrower keep-out has no complete route. Whether the route repair can
  clear it, and whether the fifth round's stall repeats, is not known.
* The keep-out of 0.288 um does not route: the global route sends spine
  nets across lanes 2 and 3, which the route repair cannot lift.
* At 0.29 ps/um the trunk still takes about 373 ps at SS, against the
  plan's 310 ps for the trunk.
* Hold and setup of the first route are worse than in run top_clock_2, on
  scan inputs and at ``wreq_ready``, and the wider register spread under
  the column 1 tap was not explained.
* M5 and M7 are left open over and under the trunk (0.85 and 0.016
  crossings per um in run top_clock_2), which the small layout puts at
  under 0.01 fF/um.
* No GDS, DRC, LVS or sign-off was run. The top of record stays that of
  run top_route_5.
