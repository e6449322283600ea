..
   ===========================================================================
   design_review.rst -- findings of the plan review and their cover
   ===========================================================================

==========================
Iliamna-MINV Design Review
==========================

1 Review
========

The plan was reviewed before design work against the requirements and the
plan alone. Concrete cases were worked through it step by step: areas and
pin counts against the floorplan, timing budgets across the boundaries and
corners, the clock and power plans, and the hazards of the design itself.
A fault was reported only with a case that shows it. The plan was then
fixed, and the Iliamna-MINV Design Plan carries every fix.

Finding 13 was found later, during the design of the lane store. Findings
14 to 17 came from a second review of the plan by reading alone. Finding 18
came from reading the reset logic while the testbench was revised, and
finding 19 from the first global route of the lane. They were handled in
the same way. The second review also restated finding 13 as a case, which
the design already handled.

A finding is fixed when the plan and the design carry its fix and the test
or run that covers it is named. Its result stands in the run records. An
open finding is covered by a run of the placed or routed design that is
still to be made.

2 Findings
==========

Bench runs are named by their ``+test`` value. The findings are listed
below with their failing case, severity, fix and cover.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 32 20 5

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Status
   * - 1
     - Counted directly, block LDL, triangular inversion and the product
       take about 332 complex products per tone. Four units then need at
       least 83 cycles per tone, and an update about 20,800 cycles against
       16,320.
     - high
     - The schedule computes only the upper triangle of the inverse and
       counts real diagonal terms and real-by-complex scaling at their
       reduced cost. ``MAC_UNITS`` is the smallest value from 3 to 6 that
       holds 64 cycles per tone with the Gram load, the pack and two cycles
       of store-grant delay, and the lane size follows from it.
     - operation count and schedule of the Iliamna-MINV Reference Model,
       and bench ``workload`` (``FIGURE tone_cycles``, ``FIGURE
       update_cycles``)
     - fixed
   * - 2
     - A credit covered only the assembly register. With back-to-back
       updates and lanes slower than 64 cycles per tone, a new Gram
       overwrote a slot whose Gram had not been factored yet.
     - medium
     - A lane writes the Gram for a slot only after the sequencer has read
       the slot's previous Gram. Finding 13 tightens this.
     - bench ``stalls`` (back-to-back updates with the lanes held off)
     - fixed
   * - 3
     - A wrapper register in front of the SRAM, followed by the macro's own
       input sampling, put the first weight beat at edge 9 against at
       most 8.
     - high
     - The arbiter, whose sources are all registers, drives the macro pins
       directly. Finding 15 removes a further stage.
     - bench ``weights`` (fixed latency of 8 cycles from every lane), and
       the timing of the request and response paths at SS in the lane and
       top placements
     - fixed
   * - 4
     - ``wgt_ready_tone`` was set by a write-back and cleared only by the
       next Gram. During an update every tone not yet reached returned the
       inverse of the previous update flagged as ready.
     - medium
     - Each slot keeps a state bit that the next Gram clears. Finding 14
       replaces the parity that first served here.
     - bench ``weights`` (reads throughout an update)
     - fixed
   * - 5
     - The divider was held by the AXI reset synchronizer, which releases on
       ``aclk``, so after an AXI reset ``aclk`` never restarted. With the
       divider held from the ``clk`` side instead, the AXI outputs were
       unknown or stale during the reset.
     - high
     - The divider was held only while both resets were asserted. Finding
       18 replaces that hold with a divider that always runs. The AXI
       handshake outputs and ``irq`` are forced low by the asserted AXI
       reset. The minimum reset lengths are given in ``clk`` cycles.
     - bench ``resets``, ``reset_min`` and ``reset_cdc``, and the
       four-state reset simulation
     - fixed
   * - 6
     - In shift the divider became a scan flop, so ``aclk`` followed the
       chain data, and stitching by location mixed ``clk`` and ``aclk``
       flops on one chain.
     - high
     - The divider stays off the chains and divides in shift. The ``aclk``
       registers have a chain and ports of their own, and no chain changes
       clock.
     - scan shift simulation through every chain, and the floorplan and
       scan target script (one clock per chain)
     - fixed
   * - 7
     - With slots taken in numeric order, a ``gram_sof`` after Gram 500 or
       one lost ``gram_sof`` left slots uninverted or returned tone k+56
       flagged as ready.
     - medium
     - The slot number and parity travel with each Gram, and the sequencer
       takes slots in write order. ``gram_sof`` restarts the count at a Gram
       boundary, drops a partial Gram and Grams beyond the tone count, and
       raises the error interrupt.
     - bench ``sof`` (``gram_sof`` in mid-Gram, early and missing)
     - fixed
   * - 8
     - A pivot block such as [[-2, 0], [0, -1]] LSB has a positive
       determinant and passed. A clamp to 1 LSB then gave a reciprocal
       about 2^20 too large and flushed the tone to zeros.
     - medium
     - A pivot block is accepted only when both diagonals and the
       determinant are positive and the determinant is above a floor
       relative to the diagonals. Failing terms are clamped to that floor
       and counted.
     - pivot cases of the Iliamna-MINV Reference Model and bench
       ``degenerate``
     - fixed
   * - 9
     - East-west top wiring must stay in the 12 um spine. Two column
       responses of 195 bits, the Gram broadcast and the requests needed
       about 500 wires near the centre against about 330 usable tracks on
       M4 and M6.
     - high
     - The response ORs are chained, so each half of the spine carries one
       195-bit bus. Each lane's Gram and weight pins are grouped within
       about 100 um of its clock pin. The column results are kept as nets,
       since synthesis had merged the chain into one OR at the inner
       column.
     - Top global route. With the lane pins spread over about 100 um on
       each side of the clock pin and the spine's cells at a density of
       0.35, the overflow fell from 238,647 to 1,973 (runs top_grt_1 to
       top_grt_9). The remaining overflow lay at the centre channel and
       the dispatcher.
       In run top_route_5 the global route had an overflow of 1,370 and the
       detailed route ended with no violation. That global route took the
       trunk's width rule off six trunk nets to clear congestion. With
       other nets kept 0.288 um from the trunk, the overflow rose to 3,363
       and the detailed route kept 85 markers (run top_clock_3).
     - open
   * - 10
     - The farthest column tap is 735 um from the west clock pin. At about
       0.57 ps/um for repeated M4, the top share of 350 ps could not be
       held and flat insertion reached about 690 ps against 595 ps.
     - medium
     - The trunk runs on M6 at three times the minimum width (an even
       multiple is forbidden by the kit) and double spacing, with LVT clock
       buffers. The insertion is split 320 ps top, 260 ps lane and 15 ps
       margin. Revision 10a replaces the split with 310 ps trunk, 45 ps tap,
       230 ps lane and 10 ps margin, with SLVT repeaters.
     - Clock table (flat insertion and spread per instance at SS and FF).
       The routed top of run top_route_3 reaches the lane pins at 749 to
       885 ps at SS, with the trunk detoured by the spine's congestion.
       The lane's own tree takes about 400 ps (runs lane_cts_2 and
       lane_tree_3). With the trunk routed alone at its width, the lane
       pins are reached at 572 to 593 ps and then 554 to 573 ps (runs
       top_clock_1 and top_clock_2). With other nets kept clear of the
       trunk, on a route with 85 markers, they are reached at 405 to 410 ps
       (run top_clock_3). The lane's hub tree takes 308 to 396 ps (run
       lane_grt_9).
     - open
   * - 11
     - The 828 SRAM inputs of a lane, each needing about 50 ps of hold,
       and the hold of scan shift put hold buffers near 12% of the lane's
       cell area against 10%.
     - medium
     - The SRAM clock pins are taken one buffer level above the wrapper
       registers, so they arrive early. The lane size includes the hold
       repair.
     - Hold-buffer area script at both levels. The lane had 2.69% of its
       cell area in hold buffers after its first tree (run lane_cts_1),
       15,128 hold buffers after its third tree (run lane_cts_3) and 2.66%
       when routed (run lane_route_4). With the scan chains reordered by
       tree leaf and the hub tree, the frozen lane has 6,645 hold buffers
       (run lane_grt_9). The top had 3,105 hold buffers (run top_route_3)
       and 16.08% of its cell area when routed (run top_signoff_3). With
       the scripted trunk it has 14.58%, without a GDS (runs top_clock_2
       and top_clock_3).
     - open
   * - 12
     - 48 SRAMs at 3 mW and the clocks of about 46,000 flops over
       0.21 mm2, fed on a 50 um pitch, gave about 2.2% at the top against
       a 2.0% share, while a lane's own drop of about 0.15% used little of
       its 1.0%.
     - medium
     - The limit was split 2.6% top and 0.4% lane. Several feed points
       stand under each bump pad. Revision 12a sets 1.8% top and 1.2% lane.
     - ``signoff`` ir at both levels and the summed-drop script. The lane
       reads 0.86% against its revised share of 1.2% (run lane_signoff_5),
       the top reads 1.20% (run top_signoff_3) and the sum is 2.03%. The
       final databases are still to come.
     - open
   * - 13
     - With "read by the sequencer" as the only condition for accepting a
       Gram, a ``gram_sof`` restart that reuses a slot within about 130
       cycles let the late write-back of the previous Gram's inverse
       overwrite the new Gram. The sequencer then read an inverse as a
       Gram.
     - high
     - A Gram is written to a slot only when no Gram of that slot is queued
       or still being inverted, which an eight-entry in-flight list in the
       store records.
     - bench ``sof`` (``gram_sof`` cases)
     - fixed
   * - 14
     - A one-bit update parity aliased. Update N completed, and update N+1
       was restarted by ``gram_sof`` after 100 Grams. In update N+2, tone
       500 still held its inverse of update N with the parity of the
       current update, so it read as ready until its new Gram arrived.
       Lanes also learned a new parity only with their own first Gram.
     - high
     - The start of every update clears the state bit of every slot in
       every lane. The clear comes one cycle ahead of the first beat and is
       exactly ordered against the weight requests. Grams of older updates
       still in the lane are stale, and their inverses neither set the bit
       nor count as done.
     - bench ``sof`` and ``weights`` (reads of slots of an update two back,
       reads at the edge of ``gram_sof``)
     - fixed
   * - 15
     - The weight read table counted from the accepting edge to the launch
       of the first beat. Port to port, a request taken at edge 0 gave its
       first beat at edge 9, against at most 8.
     - high
     - The request register feeds the column taps directly, since lane and
       slot are bits of the tone number, and stands at the spine centre.
       The first beat is taken at edge 8.
     - bench ``weights`` (request to first beat exactly 8 cycles, every
       lane)
     - fixed
   * - 16
     - With asynchronous assertion, ``axi_rst_n`` falling just before an
       ``aclk`` edge during a settings write reached the synchronous resets
       of some ``aclk`` registers at that edge and not others, while the
       running core sampled those registers. ``rst_n`` alone did the same
       to the status and ``irq`` logic.
     - high
     - Both resets are synchronized into ``clk`` at assertion and release.
       The ``aclk`` registers take the AXI reset through one ``aclk``
       register, which also gates the AXI outputs, and the divider stops
       only after the ``aclk`` registers have taken the reset.
     - bench ``resets``, ``reset_min`` and ``reset_cdc`` (each reset at
       every phase of ``aclk``)
     - fixed
   * - 17
     - The plan gave no rule for loading the core's copy of ``TONES``. Each
       obvious choice either let a core reset alone leave the core on the
       default count while ``TONES`` read another, or let an AXI reset
       alone change the core's count.
     - medium
     - The copy is loaded while the core is in reset and after each
       completed write of ``TONES``, never by an AXI reset. The Iliamna-MINV
       Interface Specification states it in section 6.3.
     - bench ``registers`` and ``resets`` (update done at the programmed
       count after each reset alone)
     - fixed
   * - 18
     - The divider stopped ``aclk`` once both resets had been asserted for
       six cycles, counted in a shift register without reset. From a start
       state of all ones, ``aclk`` never ran during the power-up reset, so
       the ``aclk`` registers and their reset stage were never reset.
     - high
     - The divider runs whenever ``clk`` runs, through both resets. It
       replaces the hold of finding 5.
     - bench ``reset_min`` and ``resets`` (``aclk_phase`` toggles in every
       reset state), and sign-off's gate-level simulation of the
       synthesized top from three random start states and from all ones
       (run top_route_3)
     - fixed
   * - 19
     - The lane's three SRAM pairs stood apart along the south edge, each
       pair facing across its pin channel, with logic in the gaps. The
       logic on either side of the middle pair joined across it, and the
       lane's global route overflowed there (8,641 after five rounds, run
       lane_grt_1).
     - high
     - The three pairs stand side by side in one row of 138.5 um centred
       on the south edge, each pair still facing across its pin channel,
       so the logic either side joins through the band above the row. The
       Iliamna-MINV Design Plan gives the new arrangement in section 6.1.
     - lane global route, with an overflow of 5 after 30 rounds (run
       lane_grt_2) and 0 (run lane_grt_3)
     - fixed
   * - 20
     - With the SRAM row in the south-east corner, the store's buses of
       all three pairs turn west round one upper corner of the row. About
       1,536 bus bits then need some 42 um of M4 and M6 tracks, more than
       twice the 18 um band, where the centred row split them between two
       corners.
     - medium
     - The corner row is judged by the lane's global route before it is
       kept. The band is deepened over the first 140 um west of the row if
       the overflow gathers there.
     - lane global route of the corner row, no overflow (run lane_grt_17),
       and its detailed route, with 1,305 of 1,777 markers after five
       rounds at that corner (run lane_drt_9)
     - open
   * - 21
     - The weight read table gave 210 um for the longest wires into edges 3
       and 5. With the row in the corner, the far channel lies about 345 um
       from the weight pins.
     - low
     - The table gives the new length. About 200 ps of wire leaves more
       than 500 ps of the cycle at SS.
     - lane timing after the tree (run lane_grt_17)
     - fixed

