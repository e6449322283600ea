..
   ===========================================================================
   integration.rst -- notes for integrating the block into the SoC
   ===========================================================================

==============================
Iliamna-MINV Integration Notes
==============================

1 Block
=======

Iliamna-MINV (``minv_top``) is a hard block in ASAP7 that stands between the
channel estimator on its north edge and the spatial equalizer on its south
edge. It contains eight hardened lanes (``minv_lane``) and, inside them, 48
``fakeram_256x128`` SRAMs. The core runs at 1.2 GHz on ``clk`` and the
AXI4-Lite slave at 600 MHz on ``aclk``, which the block divides from
``clk``. The ports and registers are given in the Iliamna-MINV Interface
Specification, and the floorplan, clocking and budgets are derived in the
Iliamna-MINV Design Plan.

The outlines are fixed settings of the flow. The placements are those of
the databases of record, which are the top of run top_route_5 and the lane
of run lane_route_4. Those databases, and every timing and layout figure in
these notes, were made from the RTL before the mends of commits f432a0c and
aa1b7d9 (Iliamna-MINV Design Plan, section 9). The mends leave the ports,
outlines and pins unchanged. The physical data of the block are listed
below.

====================  ===============================================================
Item                  Value
====================  ===============================================================
Die                   1,477.872 x 432.810 um, 639,638 um2
Core                  (0.216, 0.270) to (1,477.656, 432.540) um
Lanes                 eight of 355.968 x 206.280 um, four columns and two rows
SRAMs                 six ``fakeram_256x128`` in each lane, none in the top's own area
Routing layers        top M1 to M7, lanes M1 to M6
Signal pins           M4 on the west edge, M5 on the north and south edges
Supply pins           ``VDD`` and ``VSS`` on M9
====================  ===============================================================

The lanes are placed in four columns on either side of a 12 um horizontal
spine, the lower row R0 and the upper row MX, so that every lane's pins
face the spine. Lane L is placed in column L div 2, in the lower row when L
is even. The lane origins (lower-left corners) are listed below.

======  ===========  ==========================  ==============================
Column  x (um)       Lower row, y = 4 um (R0)    Upper row, y = 222.28 um (MX)
======  ===========  ==========================  ==============================
0       12.000       lane 0                      lane 1
1       378.000      lane 2                      lane 3
2       743.952      lane 4                      lane 5
3       1,109.904    lane 6                      lane 7
======  ===========  ==========================  ==============================

2 Pins
======

Every signal pin faces its partner in the SoC. The Gram link is on the north
edge, the weight requests and data on the south edge, and the clock, resets,
``aclk_phase``, AXI4-Lite slave, ``irq`` and scan ports on the west edge.
The east edge has no signal pin. The positions in the tables of this
section were read from the final database of run top_route_5, and each
gives the centre of a pin shape along the edge. The bits of a bus are not
in order along the edge, and the LEF view gives the position of each bit.

2.1 North edge
--------------

The north pins are M5 shapes of 0.024 x 0.084 um at y = 432.81 um, on a
0.144 um pitch, listed below.

====================  ==========  ===  ==================
Port                  Bits        Dir  x (um)
====================  ==========  ===  ==================
``gram_data``         [95:0]      in   698.988 to 713.100
``gram_ready``        1           out  712.668
``gram_sof``          1           in   712.812
``gram_valid``        1           in   712.956
====================  ==========  ===  ==================

2.2 South edge
--------------

The south pins are M5 shapes of 0.024 x 0.084 um at y = 0, listed below.

====================  ==========  ===  ==================
Port                  Bits        Dir  x (um)
====================  ==========  ===  ==================
``wgt_last``          1           out  678.972
``wgt_valid``         1           out  679.116
``wreq_tone``         [10:0]      in   679.260 to 740.316
``wgt_ready_tone``    1           out  679.836
``wreq_valid``        1           in   680.268
``wreq_ready``        1           out  680.412
``wgt_data``          [191:0]     out  680.556 to 798.924
====================  ==========  ===  ==================

