..
   ===========================================================================
   plan.rst -- design plan, floorplan, clocking and budgets
   ===========================================================================

========================
Iliamna-MINV Design Plan
========================

1 Design
========

Iliamna-MINV inverts the regularized 8x8 Gram matrix of every estimated tone
of the 6 GHz radio (320 MHz) of a tri-band access point, and holds the
Hermitian inverses for the spatial equalizer. It is built in ASAP7 at
1.2 GHz as one top level, ``minv_top``, and eight instances of one hardened
partition, ``minv_lane``. The top receives the Grams from the channel
estimator on its north edge, deals them to the lanes and returns the
inverses to the equalizer on its south edge. Each lane factors its Grams by
2x2-block LDL, inverts the factor and writes the inverse back into its own
store of six ``fakeram_256x128`` SRAMs, so 48 SRAMs are placed in all.

The ports, registers and behaviour at the boundary are given in the
Iliamna-MINV Interface Specification. The arithmetic of the lane, its
operation count and its schedule are given in the Iliamna-MINV Reference
Model. The budgets of both levels are derived here from the targets of
section 5. A figure in this plan is planned unless it names the run that
measured it.

2 Data flow
===========

A Gram arrives as eight 96-bit beats on the Gram link. The dispatcher counts
the Grams of an update from the beat that carries ``gram_sof`` and deals
Gram k to lane k mod 8, slot k div 8, so an update of 1,992 tones fills slots
0 to 248 of every lane. The slot number and the update parity travel with
the beats on a registered broadcast along the spine. The dispatcher holds one
credit for each lane, which the lane returns when its assembly register is
free again.

The lane collects the beats into a 768-bit word and writes it into its slot.
The sequencer takes the slots in the order in which they were written, reads
each Gram into the working register file, factors it, inverts the block
unit-triangular factor, forms the Hermitian inverse and writes it back to the
same slot in the packing of the Gram (Iliamna-MINV Interface Specification,
section 3.1).

The equalizer requests tone k on the south edge. The weight read path
decodes lane and slot, reads the word and returns it as four 192-bit beats.
The first beat leaves eight cycles after the request from every lane.

2.1 Top units
-------------

The top contains the units below, all placed in the spine and its west end.

=======================  ==================================================================
Unit                     Function
=======================  ==================================================================
``minv_gram_dispatch``   two-entry Gram link buffer at the north pins, update start and
                         parity, Gram and beat counters, lane select, lane credits and the
                         broadcast to the column taps
``minv_wgt_read``        request register, request stages to the column taps and lanes,
                         OR-combined response stages and output register
``minv_axil_regs``       AXI4-Lite slave and the control and status registers on ``aclk``
``minv_clkdiv``          divide-by-two register for ``aclk`` and the ``aclk_phase`` output
``minv_reset_sync``      reset synchronizer into ``clk``, one for each reset
``minv_ctrl_ring``       core reset and clear to the lanes, lane status back, in registered
                         stages along the spine
=======================  ==================================================================

2.2 Lane units
--------------

A lane contains the units below. ``MAC_UNITS`` (planned 4, range 3 to 6)
is the parameter that sizes the lane.

==================  =======================================================================
Unit                Function
==================  =======================================================================
``minv_store``      six ``minv_sram_256x128`` wrappers, port arbiter, Gram assembly
                    register, in-flight list, slot state and weight output buffer
``minv_regfile``    working register file with two tone sets, so that the factoring of one
                    tone overlaps the inversion of the previous one
``minv_cmac``       complex multiply-accumulate unit, ``MAC_UNITS`` instances, fully
                    pipelined
``minv_recip``      reciprocal of the 2x2 pivot determinant (table seed and
                    Newton-Raphson), pipelined
``minv_seq``        sequencer, the static schedule of the factoring and inversion of a tone
==================  =======================================================================

The planned lane of 27,000 cells assumed four small multiply-accumulate
units. Six units are the only count in the range that holds 64 cycles a tone
(section 2.3 and Iliamna-MINV Design Review, finding 1). The frozen
synthesis has 219,474 cells (run lane_place_17), listed by unit below.