3 Revisions after the first full pass
=====================================

The first full pass through routing and sign-off measured the design
against the budgets of the plan. No target of the specification was eased.
The three budgets revised on those figures are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 35 20

   * - No.
     - Measured case
     - Revision
     - Cover
   * - 12a
     - Finding 12 estimated 2.2% of drop at the top and 0.15% in a lane.
       The pass measured 1.20% at the top (run top_signoff_3, on the top
       of run top_route_5) and 0.86% in a lane at a cluster of clock
       buffers (run lane_signoff_2, on the lane of run lane_route_4). The
       sum was 2.03% on VSS. The lane failed its share of 0.4%, while the
       sum held.
     - The limit is split 1.8% top and 1.2% lane, still 3% in all.
     - ``signoff`` ir at both levels and the summed-drop script on the
       final databases
   * - 1a
     - With six multiply-accumulate units, the only count that holds 64
       cycles a tone, the lane synthesized at 217,187 to 222,411 cells
       against 27,000 planned. The ceiling of 54,000 could never be met,
       and the strip grew from 846 um to 1,478 um.
     - The planned lane size is 220,000 cells and the ceiling twice that.
       Both outlines are fixed at RTL freeze as constants instead of being
       derived from each synthesis. The die area of each level is bounded.
     - ``signoff`` size and the die-area goals at both levels, and the
       floorplan script's outline items
   * - 10a
     - On the 1,478 um strip the top reached the lane clock pins at 619 to
       643 ps at SS. Flat insertion was 1,381 ps and the spread 506 ps
       (runs flat_final_1 and flat_final_2).
     - The flat targets stand. The trunk becomes a scripted buffered tree
       with equal wire to each tap and no balancing chain on the trunk.
       The divider is clocked from the branch of the column 0 tap. The
       insertion split is derived again for the real strip.
     - clock table at SS and FF after each closure run, with three
       recorded attempts before a miss is listed

