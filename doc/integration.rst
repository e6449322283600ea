..
   ===========================================================================
   integration.rst -- notes for integrating the block into the SoC
   ===========================================================================

==============================
Iliamna-MINV Integration Notes
==============================

1 Block
=======

Iliamna-MINV (``minv_top``) is a hard block of 1,452 x 425 um in ASAP7 that
stands between the channel estimator on its north edge and the spatial
equalizer on its south edge. It contains eight hardened lanes (``minv_lane``)
and 48 ``fakeram_256x128`` SRAMs. The core runs at 1.2 GHz on ``clk`` and
the AXI4-Lite slave at 600 MHz on ``aclk``, which the block divides from
``clk``. The ports and registers are given in the Iliamna-MINV Interface
Specification, and the floorplan, clocking and budgets in the Iliamna-MINV
Design Plan.

2 Hand-off views
================

The views of both levels are built by ``make views`` into ``build/views/``
from the final databases (``6_final``) of the lane and the top. None of them
is kept in the repository. The target reads the databases as they stand and
never starts a stage of either flow, and ``VIEWS_LANE_WORK`` and
``VIEWS_TOP_WORK`` name the work folders of another run. The views are
listed below.

=======  =====  ===========  =================================================  ======================================================
View     Level  Corners      File in ``build/views/``                           Built by
=======  =====  ===========  =================================================  ======================================================
GDS      lane   all          ``minv_lane.gds``                                  copy of the lane flow's GDS
GDS      top    all          ``minv_top.gds``                                   copy of the top flow's GDS, eight lanes merged
LEF      lane   all          ``minv_lane.lef``                                  ``write_abstract_lef`` in ``flow/lane/abstract.tcl``
LEF      top    all          ``minv_top.lef``                                   ``write_abstract_lef`` in ``flow/top/abstract.tcl``
Liberty  lane   SS, FF, TT   ``minv_lane_ss.lib``, ``_ff.lib``, ``_tt.lib``     ``write_timing_model`` in ``flow/lane/abstract.tcl``
Liberty  top    SS, FF, TT   ``minv_top_ss.lib``, ``_ff.lib``, ``_tt.lib``      ``write_timing_model`` in ``flow/top/abstract.tcl``
Netlist  lane   all          ``minv_lane.v``                                    ``write_verilog`` in ``flow/common/final_netlist.tcl``
Netlist  top    all          ``minv_top.v``                                     ``write_verilog`` in ``flow/common/final_netlist.tcl``
SPEF     lane   SS, FF, TT   ``minv_lane_ss.spef``, ``_ff.spef``, ``_tt.spef``  copy of the lane flow's extraction
SPEF     top    SS, FF, TT   ``minv_top_ss.spef``, ``_ff.spef``, ``_tt.spef``   copy of the top flow's extraction
SDC      lane   func, shift  ``minv_lane.func.sdc``, ``minv_lane.shift.sdc``    sign-off SDC, project files written in
SDC      top    func, shift  ``minv_top.func.sdc``, ``minv_top.shift.sdc``      sign-off SDC, project files written in
=======  =====  ===========  =================================================  ======================================================

The corners are those of the kit's libraries: SS at 0.63 V and 100 C, FF at
0.77 V and 0 C, and TT at 0.70 V and 25 C. Each Liberty view is written in
an OpenROAD session with its own corner alone, from the final database with
propagated clocks and its extracted parasitics. The constraints are the
level's functional SDC without the port driving cell, which
``write_timing_model`` would otherwise count into every arc. The top's views
time each lane through the lane's Liberty view of the same corner and hold
``scan_en`` at 0, as functional sign-off does.