2.3 West edge
-------------

The west pins are M4 shapes of 0.084 x 0.024 um at x = 0. The ``clk`` pin
is 0.4 um long and is placed at the spine's centre line. Thirty pins are
placed apart at the north-west corner. They are the top's scan inputs 32 to
35 and the 26 AXI4-Lite inputs that the block does not decode (address bits
1 and 0, data bits 31 to 12 and their strobes). The west pins are listed
below in the order of their lowest position.

===================  ===============  ===  ===================
Port                 Bits             Dir  y (um)
===================  ===============  ===  ===================
``s_axi_rresp``      [1:0]            out  185.196 to 216.732
``scan_out``         [35:0]           out  188.652 to 224.940
``s_axi_bresp``      [1:0]            out  192.972 to 214.716
``irq``              1                out  207.228
``scan_in``          [31:0]           in   207.372 to 225.372
``s_axi_arready``    1                out  207.516
``s_axi_araddr``     [11:2]           in   207.804 to 228.540
``s_axi_bready``     1                in   207.948
``s_axi_rdata``      [31:0]           out  208.236 to 227.676
``s_axi_wdata``      [11:0]           in   213.276 to 228.108
``s_axi_bvalid``     1                out  213.996
``s_axi_awvalid``    1                in   214.284
``s_axi_arvalid``    1                in   214.572
``axi_rst_n``        1                in   214.860
``s_axi_awready``    1                out  215.292
``s_axi_rvalid``     1                out  215.436
``aclk_phase``       1                out  215.580
``rst_n``            1                in   215.724
``s_axi_rready``     1                in   216.012
``clk``              1                in   216.300
``s_axi_awaddr``     [11:2]           in   217.020 to 227.964
``s_axi_wstrb``      [1:0]            in   217.308 to 217.596
``test_mode``        1                in   222.204
``scan_en``          1                in   222.348
``s_axi_wready``     1                out  228.252
``s_axi_wvalid``     1                in   228.396
``scan_in``          [35:32]          in   427.836 to 428.268
``s_axi_wstrb``      [3:2]            in   428.412 to 428.556
``s_axi_wdata``      [31:12]          in   428.700 to 431.436
``s_axi_awaddr``     [1:0]            in   431.580 to 431.724
``s_axi_araddr``     [1:0]            in   431.868 to 432.012
===================  ===============  ===  ===================

3 Supply
========

``VDD`` and ``VSS`` are brought out as M9 straps 1.6 um wide that run the
full height of the die, from y = 0.261 to 432.549 um. They alternate on a
5.4 um pitch and are listed below.

=======  ======  ===========================  ========================
Pin      Straps  First and last centre (um)   Pitch of one rail (um)
=======  ======  ===========================  ========================
``VDD``  136     x = 8.316 to 1,466.316       10.8
``VSS``  137     x = 2.916 to 1,471.716       10.8
=======  ======  ===========================  ========================

The grid below M9 is the top's own. M8 straps of the same width and pitch
run east-west below the M9 straps, and M7 straps cross the whole strip
north-south and land on the lanes' M6 supply straps wherever they cross. No
lane supply goes above M6.

The block's static IR-drop analysis feeds the M9 straps at points on a
50 um pitch that stand for the SoC's bumps, with several points under each
bump pad. The SoC must connect each rail at every point of that pitch,
because a sparser connection raises the drop beyond the block's share
(section 8.4). The drop of the SoC's own grid and package adds to it.

4 Clocks
========

``clk`` enters at the middle of the west edge, in line with the spine. The
top's trunk carries it along the spine to a tap at each column centre, and
each tap drives the clock pins of its two lanes and the spine registers that
exchange data with them. Each lane builds its own tree from its clock pin.
The insertion that results is given in the clock table (section 9).