==================  =========  ==========  =======  =====
Unit                Instances  Cells each  Cells    Share
==================  =========  ==========  =======  =====
``minv_cmac``       6          18,694      112,164  51.1%
``minv_regfile``    1          71,216      71,216   32.4%
``minv_recip``      1          22,311      22,311   10.2%
``minv_store``      1          10,855      10,855   4.9%
``minv_seq``        1          2,660       2,660    1.2%
Ports and glue      \-         \-          268      0.1%
Total                                      219,474
==================  =========  ==========  =======  =====

The planned lane size is therefore corrected to 220,000 cells, with a
ceiling of twice that.

The size follows from the register file and from the size of each unit more
than from the unit count. The register file keeps two tone sets of 100
complex entries of the working matrix in flops (8,728 flops and 3,840 cells
of kept registers). It has twelve read ports and contains the read
multiplexers of every unit's operand ports. Each multiply-accumulate unit is
fully pipelined for 833 ps, with 958 flops, and carries four 20 x 10
multipliers on each half of its operands. The reciprocal is a pipelined
table seed with Newton-Raphson steps. Four units would still give about
182,000 cells. Area recovery of the lane, with its own design review, is the
first work after release 1.0.

The first synthesis at six units, before the unit pipelines were deepened,
gave 229,844 cells. The re-pipelined lane of run lane_place_2b gave the
counts below (Yosys, ASAP7, scan flops swapped in, before placement).

=================  ==========  ==========
Unit               Cells       Area, um2
=================  ==========  ==========
6 x ``minv_cmac``  110,939     13,371
``minv_regfile``   68,376      8,684
``minv_recip``     24,089      2,973
``minv_store``     10,849      1,610
``minv_seq``       2,660       333
Lane               217,187     27,000
=================  ==========  ==========

The store row contains its six SRAM wrappers and clock gates, without the
macros. The lane total includes 268 cells of the lane's own port and reset
registers. This lane is 8 times the estimate of 27,000 cells. Its size
misses the estimate of the requirements and passes the corrected ceiling of
440,000 cells (run lane_signoff_5).

2.3 Schedule
------------

A direct count of the method gives about 330 complex products per tone,
which four units cannot issue in 64 cycles. The schedule therefore computes
only the upper triangle of the inverse and counts real diagonal terms and
real-by-complex scaling at their reduced cost, which brings the count near
256 products. ``MAC_UNITS`` is the smallest value in its range that holds
64 cycles per tone, including the Gram load, the pack of the inverse and two
cycles of store-grant delay (section 2.4).

The schedule of the Iliamna-MINV Reference Model issues 297 unit-cycles of
work a tone. Three and four units cannot hold 64 cycles. Five units fit the
work but not the register lifetimes of two tone sets, so ``MAC_UNITS`` is 6,
and only that value was synthesized. The budget of 64 cycles takes
precedence over the cell estimate, and the lane size of section 2.2 follows
from the first synthesis at 6 units.

The four pivot reciprocals of a tone form a serial chain through the Schur
complements. The chain of one pivot holds only the determinant, the
reciprocal and the update of the next pivot block. The adjugate terms of the
next pivot block are issued ahead of the reciprocal, and the rest of the
Schur update and the inversion of the previous tone fill the multipliers in
the meantime. The factoring of a tone, all four reciprocals included, must
finish within 64 cycles. A pivot block that fails the acceptance test is
clamped to a floor and counted, and the tone is still written. The floor,
the operation count and the schedule are given in the Iliamna-MINV Reference
Model, in its sections on pivots and on the schedule.

2.4 Store arbitration
---------------------

The store uses its six SRAMs as one 768-bit word with one port, so it serves
one access in each cycle. SRAM s holds bits 128s+127 to 128s of the word.
Every source of the arbiter is a register, and the accesses are granted in
the order below.

========  ==================  ======================================  =====================
Priority  Access              Source register                         Rate
========  ==================  ======================================  =====================
1         weight read         lane input port register                at most 1 in 4 cycles
2         inverse write-back  write-back register                     1 a tone
3         sequencer read      head of the in-flight list              1 a tone
4         Gram write          assembly register                       1 a tone
========  ==================  ======================================  =====================

The top accepts at most one weight request in four cycles, so even if every
request is for one lane, at least 48 of the 64 cycles of a tone remain for
its other three accesses. A write-back waits at most one cycle and a
sequencer read at most two, which is the store-grant delay that the schedule
allows for. The assembly and write-back registers hold their word until
granted.

