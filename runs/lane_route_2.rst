..
   ===========================================================================
   lane_route_2.rst -- lane SRAM row, second tree and global route
   ===========================================================================

==================================================
Runs lane_place_5 to lane_grt_2: lane SRAM row
==================================================

Run lane_grt_1 overflowed where the logic on either side of the middle SRAM
pair crossed it. The three pairs now stand side by side in one row centred
on the south core edge (commit 2923cba), and the lane at the RTL of commit
7cdb4d7 was placed, given its tree and routed globally on eight threads with
the capacities of lane_grt_1's second try.

Global route
============

The overflow after each five rounds is compared below.

========  ======================  ======================
Rounds    lane_grt_1 (pairs       lane_grt_2 (one row)
          spread)
========  ======================  ======================
5         8,641                   1,449
10        3,090                   207
15        4,209                   116
20        3,448                   75
25        124                     4
30        not reached             5
========  ======================  ======================

The five left stand at the north edge of the SRAM row (y = 84 to 86 um),
where the store's wires leave the pin channels::

    violation type: Vertical congestion
        comment: capacity:10 usage:11 overflow:1
        bbox = (171.5700, 84.9300) - (172.1400, 85.5000) on Layer -
    [ERROR GRT-0116] Global routing finished with congestion.

GRT-0116 stopped the flow after 82 minutes. The failed database keeps the
guides, but the detailed route step refuses a database without routes in
the router, so the lane has no detailed route yet. The lane's global route
now allows such a remainder (``-allow_congestion`` in
``flow/lane/layout.mk``) and leaves it to the detailed router.

Tree and setup
==============

After the tree and hold repair (15,381 hold buffers) setup read -271.5 ps
and TNS -434.8 ns at SS. Of the 15,642 failing endpoints, 15,291 start at
``scan_en``, which the flow SDC timed at the functional period across its
fanout to every scan flop and clock gate. The register paths alone read
-139.5 ps and -9.5 ns on 351 endpoints, in the multiply-accumulate units
and the reciprocal unit. ``scan_en`` changes only in test at 100 MHz and
is held constant by case analysis in both sign-off modes, so the flow SDC
now gives it twelve periods for setup and keeps the same-edge hold check.
With that exception the setup repair of a later tree (same floorplan,
accumulator select copied) started from TNS -18.3 ns instead of several
hundred.

The register tree had ten buffer levels of 35 to 43 ps (LVT BUFx8 and
BUFx12f, clusters of about 18 registers), and the registers' clocks arrived
400 to 540 ps after the clock port, most of them at 460 to 480 ps::

    clkbuf_1_0_0_clk_regs/Y (BUFx8_ASAP7_75t_L)    36.8  189.7
    clkbuf_1_0_1_clk_regs/Y (BUFx8_ASAP7_75t_L)    42.6  232.3
    ...
    clkbuf_leaf_33_clk_regs/Y (BUFx12f_ASAP7_75t_L) 30.7  462.0

Placement
=========

Placed setup was -94.5 ps and TNS -11.9 ns (run lane_place_5), against
-88.5 ps and -2.29 ns with the pairs spread (run lane_place_4), in the round
stage of one multiply-accumulate unit and in the reciprocal quotients. A
copy of the accumulator select for each quarter word, made against the
select's 275 ps buffer tree in lane_place_4, placed at -147.1 ps and
-23.1 ns in another unit's accumulator loop (run lane_place_8) and was not
taken. A delay target of 693 ps for ABC gave a netlist of the same area and
the same placed paths, and was not taken either. The units' logic depth
(18 to 24 cells at 850 to 930 ps) leaves no room for the spread that global
placement gives one unit or another from run to run.

Top
===

The top was routed with views of this placed lane (run top_route_2):
global-route overflow 7,186 (M6 3,009, M2 2,232) after 3,453 hold buffers,
and the detailed route ended after its iterations with 275 violations, 266
of them M6 shorts in the spine between x = 400 and 550 um. The lane clock
pins are reached at 605 to 611 ps at SS and the spine registers at 1,046
to 1,124 ps. Setup read -856.3 ps and hold -817.7 ps from the global
routes.

Not checked
===========

No detailed route of the lane. The tree settings and the setup repair of
the later tree had not ended at the end of the session. The top's routed
timing was not extracted.