``aclk`` is ``clk`` divided by two inside the block. The divide-by-two
register ``u_clkdiv.aclk_q`` drives the buffer ``u_clkdiv.u_aclk_buf``, at
whose output ``aclk`` is defined as a generated clock. The divider has no
reset. It runs whenever ``clk`` runs, through both resets and in scan
shift, and reaches its two-cycle sequence at the first ``clk`` edge from any
start state. ``aclk_phase`` is the output of a ``clk`` register of the
divider, high in the ``clk`` cycle that ends on a rising edge of ``aclk``.

The block does not drive ``aclk`` out. The SoC rebuilds it from its own
``clk`` with a register whose D input is ``aclk_phase``. That register rises
at the same ``clk`` edge as the block's ``aclk`` and has the same waveform,
and it is defined as a clock generated from ``clk`` divided by two. The
AXI4-Lite master and the interrupt input are clocked by the rebuilt clock.

Every port delay of the block (section 8.1) counts from the register of the
block nearest the mean clock arrival of the top's registers, which the SDC
view finds once the clocks are propagated. The SoC must balance its own
clock tree to that arrival. The mean late arrival at the top's registers is
an estimate from run flat_final_2 and is listed below.

=========  ==========  =============  =============
Clock      Registers   At SS (ps)     At FF (ps)
=========  ==========  =============  =============
``clk``    1,933       1,135.1        807.3
``aclk``   133         1,081.4        615.6
=========  ==========  =============  =============

5 Resets
========

Both reset pins are asynchronous and active low. Each one passes a
two-stage synchronizer into ``clk`` and one more register, which
synchronize its assertion and its release alike, so a reset takes effect at
the third or fourth ``clk`` edge after its pin changes. The pins may
therefore be driven from any clock domain of the SoC. Inside the block the
path from each reset pin to its synchronizer is held to one ``clk`` period
(833.34 ps), and it has no hold requirement.

At power-up the sequence below is followed.

1. ``rst_n`` and ``axi_rst_n`` are held low together, with ``test_mode`` and
   ``scan_en`` low, while ``clk`` starts. The divider and ``aclk_phase``
   start with ``clk``.
2. Both stay low for at least 16 ``clk`` cycles with ``clk`` running. The
   length covers the synchronizers (4 cycles), the registered stages that
   carry the core reset to the lanes (at most 7 cycles) and two ``aclk``
   edges.
3. The resets are released in either order. ``s_axi_awready``,
   ``s_axi_wready`` and ``s_axi_arready`` rise within 8 ``clk`` cycles of
   the release of ``axi_rst_n``, and ``gram_ready`` and ``wreq_ready``
   within 16 cycles of the release of ``rst_n``.
4. Software sets ``TONES`` if the update has other than 1,992 tones, and
   ``IRQ_ENABLE``. The estimator then starts the first update with
   ``gram_sof``.

Later, either reset can be asserted alone for the same minimum of 16
``clk`` cycles. What each one resets is given in the Iliamna-MINV Interface
Specification, section 7.2.

6 Scan and test
===============

The block has 36 scan chains, stitched by the flow, so they exist in the
netlist view only. In the RTL the top's ``scan_out`` bits are driven low.
Each lane chain passes two registers of the top on the way in and two on the
way out. The flop counts come from the scan shift simulation of the first
pass on the databases of record (runs lane_signoff_2 and top_signoff_3).
The chains are listed below.

=========  ==========================================  =========  ========  ================
Chains     Registers                                   Flops      Clock     ``scan_out``
=========  ==========================================  =========  ========  ================
0 to 31    lane L holds chains 4L to 4L+3, with four   5,632      ``clk``   as shifted in
           registers of the top                        each
32, 33     ``clk`` registers of the top                599 each   ``clk``   complemented
34         ``clk`` registers of the top                600        ``clk``   as shifted in
35         ``aclk`` registers of the top               133        ``aclk``  complemented
=========  ==========================================  =========  ========  ================

The scan flops of the library have an inverted output only, so every flop
inverts the data that it shifts, and a chain with an odd number of flops
returns its input complemented. The counts follow the netlist view, which
is the reference when the layout changes.