The store keeps an eight-entry in-flight list of the slots whose Grams are
queued or being inverted, in write order. The sequencer takes its next slot
from the list, and the entry is released when the slot's inverse is written
back. A Gram is written to its slot only when the slot has no entry in the
list and the list is not full. Otherwise a late write-back of an earlier
Gram of the same slot could overwrite the new Gram, which can happen when a
``gram_sof`` restart reuses a slot within about 130 cycles (Iliamna-MINV
Design Review, finding 13). While a Gram waits, its assembly register stays
full and the lane's credit stays out, so beat 0 of the next Gram for that
lane waits in the link buffer and ``gram_ready`` falls one beat later.

Each slot holds a state bit, which the start of every update clears in
every lane. Grams of older updates that are still in the list when an update
starts are marked stale, so their inverses are written back but neither set
the state bit nor count as done (Iliamna-MINV Design Review, finding 14). The
flag ``wgt_ready_tone`` is high only for an inverse of the current update. A
weight read and a write of the same slot in the same cycle return the old
word. These rules, and the handling of ``gram_sof`` in the middle of a Gram
and of Grams beyond the tone count, are specified in the Iliamna-MINV
Interface Specification, sections 4.2, 5.3 and 5.4.

2.5 Weight read pipeline
------------------------

The request and response paths have a fixed depth from every lane, so the
farthest lane adds no stage. A request transferred at edge t is held in the
request register from edge t. The first beat leaves the output register at
edge t+7 and is transferred at edge t+8. The stages are listed below with
the approximate longest wire into each register, which follows from the
floorplan of section 6.

====  ==========================================  =============================  ================
Edge  Register                                    Place                          Longest wire
====  ==========================================  =============================  ================
0     request register                            spine centre                   213 um from pins
1     request at the column tap                   spine, tap of the lane         540 um
2     lane input port register                    lane, spine edge               60 um
3     SRAM address, sampled by the macro          lane store                     345 um
4     768-bit word captured, beat 0 selected      lane, SRAM pin channels        short
5     lane output port register                   lane, spine edge               345 um
6     OR of the four lanes of one half            spine, tap of column 1 or 2    360 um
7     OR of the two halves, output register       top, south pins                390 um
====  ==========================================  =============================  ================

Lane and slot are bits of the tone number, so the request register feeds the
column taps without a decode stage (Iliamna-MINV Design Review, finding 15).
The register stands at the spine centre, where both halves of the hop to the
taps are equal.

The arbiter drives the macro's address, enable and data pins straight from
the edge 2 port register, so the macro's own input sampling is the only
stage in front of the array. The outer columns (0 and 3) have no register
for the response. Their lanes' outputs reach the tap of the inner column of
their half, 208 um away, where one register takes the OR of all four lanes
of the half. Each half of the spine therefore carries one 195-bit response
bus. A lane drives zeros when it has no response, and requests are at least
four cycles apart, so the OR never combines two responses.

3 Memories
==========

Every SRAM is a ``fakeram_256x128`` (16.72 x 84.0 um, signal and supply pins
on M4, signal pins on one long edge) behind the wrapper
``minv_sram_256x128``. A lane has six, and 48 are placed in all. The wrapper
captures ``rd_out`` through a clock gate only in the cycle after a read,
because the macro drives unknown data after a cycle without ``ce_in``. No
logic stands between ``rd_out`` and the capture register.

The macro has a typical view only. Its clock-to-output of 218 ps and its
setup and hold of 50 ps are therefore derated by 10% at both corners, and
every figure that rests on them is an estimate. Each macro is taken at 3 mW
in the power and IR-drop analysis. The SRAM clock pins are sinks of the
lane's register tree, taken one buffer level above the wrapper registers so
that they arrive early (section 8.4). The testbench uses the project's own
behavioural model of the macro, which writes the whole word and returns the
old contents on a read of the written address.

4 Clocks, resets and modes
==========================

4.1 Clocks
----------

``clk`` runs at 1.2 GHz (833.33 ps), 15 times the radio's 80 MHz reference,
and enters at the west edge. ``aclk`` is ``clk`` divided by two (600 MHz),
made by ``minv_clkdiv`` near the west end of the spine. The divider runs
whenever ``clk`` runs, through both resets (Iliamna-MINV Design Review,
finding 18). ``aclk_phase`` is a ``clk`` output, high in the cycle that ends
on a rising edge of ``aclk``. The two clocks are timed together as
synchronous clocks, and ``aclk`` is defined as a clock generated from
``clk`` at the divider's output. The AXI4-Lite ports and ``irq`` are timed
against ``aclk``.

