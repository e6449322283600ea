..
   ===========================================================================
   top_clock_2.rst -- trunk repeaters spaced for the extracted M6
   ===========================================================================

=====================================================
Run top_clock_2: trunk repeaters for the extracted RC
=====================================================

Run top_clock_1 spaced the SLVT BUFx16f trunk repeaters 183 to 246 um apart
for the resistance of M6 at three times its width. The flow's extraction
gives the wide wire the resistance of single-width M6, and the trunk
measured 0.42 ps/um at SS (533 to 551 ps from the ``clk`` pin to the taps)
where the Iliamna-MINV Design Plan, section 8.2, assumes 0.24 ps/um.

Run top_clock_2 is the second of the three recorded attempts of the
Iliamna-MINV Design Review, finding R1. It keeps everything of run
top_clock_1 (pre-routed trunk, equal wire, taps, branches and subtree
stages) and changes only ``TOP_TRUNK_SPACING`` in ``flow/top/config.mk``,
from 250 to 185 um. The synthesis and placement of run top_clock_1 were
reused, and the top was rebuilt from its tree through ``make
top-clock-report`` (tree, global route, detailed route, route repair, fill cells,
final and the clock report), on four threads and the lane views of run
lane_route_4.

1 Repeater spacing
==================

The extraction of run top_clock_1 gives ``clk_trunk_root_0_net`` 3,069 ohm
and 33.4 fF over 245 um, which is 12.5 ohm/um and 0.136 fF/um with the
coupling counted as ground. The BUFx16f_ASAP7_75t_SL has an input of 2.3 fF
at SS, a drive of 0.30 kohm rising and 0.23 kohm falling (the slope of its
delay table) and an intrinsic delay of 15 to 20 ps. For a repeater with an
intrinsic delay t0 the delay per um of the repeated wire is least at L =
sqrt((t0 + R Cin) / (0.38 r c)), which gives 155 to 180 um.

A chain of ten repeaters with distributed wire of the extracted RC between
them was timed in OpenROAD's STA with the SLVT Liberty. The delay per um
measured over four interior stages is listed below.

=========  =============  =============  ==================
Spacing    SS rise/fall   FF rise/fall   Slew at input, SS
=========  =============  =============  ==================
92 um      0.335 / 0.363  0.245 / 0.262  32 ps
122 um     0.311 / 0.340  0.236 / 0.257  47 ps
148 um     0.303 / 0.333  0.235 / 0.260  62 ps
185 um     0.303 / 0.336  0.242 / 0.273  88 ps
246 um     0.316 / 0.356  0.261 / 0.300  144 ps
=========  =============  =============  ==================

With 0.176 fF/um, the M6 figure of the platform's layer table, the minimum
moves to 140 um (0.35 ps/um rising at SS). The spacing only decides how
many pieces each run takes: from 184.7 to 246 um the root run of 738.7 um
takes four pieces, and below 184.7 um it takes five of 148 um while the
column runs take two of 92 um. The latter added about 9 ps to the chain's
estimate at SS and three repeaters, so the spacing was set to 185 um. A
first start at 150 um, chosen with 0.176 fF/um, was stopped in the tree
once the extracted capacitance had been read. The root run now has four
pieces of 184.7 um, every other run pieces of 183 um, and a tap is reached
through seven repeaters and the tap buffer.

The sweep shows that no spacing of this repeater brings the trunk near
0.24 ps/um at SS while the extraction models the wide M6 as single width.

2 Results
=========

The results are listed below, from ``make top-clock-report`` (one corner a
session) unless the item says otherwise. The figures of run top_clock_1 are
those of its record, taken before its route repair.