Scan shift is entered with ``test_mode`` and ``scan_en`` high and both reset
pins held high. ``test_mode`` bypasses the reset synchronizers, so the reset
pins act directly. ``scan_en`` opens every clock gate and selects the scan
path of every register, and the output registers are scan registers too, so
the ports carry scan data while it is high. ``clk`` runs at 100 MHz in
shift. The divider keeps running, so ``aclk`` runs at 50 MHz and chain 35
shifts once in every two ``clk`` cycles. The register behind ``aclk_phase``
is on a chain, so ``aclk_phase`` carries scan data during shift. The tester
takes the phase of ``aclk`` from ``aclk_phase`` while ``scan_en`` is low,
and the divider keeps that phase while ``test_mode`` is high. In shift every
port is constrained to 2,000 ps at most and 0 at least outside the block,
against its own clock.

7 Hand-off views
================

The views of both levels are built by ``make views`` into ``build/views/``
from the final databases (``6_final``) of the lane and the top. None of them
is kept in the repository. The target reads the databases as they stand and
never starts a stage of either flow. ``VIEWS_LANE_WORK`` and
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

7.1 Limits of the top's Liberty views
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
for a rising edge (run views_1). Neither arc should therefore be taken as
the block's insertion, which the clock table gives (section 9).

7.2 View check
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

8 Budgets
=========

Every timing figure of this section rests on the SRAM's typical view, through
the lane's Liberty views or the flat netlist, and is an estimate.

8.1 Block ports
---------------

The SoC side of each interface is given the port delays below, counted from
the block's mean clock arrival (section 4). The block keeps the rest of the
period, less the setup uncertainty of 25 ps. The minimum port delay is 0 on
every port, so hold at a port register is met inside the block.

====================================  =========  ==================  =================
Interface                             Period     Port delay (max)    Inside the block
====================================  =========  ==================  =================
Gram link and weight requests, in     833 ps     330 ps              478 ps
``gram_ready``, ``wreq_ready``, out   833 ps     330 ps              478 ps
Weight data, out                      833 ps     375 ps              433 ps
``aclk_phase``, out                   833 ps     330 ps              478 ps
AXI4-Lite and ``irq``, in and out     1,667 ps   900 ps              742 ps
====================================  =========  ==================  =================

8.2 Lane ports as the top sees them
-----------------------------------

``make budgets`` times the final top over the lane's Liberty views in the
functional mode, one corner a session, and writes the arrival and required
time at every lane pin into ``build/views/minv_lane_budgets.csv``.
``VIEWS_TOP_WORK`` names the top's work folder and ``BUDGETS_LANE_VIEWS``
the folder of the lane views that it was built with. Each port is reduced to
its worst bit over all eight lanes, for setup and for hold at SS and at FF,
and the file names that bit and the arrival at its lane's clock pin. Times
are in ps from the rising edge at the block's ``clk`` pin, with propagated
clocks. A setup required time therefore includes the capture edge at 833.3
ps. The required time of a lane input comes from the lane's own setup or
hold arc, and that of a lane output from the top's capture register back
through the spine.

The table below is taken from run budgets_1, which ran ``make budgets`` on
the top of run top_route_5 and the lane views of run lane_route_4 (30 s,
0.9 GB). It gives setup at SS and hold at FF, the corners at which each
check is tightest.

===================  ===  ====  ========  ========  =======  ========  ========  =======
Port                 Dir  Bits  SS setup  SS setup  SS       FF hold   FF hold   FF hold
                                arrival   required  setup    arrival   required  slack
                                                    slack