4.2 Resets
----------

``rst_n`` and ``axi_rst_n`` are asynchronous inputs. Each passes through a
``minv_reset_sync`` into ``clk``, whose two stages synchronize both the
assertion and the release, so that no running domain sees a reset edge
between its clock edges (Iliamna-MINV Design Review, finding 16). The
``aclk`` registers take the AXI4-Lite reset from there through one ``aclk``
register, which also gates the AXI4-Lite outputs one edge before the
registers behind them reset. All other registers reset synchronously or
have no reset, so every functional register has a scan equivalent. The core
reset reaches the lanes through registered stages at the spine centre, the
column taps and the lane edge. The effect of each reset and the minimum
lengths are given in the Iliamna-MINV Interface Specification, section 7.2.

4.3 Modes
---------

The design has the two modes listed below.

=========  =========  =========  ===============================================================
Mode       ``clk``    ``aclk``   Settings
=========  =========  =========  ===============================================================
``func``   1.2 GHz    600 MHz    ``scan_en`` and ``test_mode`` low
``shift``  100 MHz    50 MHz     ``scan_en`` and ``test_mode`` high, synchronizers bypassed,
                                 clock gates open
=========  =========  =========  ===============================================================

The flow replaces the registers with scan flops and stitches the chains by
location with the project's own script, because the stock scan commands do
not serve ASAP7. Each lane has four chains of its own. The ``aclk``
registers of the top have a chain with ports timed on ``aclk``, and no chain
changes clock. The divider stays off the chains so that it divides in shift.
Clock gates are ``ICGx1_ASAP7_75t_R`` cells behind the wrapper
``minv_icg``.

5 Targets
=========

The targets of the specification are listed below. The budgets of section 8
are derived from them.

============================  =============================================================
Target                        Value
============================  =============================================================
Core clock                    1.2 GHz, ``aclk`` 600 MHz, scan shift 100 MHz
Corners                       SS 0.63 V 100 C and FF 0.77 V 0 C, 5% OCV
Uncertainty                   setup 25 ps, hold 10 ps
Port delays                   330 ps in and out on the Gram link and weight requests,
                              375 ps out on weight data, 900 ps both ways on AXI4-Lite
Clock skew                    at most 100 ps
Clock insertion               at most 595 ps on ``clk`` and 714 ps on ``aclk``, flat across
                              both levels
Hold buffers                  under 10% of cell area
Lane utilization              53% at the start
Top channels                  at most 12 um wide
Routing layers                lane M1 to M6, top M1 to M7
SLVT cells                    at most 35% of cells
Static IR drop                3% per rail, taking 3 mW per SRAM
Throughput                    64 cycles per tone per lane, 1,992 tones within one 13.6 us
                              symbol (16,320 cycles)
Weight read                   at most 8 cycles from request to first beat, from any lane
Cells                         about 27,000 per lane and 12,000 at the top (estimate), with
                              the lane's planned size corrected to 220,000 (section 2.2)
============================  =============================================================

6 Floorplan
===========

6.1 Lane
--------

The lane outline is fixed at RTL freeze. Its die is 355.968 x 206.280 um,
and its core stands 0.432 um inside the west and east edges, 2.16 um above
the south edge and 1.08 um below the north edge, which puts the rows and the
SRAM pins on grid. Every run, the top's floorplan and the lane's abstract
take the outline from one settings file of the flow, and the floorplan
script holds the placed lane and the strip to it. The outline was sized so
that cells, taps and SRAMs fill 53% of the core, as derived below.

=================  =========  ==============================================
Part               Area, um2  Basis
=================  =========  ==============================================
SRAMs              8,427      6 x 16.72 x 84.0 um
Cells              29,446     synthesis of run lane_route_4, with scan flops
Taps and end caps  274        about 18,800 of 0.0146 um2, one every 25 um in
                              each row and one at each end of each row
                              segment
Core               71,975     (8,427 + 29,446 + 274) / 0.53
=================  =========  ==============================================

At 1.75:1 the core is 354.9 x 202.8 um, rounded to whole sites and row pairs
355.104 x 203.040 um, and the die with its margins is 355.968 x 206.280 um.