=========================================  ====================  ====================
Item                                       top_clock_1           top_clock_2
=========================================  ====================  ====================
Trunk repeaters to a tap                   6 SLVT + tap          7 SLVT + tap
Trunk and tap nets pre-routed, rule lost   15, 0                 16, 0
Trunk, pin to tap at SS                    533 to 551 ps         515 to 532 ps
Trunk delay per um at SS                   0.42 to 0.43 ps       0.40 to 0.41 ps
Trunk, pin to tap at FF                    449 to 466 ps         425 to 442 ps
Trunk delay per um at FF                   0.35 to 0.36 ps       0.33 to 0.34 ps
Lane clock pins at SS                      572 to 593 ps         554 to 573 ps
Lane clock pins at FF                      474 to 494 ps         451 to 468 ps
Columns 1 to 3 ``clk`` registers at SS     982 to 1,162 ps       969 to 1,142 ps
``aclk`` registers at SS                   1,024 to 1,028 ps     1,000 to 1,004 ps
Column 0 / ``aclk`` at FF, mean early      660 / 656 ps          638 / 629 ps
Hold buffers (share of cell area)          3,294 (14.09%)        3,435 (14.58%)
Setup / hold WNS at SS                     -493.9 / -12.5 ps     -394.9 / -26.0 ps
Setup / hold WNS at FF                     -71.4 / -122.5 ps     -154.8 / -25.7 ps
Global-route overflow                      1,199                 1,186
Detailed-route violations                  19 after 12 rounds    17 after 12 rounds
Violations after the route repair          0                     0
Detailed route time, peak memory           29 min, 10.4 GB       30 min, 11.0 GB
=========================================  ====================  ====================

The divider's own clock pin, taken early by design, arrives at 780.5 ps at
SS. The hold buffers are the 678 of the placement's repair, reused, and
2,757 put in after the tree (2,616 in run top_clock_1). Their share is of
the cell area without fill and tap cells.

The worst setup path at SS is still the enable of
``clone_1_u_gram_dispatch.u_head_gate.u_icg`` (-394.9 ps). The worst hold
at SS is at the scan enables of ``u_axil_regs.aw_word_q[6]`` (-26.0 ps) and
at FF on the data inputs of ``u_gram_dispatch.skid_data_q`` (-25.7 ps),
where run top_clock_1 had -120 ps. The path from ``u_axil_regs.clear_q`` to
``clear`` was not among the five worst of any group, and its own slack was
not read.

The trunk to the column 0 tap was read stage by stage on the final database
at SS, with the parasitics of the extraction. The repeaters take 31 to 36
ps, and the interior pieces of about 184 um 41 to 49 ps of wire, against 31
ps for the first piece. The repeater inputs see slews of 98 to 152 ps,
where the chain of section 1 sees 88 ps.

.. code-block:: text

    clk_trunk_root_1       A rise    59.2  slew  97.8
    clk_trunk_root_2       A rise   131.3  slew 127.4
    clk_trunk_root_3       A rise   206.0  slew 129.3
    clk_trunk_west_0       A rise   289.1  slew 151.4
    clk_tap_0              A rise   527.9  slew 133.1

A stage of the routed trunk therefore takes 72 to 83 ps, where the chain
with the late derate of 1.05 takes 59 ps, so it is 22 to 41% slower. The
cause of the difference was not found. The detailed route left 17 markers,
all on ``net10135`` over lane 2 as in run top_clock_1, and the route repair
cleared them in two rounds (14 min, 4.0 GB) with no trunk net changed. The
route has 670,467 um of wire.

3 Open
======

* The trunk is 0.17 ps/um above the plan at SS. The spacing is at its
  optimum for the extracted RC, so the remaining fixes are an extraction
  that models the trunk's width or a larger trunk repeater.
* The routed trunk's stages are 22 to 41% slower than the chain of
  section 1, and the reason is not known.
* Hold at SS got worse (-26.0 against -12.5 ps), at the ``u_axil_regs``
  scan enables, and so did setup at FF (-154.8 against -71.4 ps), at the
  enable of the cloned head gate. The flow's repair reached neither.
* No GDS, DRC, LVS or sign-off was run. The top of record stays that of
  run top_route_5.