===================  ===  ====  ========  ========  =======  ========  ========  =======
``ctl_clear``        in   1     1,506.5   1,660.2   153.7    758.2     685.8     72.4
``gram_beat``        in   3     1,536.9   1,642.1   105.2    715.5     660.2     55.3
``gram_data``        in   96    1,593.1   1,644.6   51.5     702.6     648.6     54.0
``gram_parity``      in   1     1,533.5   1,655.5   122.0    697.0     639.5     57.5
``gram_slot``        in   8     1,507.3   1,652.9   145.6    704.7     638.4     66.4
``gram_sof``         in   1     1,516.7   1,647.7   131.0    708.1     636.9     71.2
``gram_valid``       in   1     1,501.1   1,667.3   166.2    723.8     639.8     84.0
``rst_n``            in   1     1,520.7   1,688.5   167.8    721.4     647.4     74.0
``scan_in``          in   4     1,555.3   1,743.8   188.5    729.5     674.8     54.6
``wreq_slot``        in   8     1,598.4   1,644.8   46.4     693.5     637.7     55.8
``wreq_valid``       in   1     1,680.6   1,636.8   -43.8    839.2     667.0     172.2
``gram_credit``      out  1     1,200.7   1,234.2   33.5     762.9     688.8     74.1
``scan_out``         out  4     1,145.9   1,398.9   253.0    714.6     753.8     -39.2
``sts_done``         out  1     1,230.2   1,489.2   259.1    755.8     674.8     81.0
``sts_done_parity``  out  1     1,215.3   1,572.2   356.9    742.0     700.4     41.6
``sts_idle``         out  1     1,194.6   1,190.2   -4.4     744.9     707.5     37.4
``sts_sat_count``    out  16    1,263.3   1,568.1   304.7    730.8     784.0     -53.2
``wgt_data``         out  192   1,297.8   1,325.6   27.8     766.5     771.3     -4.8
``wgt_last``         out  1     1,302.4   1,267.6   -34.8    788.5     608.6     179.9
``wgt_ready_tone``   out  1     1,300.7   1,263.8   -36.8    827.1     649.1     178.0
``wgt_valid``        out  1     1,311.2   1,328.3   17.0     792.2     647.2     145.0
===================  ===  ====  ========  ========  =======  ========  ========  =======

``scan_en`` and ``test_mode`` are held at 0 in the functional mode and have
no timing. The lane clock pins are reached at 540.3 to 637.9 ps at SS and
424.2 to 529.9 ps at FF, early to late. Hold at SS has at least 10.9 ps of
slack (``sts_sat_count``) and setup at FF at least 264.1 ps. The four setup
misses at SS and the three hold misses at FF lie on top paths to and from
the lanes and belong to the top's open slack (section 11).

8.3 Clock insertion
-------------------

The flat insertion of ``clk`` at SS is shared between the top and the lane as
the Iliamna-MINV Design Plan, section 8.2, derives it. The shares and the
measured figures are listed below.

==============================================  ========  =========================  ==================
Share                                           Budget    Measured at SS             Run
==============================================  ========  =========================  ==================
Top, ``clk`` pin to lane clock pin              355 ps    619.5 to 642.6 ps          flat_final_2
Top, scripted trunk with keep-out               355 ps    405 to 410 ps              top_clock_3
Top, M4 keep-out under the root run only        355 ps    447 to 458 ps              top_route_13
Lane, lane clock pin to register or SRAM        230 ps    391.7 to 738.4 ps          flat_final_2
Lane, hub tree of the frozen RTL (placed)       230 ps    308 to 396 ps              lane_grt_9
Margin                                          10 ps
Flat total, ``clk``                             595 ps    1,381.0 ps (FF 1,080.4)    flat_final_2
Flat total, ``aclk``                            714 ps    1,084.1 ps (FF 618.4)      flat_final_2
Skew, every register and SRAM clock pin         100 ps    506.0 ps (FF 584.2)        flat_final_2
==============================================  ========  =========================  ==================