The frozen synthesis, with the round stage of section 9, has 29,083 um2 of
cells, so it fills the fixed core at 52.4%.

The pin edge of the lane faces the spine. Its six SRAMs stand along the
opposite edge, flush with the core edge and with their long side
perpendicular to it, in three pairs whose pin edges face each other across a
12 um channel. One macro of each pair is mirrored (MY) for this. A pair is
16.72 + 12 + 16.72 = 45.44 um wide. The pairs stand side by side, 1.08 um
apart, in one row of 138.5 um in the south-east corner of the core, flush
with its east edge, which leaves 216.5 um of logic west of the row. The
band between the SRAMs and the spine edge is 203.0 - 84.0 = 119.0 um deep.
The wrappers sit in the pin channels, the compute units west of the row and
in the band, and the port registers along the spine edge.

The SRAMs stand in one row because logic between spread pairs must cross a
pair above its M4 blockage, where the first global route of the lane
overflowed (run lane_grt_1). The row stands in a corner because, with the
row centred on the edge, the multiply-accumulate units were placed on both
sides of it, and the paths from the register file to the east side ran
through the pin channels and over the SRAMs. The global route gave those
nets up to five times the capacitance that placement estimated (run
lane_grt_15), and keeping the channels clear cost 170 to 270 ps of setup
after the placement repair (run lane_place_23).

The store's buses leave the pin channels northward and turn along the top
of the SRAM row, and the units west of the row reach the channels round its
upper west corner. Global placement therefore keeps a band 18 um deep above
the row, and 12 um wide beside its upper 24 um, at 40% of the usual cell
density. The band is a placement blockage of partial density that is
removed after global placement, so legalization and repair do not see it.
With the row centred, it cut the gcells over capacity after five and ten
rounds of the global route from 3,134 and 722 to 743 and 73, and the route
ended with none (runs lane_grt_7 and lane_grt_8).

6.2 Top
-------

The top is a strip of four columns and two rows of lanes, with the
horizontal spine between the rows. The lower row is placed R0 and the upper
row MX, so that every lane's pin edge faces the spine. Lane L stands in
column L div 2, in the lower row for even L. The size follows from the lane
and the channels.

* Width: west margin 12 + 4 lanes x 355.968 + 3 column channels x 10 +
  east margin 12 = 1,477.872 um. The lanes snap to the routing tracks,
  which makes the column channels 9.98 to 10.03 um.
* Height: south margin 4 + lane 206.28 + spine 12 + lane 206.28 + north
  margin 4 = 432.56 um, rounded up to 432.81 um (whole rows).
* Ratio: 1,478 / 433 = 3.4:1.
* Area: 639,638 um2, of which the lanes take 8 x 73,429 = 587,431 um2.

The strip is fixed at RTL freeze with the lane outline.

The lane origins (lower-left corners) are listed below.

======  ========  ============================  =============================
Column  x (um)    Lower row (R0, y = 4 um)      Upper row (MX, y = 222.28 um)
======  ========  ============================  =============================
0       12        lane 0                        lane 1
1       378.000   lane 2                        lane 3
2       743.952   lane 4                        lane 5
3       1109.904  lane 6                        lane 7
======  ========  ============================  =============================

The spine spans y = 210.28 to 222.28 um. The west margin and the west end of
the spine hold ``minv_axil_regs``, ``minv_clkdiv`` and the reset
synchronizers. The dispatcher and the weight read path belong at the spine
centre, with their pin registers at the north and south ends of the centre
channel (x = 733.97 to 743.95 um), through which the Gram bus enters and the
weight bus leaves. The strip has about 51,600 um2 of spine,
channels and margins.

The dispatcher had packed itself into the spine at x = 450 to 500 um, and at
a placement density of 0.35 it spreads along the spine instead (global route
of run top_grt_9). In the top of run top_clock_2 its column 3 valid
registers stand 240 to 310 um from the pins of lanes 6 and 7. The top's
synthesis on the main line has 6,403 cells, and the placement of run
top_clock_2 contains 11,275 cells in 1,560 um2 without fill and taps. These
three figures were read in run top_place_7.

East-west wiring of the top must stay in the spine, because top signals
cross the lanes only on M7, which runs north-south. Each half of the spine
carries one 195-bit response bus, the 108-bit Gram broadcast with a valid
and a credit for each lane, the requests, the control ring and the scan
chains of the lanes beyond. Each lane's Gram and weight pins are grouped
within about 100 um of its clock pin, which keeps the spine's wiring at the
taps.