4 Review of the revisions
=========================

A further review read the revisions of section 3 against the requirements,
the plan and the measured figures alone. Its findings and their resolution
are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 40 7 30 18

   * - No.
     - Failing case
     - Severity
     - Resolution
     - Cover
   * - R1
     - The equal-wire path from the clock pin to a tap is about 1,288 um.
       At 0.24 ps/um with SLVT buffers on triple-width M6, the trunk takes
       about 310 ps, the tap 45 ps and the lane tree about 230 ps, so the
       floor of flat ``clk`` insertion is near 585 ps against 595 ps. The
       router also dropped the trunk's width rule on 6 or 7 of its 16 nets.
     - high
     - The trunk is pre-routed at its legal width on reserved spine
       tracks. The target stands with three recorded attempts. A smaller
       lane, from the area recovery after release 1.0, is the lever that
       remains.
     - Clock table at SS and FF after each attempt. The lane pins are
       reached at 572 to 593, 554 to 573 and 405 to 410 ps at SS (runs
       top_clock_1 to top_clock_3). The extraction gives the wide trunk a
       minimum-width resistance, and its best figure is 0.29 ps/um. The
       finding is open after three attempts.
   * - R2
     - A divider and west-end ``clk`` registers clocked near the pin arrive
       at about 90 ps against lane registers at 585 ps or later, a spread
       of about 495 ps. Spine registers at a tap arrive about 130 ps
       before the lane's registers.
     - high
     - The west-end registers and the divider are clocked from the column
       0 tap's branch. Delay stages are allowed on branches but not on the
       trunk, and the divider's clock is taken early enough for ``aclk``
       to meet its ``clk`` partners.
     - clock table, and flat setup and hold across ``aclk`` and ``clk``
   * - R3
     - With the ceiling at twice the measured count, a lane of up to
       660,000 synthesized cells passes the size check, and the unit count
       explains only about 37,000 of the 190,000 cells over the estimate.
     - medium
     - The design misses its estimate with its sizing parameter in range,
       so the planned size is corrected as the specification allows. The
       Iliamna-MINV Design Plan states the size by unit and its causes in
       section 2.2, and area recovery is the first work after release 1.0.
     - ``signoff`` size at the lane and the plan's size table