Every figure of the table is an estimate. The top's share is the sum of
the trunk (310 ps) and the tap (45 ps) of the Iliamna-MINV Design Plan. The
lane figures of run flat_final_2 are the earliest and latest register of
each lane less that lane's clock pin, on the tree that the tree builder
arranged in the routed lane. The hub tree of run lane_grt_9 was routed
globally in run lane_grt_12 and in detail in run lane_drt_8, whose tree
has not yet been timed, so its figure uses placement parasitics. The trunk of run
top_clock_3 was timed on a route that kept 85 markers. The main line keeps
M4 out under the trunk's root run only, which freed the spine's M4 beside
the column 1 pin field. That trunk was timed on a route with 32 markers
before its repair (run top_route_13).

8.4 Static IR drop
------------------

The static drop of the block may reach 3% of the supply on each rail, from
the M9 feed points to the cells, at the typical corner and with 3 mW for
each SRAM. The drops of the two levels add, so the limit is split between
them as listed below with the measured drops.

==============================  ======  ========  ==================  ==================  ==============
Level                           Share   At 0.7 V  VDD measured        VSS measured        Run
==============================  ======  ========  ==================  ==================  ==============
Top, feed points to lane pins   1.8%    12.6 mV   1.082%              1.199%              top_signoff_3
Lane, pins to cells             1.2%    8.4 mV    0.855%              0.832%              lane_signoff_2
Sum                             3.0%    21.0 mV   1.937%              2.031%              both above
==============================  ======  ========  ==================  ==================  ==============

The top's worst drop is at the delay stages of a spine subtree at
(557.7, 216.3) um, and the lane's is at a clock buffer at (107.1, 57.2) um.
The sum is that of the project's check, which adds the top's drop at the
lane pins to the lane's own worst drop. Run lane_signoff_5 repeated the
lane's analysis against the revised share and read 0.86% and 0.83%. The
SRAM power is assumed, so every drop is an estimate.

8.5 Hold buffers and SLVT cells
-------------------------------

Hold buffers must stay under 10% of the cell area and SLVT cells at or
below 35% of the cells at each level. The shares measured by the project's
cell-mix check are listed below.

=====  ================================================  ===========  =========================
Level  Hold buffers, share of cell area                  SLVT cells   Run
=====  ================================================  ===========  =========================
Top    16.08% (3,941 buffers, 307.0 of 1,909.3 um2)      13.62%       top_route_5
Top    14.09%, scripted trunk, no GDS                    not read     top_clock_1
Top    14.58%, trunk repeaters at 185 um, no GDS         not read     top_clock_2
Lane   2.66%                                             22.21%       lane_route_4
=====  ================================================  ===========  =========================

The top's hold buffers miss the limit on each of the three databases above.
The lane's hold buffers and both SLVT shares pass.

9 Clock table
=============

The clock table gives the late arrival of the rising edge at every register
and SRAM clock pin from the ``clk`` pin, in the functional mode with
propagated clocks. ``make flat-timing`` writes it from the functional
sessions at SS and FF of the flat timing, which reads the final netlists and
SPEF of both levels with the kit's cell libraries and the SRAM's typical
view, and reduces each lane's SPEF as it is read. The lane clock pin column
gives the earliest arrival at a leaf pin on the clock net inside each lane,
and the flat rows cover every sink of the clock. The lanes have no ``aclk``
sink. Every figure of the table is an estimate. The table below is that of
run flat_final_2, on the lane of run lane_route_4 and the top of run
top_route_5.

=====  ======  ================  ===============  =======  ========  =======  =======
Clock  Corner  Instance          Lane clock pin   Sinks    Earliest  Latest   Spread
                                 (ps)                      (ps)      (ps)     (ps)