6.3 Pins
--------

Every top pin is on the side that faces its partner in the SoC, as listed
below.

=====  ==============================  =====================================================  ====
Edge   Span                            Ports                                                  Pins
=====  ==============================  =====================================================  ====
North  centre, x = 699 to 713          ``gram_``                                              99
South  centre, x = 679 to 799          ``wreq_``, ``wgt_``                                    208
West   whole edge, ``clk`` at spine    ``clk``, resets, ``aclk_phase``, ``s_axi_``, ``irq``,  185
                                       ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
=====  ==============================  =====================================================  ====

The lane has 347 pins, all on its spine edge. The clock pin is at the middle
of that edge, so it lies opposite the column tap, 6 um away. The Gram and
weight pins, 315 of them, stand on every twelfth M5 track (0.576 um) within
about 100 um on either side of the clock pin. Packed on every fifth track
into about 60 um, they overflowed the top's global route in front of them
(run top_grt_9).

6.4 Power grid
--------------

The lane grid has M1 and M2 rails and M5 and M6 straps. The M5 straps cross
each SRAM to reach its M4 supply pins. The lane's supply pins are its M6
straps, and no lane supply goes above M6. The rows of the spine, channels
and margins use the same pattern. The top adds M7 straps over the whole
strip, which meet the lanes' M6 pins wherever they cross, and M8 and M9
above. The grid is fed on M9 at points on a 50 um pitch that stand for the
SoC's bumps, with several feed points under each bump pad.

7 Clock structure
=================

The ``clk`` pin is at the middle of the west edge, in line with the spine.
The lane clock pins face the spine at the column centres (x = 190, 556, 922
and 1,288 um), so the farthest tap is 1,288 um of wire from the pin. The
distances of the first plan, for a strip of 846 um, no longer hold.

The top clock is a trunk built by the project's own script rather than by
the balancing of the tree builder. Its buffers are placed by query along the
spine, at a spacing derived from the trunk's resistance and capacitance, and
it is pre-routed on M6 at three times the minimum width and twice the
spacing, on tracks reserved in the spine. Each column tap is reached over
the same length of wire, about 1,288 um, and the trunk itself carries no
delay chain. Each tap drives the clock pins of the two mirrored lanes of its
column and the spine registers near it. Spine registers that exchange data
with a lane are clocked from that lane's tap, so a lane boundary sees the
spread of one tap only.

The divider and the west-end ``clk`` registers are clocked from the branch
of the column 0 tap, not from the pin, because clocked near the pin they
would arrive about 495 ps ahead of the lanes' registers. Delay stages are
allowed on the branches to spine and west-end registers, so that those
registers arrive with the lanes' registers. The divider's clock is taken
early enough that its clock-to-output and the ``aclk`` tree bring the
``aclk`` registers to the arrival of their ``clk`` partners.

Inside a lane the flow builds the tree from the lane clock pin, with the
clock gates at the root level and the SRAM clock pins taken one level
early. After the tree the scan chains are reordered so that the flops of
one leaf follow each other (section 8.4). The lane's abstract carries its
measured insertion, so that the top balances to it.

The first pass kept the arrangement of the tree builder, which puts the SRAM
clock pins and the clock gates on a tree of their own, balanced against the
register tree with delay buffers (run lane_cts_1). With 20,825 flops in the
lane, against about 5,500 planned, that tree measured about 440 ps from the
lane clock pin at SS with placement parasitics. The top reached the lane
clock pins at 619 to 643 ps, and the flat insertion was 1,381 ps (runs
flat_final_1 and flat_final_2).

8 Budgets
=========

8.1 Port delays
---------------

A port delay is taken against the mean clock arrival at the port registers
of its interface. The SoC balances its own clock to that mean, so a port
register gains or loses only its own distance from the mean, which is within
half the skew limit. Every port register stands at its pins (Gram link
buffer and ``gram_ready`` at the north pins, weight output registers at the
south pins, AXI4-Lite registers at the west pins), so the wire between pin
and register is short. The weight request register is the exception. It
stands at the spine centre, about 213 um from its pins (section 2.5). The
block keeps the rest of the period, less the setup uncertainty, as listed
below.