The kit's extraction has one rule set for every corner, so the three SPEF
files of a level hold the same extraction of the final database. The
netlists leave out taps, fillers and decaps, which have no timing view, as
the flow's own final netlist does. The SDC views are the sign-off
constraints of each mode with the project files that they source (the
lane's flow constraints and the derates) written in. They still source
``/opt/signoff/sdc.tcl`` of the sign-off installation, whose
``at_mean_arrival`` counts the port budgets from the level's mean clock
arrival.

The kit has no layout for ``fakeram_256x128``, so both GDS views reference
the macro by name and hold nothing inside it. The SRAM has a typical timing
view only, which is derated by 10% at every corner, so every timing figure
that rests on it is an estimate. This includes the arcs of the lane's
Liberty views and of the top's, which contain the lanes.

2.1 Limits of the top's Liberty views
-------------------------------------

The top's Liberty views carry no arcs on the AXI4-Lite ports and ``irq``.
``write_timing_model`` makes arcs only to clocks that are defined on a port,
and ``aclk`` is generated inside the block (section 4). Until the views
carry that interface, it can be timed from the netlist, SPEF and SDC views.

The clock tree arcs of ``clk`` in the top's views are not consistent at SS
and TT, where the minimum exceeds the maximum. The rising edge reads
796.7 ps against 598.4 ps at SS and 583.4 ps against 533.6 ps at TT. With
the same libraries, constraints and parasitics, OpenSTA reports a latency of
537.6 to 1,222.0 ps at SS from ``clk`` to the top's registers and lane pins
for a rising edge. Neither arc should therefore be taken as the block's
insertion, which the clock table gives.

2.2 View check
--------------

``make views-check`` reads every view once against its final database. It
prints PASS or FAIL for each item below and ends with exit status 1 on any
failure or on a file that it cannot read.

======  ============================  ==========================================================================
Item    Views                         Requirement
======  ============================  ==========================================================================
pins    LEF, Liberty, netlist, SPEF   names, directions and count of the database's ports, supply pins only in LEF
size    LEF, GDS                      LEF ``SIZE`` and the box of the single GDS top cell equal to the die
lanes   top GDS                       as many ``minv_lane`` cells of the lane's die as the database places
arcs    Liberty                       ``clk`` a clock with both clock tree arcs, setup and hold to ``clk`` on one
                                      input and a clock-to-output arc on one output of each interface
clock   Liberty                       minimum clock tree arc of ``clk`` not above the maximum
corner  Liberty                       nominal voltage of the view's corner
ports   SDC                           every ``get_ports`` pattern matches a port, no project file sourced
======  ============================  ==========================================================================

``make views-check-case`` runs the check with a copy of the lane's LEF view
that lacks the pin ``gram_valid`` and is 200 um high, and it must fail on
both items of the lane's LEF.

3 Pins
======

The Gram link (``gram_``) is on the centre third of the north edge. The
weight requests and data (``wreq_``, ``wgt_``) are on the centre third of
the south edge. The clock, both resets, ``aclk_phase``, the AXI4-Lite slave,
``irq`` and the scan ports are on the west edge, with ``clk`` at its middle.
The spans and pin counts are given in the Iliamna-MINV Design Plan,
section 6.3.

4 Clocks
========

The SoC's clock tree must take the ``clk`` pin as a sink whose insertion
equals the block's mean insertion at its port registers, which the clock
table lists. The SoC registers on the Gram link and the weight port then see
the clock at the same time as the block's port registers, which is what the
port delays assume (Iliamna-MINV Design Plan, section 8.1).

The block does not drive ``aclk`` out. The SoC rebuilds it from its own
``clk`` with a register whose D input is ``aclk_phase``. The register's
output rises at the same ``clk`` edge as the block's ``aclk`` and has the
same waveform, and it is defined as a clock generated from ``clk`` divided
by two. While both resets are asserted, ``aclk_phase`` is 0, so the rebuilt
clock stops at 0 together with the block's own. The AXI4-Lite master and the
interrupt input are clocked by the rebuilt clock, balanced to the block's
mean ``aclk`` insertion at its AXI4-Lite port registers.

5 Resets
========

Both reset pins are asynchronous and active low. The block synchronizes each
one into every domain that uses it, so they may be driven from any clock
domain of the SoC. At power-up the sequence below is followed.

1. ``rst_n`` and ``axi_rst_n`` are held low together, with ``test_mode`` and
   ``scan_en`` low, while ``clk`` starts.
2. Both stay low for at least 16 ``clk`` cycles with ``clk`` running
   (Iliamna-MINV Interface Specification, section 7.2). ``aclk`` and
   ``aclk_phase`` stay at 0 meanwhile.
3. The resets are released in either order. ``s_axi_awready``,
   ``s_axi_wready`` and ``s_axi_arready`` rise within 8 ``clk`` cycles of
   the release of ``axi_rst_n``, and ``gram_ready`` and ``wreq_ready``
   within 16 cycles of the release of ``rst_n``.
4. Software sets ``TONES`` if the update has other than 1,992 tones, and
   ``IRQ_ENABLE``. The estimator then starts the first update with
   ``gram_sof``.

Later, either reset can be asserted alone for the same minimum length. What
each one resets is given in the Interface Specification, section 7.2.

6 Supply
========

``VDD`` and ``VSS`` are brought out on M9. The block's static IR-drop
analysis feeds them at points on a 50 um pitch that stand for the SoC's
bumps, with several points under each bump pad. The SoC must connect its
supply at every point of that pitch. A sparser connection raises the drop
beyond the block's limit.

The block's static drop is at most 3% of the supply on each rail, from the
M9 feed points to the cells, at the typical corner and with 3 mW for each
SRAM. The top's grid has 2.6% of it, from the feed points to the lane pins,
and each lane 0.4%, from its pins to its cells. The drop of the SoC's own
grid and package comes on top. The planned power of the block is about
250 mW (Iliamna-MINV Design Plan, section 8.3).

7 Scan
======

The block has 36 scan chains, listed below. They are stitched by the flow,
so they exist in the netlist view only. In the RTL ``scan_out`` is driven
low.

=========  ===========================================  ========
Chains     Registers                                    Clock
=========  ===========================================  ========
0 to 31    lane L holds chains 4L to 4L+3               ``clk``
32 to 34   ``clk`` registers of the top                 ``clk``
35         ``aclk`` registers of the top                ``aclk``
=========  ===========================================  ========

In shift ``scan_en`` and ``test_mode`` are high, ``clk`` runs at 100 MHz
and the divider keeps running, so ``aclk`` runs at 50 MHz and chain 35
shifts once in every two ``clk`` cycles. ``test_mode`` bypasses the reset
synchronizers, so the reset pins act directly and are held high during
shift. The register behind ``aclk_phase`` is itself on a chain, so
``aclk_phase`` carries scan data during shift. The tester takes the phase of
``aclk`` from ``aclk_phase`` while ``scan_en`` is low, and the divider keeps
that phase while ``test_mode`` is high.

The scan flops of the library have an inverted output only, so every flop
inverts the data that it shifts. A chain with an odd number of flops returns
its input complemented, and the number of flops in each chain is taken from
the netlist view.

8 Open items
============

The block is not signed off yet. See the README's table of targets.