=====  ======  ================  ===============  =======  ========  =======  =======
clk    SS      ``g_lane[0]``     624.8            22,524   1,016.8   1,361.4  344.6
clk    SS      ``g_lane[1]``     624.8            22,524   1,016.8   1,361.4  344.6
clk    SS      ``g_lane[2]``     642.6            22,524   1,036.4   1,381.0  344.6
clk    SS      ``g_lane[3]``     640.0            22,524   1,033.2   1,377.8  344.6
clk    SS      ``g_lane[4]``     624.2            22,524   1,016.3   1,360.9  344.6
clk    SS      ``g_lane[5]``     623.2            22,524   1,015.0   1,359.6  344.6
clk    SS      ``g_lane[6]``     620.5            22,524   1,012.4   1,357.0  344.6
clk    SS      ``g_lane[7]``     619.5            22,524   1,011.2   1,355.8  344.6
clk    SS      top                                1,933    875.0     1,230.5  355.6
clk    SS      flat                               182,125  875.0     1,381.0  506.0
aclk   SS      top                                133      1,078.8   1,084.1  5.3
clk    FF      ``g_lane[0]``     505.1            22,524   741.3     1,049.3  308.0
clk    FF      ``g_lane[1]``     505.1            22,524   741.3     1,049.3  308.0
clk    FF      ``g_lane[2]``     535.0            22,524   772.4     1,080.4  308.0
clk    FF      ``g_lane[3]``     532.3            22,524   769.3     1,077.3  308.0
clk    FF      ``g_lane[4]``     492.2            22,524   728.4     1,036.4  308.0
clk    FF      ``g_lane[5]``     491.1            22,524   727.1     1,035.1  308.0
clk    FF      ``g_lane[6]``     489.1            22,524   725.2     1,033.2  308.0
clk    FF      ``g_lane[7]``     488.1            22,524   724.0     1,032.0  308.0
clk    FF      top                                1,933    496.2     906.0    409.9
clk    FF      flat                               182,125  496.2     1,080.4  584.2
aclk   FF      top                                133      613.0     618.4    5.3
=====  ======  ================  ===============  =======  ========  =======  =======

The specification allows 595 ps of flat insertion on ``clk``, 714 ps on
``aclk`` and a spread of 100 ps. The table misses all three at SS, and at FF
all but the ``aclk`` insertion of 618.4 ps. Run flat_final_1 wrote the same
table, and the clock rows of run flat_final_2 reproduce it.

10 Sign-off status
==================

Neither level is signed off. Each was taken through sign-off in groups for
memory, on the databases of record, and the project's own checks were run
on the same databases. The results are listed below.

==============  ==========================================================  ===========================  ===================================
Level           Passed                                                      Open or failed               Runs
==============  ==========================================================  ===========================  ===================================
Lane            lock, design, bench, coverage, structure, equiv,            slack, electrical, clocks,   lane_signoff_1 to lane_signoff_5
                crossings, placement, macros, grid, routing, power,         rtl
                corners, parasitics, sdc, constrained, exceptions, DRC,
                LVS, gatesim, goals, size and IR on the revised limits
Top             lock, design, bench, coverage, size, structure, equiv,      slack, electrical, clocks,   top_signoff_3 to top_signoff_5
                rtl, crossings, placement, macros, grid, routing,           DRC, levels
                parasitics, corners, sdc, constrained, exceptions, power,
                gatesim, IR, LVS, goals
Project checks  reset simulation, scan shift simulation, summed IR drop     hold buffers of the top,     first pass, flat_final_2, views_1
                                                                            flat timing, clock table,
                                                                            views check (5 items)
==============  ==========================================================  ===========================  ===================================

The lane's ``rtl`` failure belongs to the lane of run lane_route_4, which
was built from RTL older than the frozen one. On the frozen lane's netlist
at its global route every item of the check passes, with 22,428 of 22,428
registers proved equal (run lane_rtl_2).

The items below were not run or not judged.

* The top's DRC drew 1,303 of the die's 6,512 windows (run top_signoff_4),
  so the rest of the die was not checked.
* No whole sign-off run has judged either level's GDS in one piece, and
  ``make signoff`` has not been run as one command.
* The kit has no antenna rules and no LVS deck. Antenna is not applicable,
  and LVS traces metal and vias to the cells' and lanes' pins.
* Flat timing ran at SS and FF only, in both modes. The TT corner was not
  timed flat.