===================================  ==========  ==========  =========================
Interface                            Period      Port delay  Inside the block
===================================  ==========  ==========  =========================
Gram link, weight requests, in       833 ps      330 ps      833 - 330 - 25 = 478 ps
Gram link, weight requests, out      833 ps      330 ps      478 ps
Weight data, out                     833 ps      375 ps      833 - 375 - 25 = 433 ps
AXI4-Lite and ``irq``, in and out    1,667 ps    900 ps      1,667 - 900 - 25 = 742 ps
===================================  ==========  ==========  =========================

The minimum port delay is zero, so hold at an input port register is met
inside the block.

8.2 Clock insertion and skew
----------------------------

The flat insertion of ``clk`` at SS is split as follows, for the strip of
1,478 um.

=========================================  ========
Share                                      Budget
=========================================  ========
Trunk, ``clk`` pin to column tap           310 ps
Column tap to lane clock pin               45 ps
Lane, lane clock pin to register or SRAM   230 ps
Margin                                     10 ps
Flat total                                 595 ps
=========================================  ========

The trunk's share follows from its length. Every tap is reached over about
1,288 um of wire. SLVT ``BUFx16f`` repeaters on M6 at three times the
minimum width (the kit's rule M6.W.3 forbids an even multiple) and twice
the spacing give about 0.24 ps/um, so the trunk takes 1,288 x 0.24 = 309 ps.
At 0.57 ps/um for a repeated M4 clock net the same length would take
734 ps (Iliamna-MINV Design Review, findings 10 and R1). The tap's share
covers its drive into two lane clock pins and its spine registers.

The extraction used by the flow and by sign-off does not reach that figure.
Its rules hold one width for M6, so the wide trunk is given the resistance
of a minimum-width wire (about 12.8 ohm/um), and its capacitance follows
the wires near it. With other nets' M4 and M6 kept 0.288 um from the trunk
it measures 0.10 fF/um and 0.29 ps/um at SS, against 0.40 ps/um with the
router's own spacing (runs top_clock_2 and top_clock_3). At 0.29 ps/um the
trunk takes about 373 ps, 63 ps above its share. The route of record keeps
other nets' M6 clear of the whole trunk and their M4 clear of its root run
only, because M4 keep-outs along the west half took spine tracks that the
lanes' pin fields need. The trunk then measures 0.32 ps/um, and the lane
clock pins are reached at 447 to 458 ps at SS (run top_route_13).

The lane share covers a tree from the lane clock pin to about 21,000 flops
and six SRAM clock pins, the farthest about 380 um of wire away (178 um
along the edge and 203 um deep), with the clock gates at the root level.
About six buffer levels are needed, so 230 ps is near the floor of the tree,
and the total has no margin beyond the 10 ps above. A smaller lane shortens
the strip and the trunk by about 21 ps for each 100 um. That is the lever
left after release 1.0.

The skew limit of 100 ps applies flat, per clock, over every register and
SRAM clock pin. Each lane's own spread, the early SRAM clock pins
included, is allotted 70 ps. The remaining 30 ps cover the differences between
the taps and between the lanes of a tap and its spine registers.

``aclk`` passes through the divider register, so its flat insertion from
the ``clk`` pin includes the divider's clock-to-output. Its limit of 714 ps
leaves 714 - 595 = 119 ps for the divider and its output buffer above the
``clk`` budget.

8.3 Static IR drop
------------------

The drops of the two levels add, so the 3% limit is shared between them.
A flop's clock pin costs about 1 fJ a cycle in the library, which gives
54 mW for 46,000 flops at 1.2 GHz, and the clock buffers and wire add about
30%. The logic is taken at 0.1 toggles per gate per cycle and 1.5 fJ per
toggle. The power that the grid must carry is estimated below at the
typical corner (0.7 V).

=====================================  ============
Part                                   Estimate
=====================================  ============
48 SRAMs at 3 mW                       144 mW
Clock of about 46,000 flops            70 mW
Logic of about 182,000 gates           33 mW
Total                                  about 250 mW
=====================================  ============

The total is about 350 mA at 0.7 V, fed at about 17 x 5 = 85 bump sites on
the 50 um pitch, about 4 mA at each site for each rail. The top grid carries
the whole current from the feed points down through M9, M8 and M7 to the
lanes' M6 pins. A lane draws about 30 mW (18 mW of SRAMs and about 12 mW of
logic and clock). Its current only goes from the M6 straps down to the
rails, because the top's M7 straps meet them all over the lane.