* The top's mutant analysis leaves out its equivalence proofs, which need
  more memory than the machine has. The mutant bars are met without them.
* The later databases have no sign-off. The databases of record stay those
  of runs lane_route_4 and top_route_5.

The state of the later runs is listed below.

========================  ==================================================================
Run                       State
========================  ==================================================================
lane_eco_1                no routed database written
lane_grt_12               ended at the global route
lane_drt_5, lane_drt_6    detailed routes stopped or could not be resumed
lane_drt_7                all rounds run to 943 violations, nothing written
lane_drt_8                routed database, GDS and views with 943 route markers, no sign-off
top_route_7, top_clock_2  no DRC
top_clock_3               route kept 85 markers
top_route_8               trial kept off the main line
top_clock_1               DRC of the GDS stopped after 95 minutes without a result
========================  ==================================================================

11 Open items
=============

The open items and their figures are listed below. Timing figures rest on
the SRAM's typical view and are estimates.

==========================  ==========================================================================  ===================
Item                        Figure                                                                      Run
==========================  ==========================================================================  ===================
Lane slack                  setup -764.3 ps at SS (6,136 endpoints, 733.3 ns in all), hold -245.7 ps    lane_signoff_2
                            on scan shift paths, pulse width -276.9 ps on 62 gated store clock pins
Lane slack, frozen RTL      -167.3 ps of setup (TNS -109.1 ns) and +1.3 ps of hold on the detailed      lane_swap_1
                            route, which kept 943 markers, and -87.1 ps after threshold-voltage swaps   lane_drt_8
Lane electrical             4,270 pins over the slew limit at SS (worst 2.20 ns), 20 over               lane_signoff_2
                            capacitance, ``scan_out[0]`` to ``[3]`` without a port buffer
Lane clocks                 clock slew 661.8 ps at TT on 267 gated store clock pins                     lane_signoff_2
Top slack                   setup -483.2 ps at SS (408 of 5,012 endpoints), output -39.0 ps at          top_signoff_3
                            ``wgt_data[142]``, hold -39.5 ps at SS and -186.7 ps at FF
Top slack, scripted trunk   setup -394.9 ps at SS at the cloned dispatcher gate enables and hold        top_clock_2
                            -26.0 ps at SS. The loads on the ungated clock gave -156.2 ps, but TNS      top_route_8
                            doubled and hold fell to -94.6 ps at FF, so that change was not taken
Top electrical              145 pins over the slew limit at SS (worst 3.06 ns at ``_8207_/A``),         top_signoff_3
                            ``scan_out[35]`` without a port buffer
Top clocks                  port-register skew 90.9 ps against 41.7 ps, clock slew 201.5 ps at TT       top_signoff_3
                            on 20 pins
Top DRC                     6 markers of rule M6.W.3 at the clock trunk in the windows drawn            top_signoff_4
Top levels                  the lane's own sign-off is open                                             lane_signoff_2
Clock insertion             ``clk`` 1,381.0 ps at SS against 595, ``aclk`` 1,084.1 ps against 714,      flat_final_2
                            spread 506.0 ps against 100
Flat timing                 setup -764.3 ps and hold -245.7 ps at SS, setup -406.9 ps and hold          flat_final_2
                            -252.6 ps at FF in func, hold -38.0 and -185.4 ps in shift
Hold buffers                top 16.08% of cell area against 10%                                         top_route_5
Top views                   no arcs on the AXI4-Lite ports and ``irq``, ``clk`` tree arcs with the      views_1
                            minimum above the maximum at SS and TT
==========================  ==========================================================================  ===================

The lane is about eight times its first estimate, and the clock insertion
of both levels together is about 2.3 times its budget. The work still open
includes a dispatcher change that raises neither the TNS nor the FF hold
(run top_route_8), a clean detailed route of the frozen lane, whose 943
markers lie mostly in one cluster of register-file logic (run lane_drt_8),
and a clean top route with the trunk keep-out (runs top_route_9 to
top_route_14).