The Iliamna-MINV Design Review (finding 12) estimated about 2.2% for the top
and about 0.15% for a lane. The sign-off of the first full pass measured
1.20% at the top (run top_signoff_3, on the top of run top_route_5) and
0.86% in a lane at a cluster of clock buffers (run lane_signoff_2, on the
lane of run lane_route_4). The summed drop was 2.03% on VSS. Run
lane_signoff_5 measured the lane again at 0.86%. The split below follows the
measured figures and keeps the sum at 3%, as listed below.

==============================  =======  ========  ========
Level                           Share    At 0.7 V  Measured
==============================  =======  ========  ========
Top, bumps to lane pins         1.8%     12.6 mV   1.20%
Lane, pins to cells             1.2%     8.4 mV    0.86%
Sum                             3.0%     21.0 mV   2.03%
==============================  =======  ========  ========

Each level is analysed on its own, and a script adds the top's drop at each
lane's pins to that lane's own worst drop.

8.4 Hold buffers and threshold voltage
--------------------------------------

Hold buffers must stay under 10% of the cell area at each level. That is
about 3,130 um2 in the routed lane, which has 31,317 um2 of cells (run
lane_route_4), and about 190 um2 in the routed top, which has 1,909 um2 (run
top_route_5). The largest demand in a lane is the 828 SRAM inputs (6 x 138:
128 data, 8 address, write enable and enable), each with the macro's hold of
50 ps before derating. The SRAM clock pins are therefore taken one buffer
level above the wrapper registers, so that the macro's clock arrives earlier
than the arbiter registers that launch into it by that buffer's delay. The
lane size includes the remaining repair.

Scan shift paths are the other demand. The chains are stitched by location
at placement, before the tree exists, and about half of their links then
join flops of two leaf nets. The first tree of the frozen lane needed
14,955 hold buffers, nearly all on such links (run lane_grt_6). After the
tree each chain keeps its flops and ends, and its interior is reordered so
that the flops of one leaf follow each other. On the same tree this cut
the links between leaves from 10,960 to 1,490 and the shift links below
the hold margin of 15 ps from 7,183 to 3,404 (run lane_tree_4).

Synthesis maps to RVT cells. Timing repair may use LVT cells and, where they
do not close a path, SLVT cells, which must stay at or below 35% of the
cells at each level. The trunk's repeaters are SLVT and the clock buffers
below the taps LVT.

8.5 Throughput
--------------

At 320 MHz the 4 x 996-tone resource unit holds 3,984 tones. The estimator
sends no Gram for every second tone, which is interpolated, so an update has
1,992 Grams, 249 per lane. At 64 cycles per tone a lane needs 249 x 64 =
15,936 cycles, against 13.6 us x 1.2 GHz = 16,320 cycles for one symbol. The
Gram link needs the same 1,992 x 8 = 15,936 cycles at one beat per cycle, so
link and lanes are matched. The remaining 384 cycles must cover the latency
of the last Gram, from its last beat to its write-back. The workload run of
the testbench measures both figures (``FIGURE update_cycles`` and ``FIGURE
tone_cycles``).

9 RTL freeze
============

The RTL is frozen at the sources of the routed lane (run lane_route_4) and
the routed top (run top_route_5). In the store, the write-back register and
the weight buffer have one clock gate each. A gate per SRAM slice shortened
the lane's clock tree on placement, but that lane did not converge in
global route, so the gates are not part of the frozen RTL.

A later change of the RTL needs a reason from a report, a review or a
failing test, and its commit message gives that reason. Three such changes
have been made since run lane_route_4. The round stage of the
multiply-accumulate unit writes its increment as a prefix of AND gates,
because the worst paths of the placed lane ran through the ripple carry that
synthesis made of it (runs lane_place_15 to 17). The X format of the inverse
has 6 bits of headroom instead of 3, because some inverse entries of
well-conditioned Grams saturated (commit f432a0c). Three faults at the ports
are mended in the store, the done count and the dispatcher (commit aa1b7d9).
The bench has a run for each of these four faults that fails without its
mend. Every layout run before commit aa1b7d9 is of the earlier RTL. The
misses that such a change may address, such as the placed setup slack of the
lane and its size, are listed with their figures among the open items of the
sign-off configuration.
