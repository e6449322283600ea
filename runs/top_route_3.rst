..
   ===========================================================================
   top_route_3.rst -- first sign-off runs of the routed top
   ===========================================================================

===============================================
Runs top_signoff_1 and top_route_3: routed top
===============================================

Sign-off was run on the routed top of run top_route_2 (every check but the
mutants, ``so_top_full``), and then on a new route of the top (run
top_route_3, ``so_top_r4``) after two faults that the first run exposed
were fixed. Both runs give the top's first figures from a final netlist.

1 First sign-off run
====================

The run on top_route_2 failed to read the final netlist::

    ERROR: Cannot add cell `\clk_delay_0_0' because a signal with the same
    name was already created

The trunk and delay-stage scripts named each clock net after the buffer
that drives it. A Verilog netlist can't hold a wire and an instance of one
name, so equivalence, structure, crossings, power and the final gate
simulation could not run, and the extraction left 365 clock nets without
parasitics. The trunk nets were among them, so the trunk read 17 ps a
piece in an earlier reading of this route, which was wrong. The nets now
take the buffer's name with ``_net`` (commit 7d23e4d).

The lane views of that run came from the placed lane, whose clock pin
carries the pin capacitance of every register (9,257 fF), so the slews and
slack of the first run say nothing about the top. The top flow replaces
that pin load for its own work, and sign-off reads the views as given. The
views are now written from the lane after its tree (``lane_views_cts2``,
from run lane_cts_2, pin load 25.9 fF, insertion 542 to 573 ps in the
arcs).

2 Route
=======

Run top_route_3 took the top from synthesis to the final database at
commit 7d23e4d with the new views, on four threads, in 78 minutes. The
figures are compared below with run top_route_2.

=====================================  =================  =================
Item                                   top_route_2        top_route_3
=====================================  =================  =================
Hold buffers after the tree            3,453              3,105
Delay buffers of the subtrees          not read           316
Global-route overflow                  7,186              7,433
Detailed-route violations              275                204 (182 M6 shorts)
Lane clock pins at SS, after the tree  605 to 611 ps      619 to 626 ps
Lane clock pins at SS, routed          not read           749 to 885 ps
Spine registers at SS, routed          not read           1,190 to 1,590 ps
Final setup / hold at SS (flow)        not read           -475.8 / -533.7 ps
=====================================  =================  =================

The routed trunk reads 68 to 152 ps a piece of about 183 um, and the tap
buffer 141 ps into its two lanes, where the placement estimate put the
lane pins at 619 to 626 ps::

     2   28.3   15.4   21.2   26.4 ^ clk_trunk_root_0/Y (BUFx16f_ASAP7_75t_SL)
     1   35.8   21.9   68.2   94.6 ^ clk_trunk_root_1/Y (BUFx16f_ASAP7_75t_SL)
     1   48.4   26.6   95.9  190.5 ^ clk_trunk_root_2/Y (BUFx16f_ASAP7_75t_SL)
     2   37.7   36.4  152.3  342.8 ^ clk_trunk_root_3/Y (BUFx16f_ASAP7_75t_SL)
     1   33.2   25.9   90.5  433.3 ^ clk_trunk_west_0/Y (BUFx16f_ASAP7_75t_SL)
     2   37.9   23.7   81.0  514.3 ^ clk_trunk_west_1/Y (BUFx16f_ASAP7_75t_SL)
     1   39.1   26.2  124.3  638.6 ^ clk_trunk_column0_0/Y (BUFx16f_ASAP7_75t_L)
     7   56.9   64.1  141.4  780.0 ^ clk_tap_0/Y (BUFx16f_ASAP7_75t_L)

The trunk gets its double-width rule only ahead of the detailed route. In
the spine, whose horizontal layers the global route already overfills
(M2 2,662, M4 1,167 and M6 2,744 of the overflow), the wider wires do not
fit, and the detailed router takes the trunk and other spine nets over
the lanes' M6 (the shorts with the lanes' VDD straps at y = 179 to 190 and
236 to 253 um in column 1). The spine subtrees were balanced on the
estimate, so the routed spine registers and lane pins no longer line up
(spread up to 258 ps in column 1).

3 Sign-off of the route
=======================

The sign-off run of top_route_3 covered every check but the mutants
(views ``lane_views_cts2``). Its items are summarized below.

===============================================  =========================================================
Result                                           Checks
===============================================  =========================================================
Pass                                             lock, design, bench, coverage, size, exceptions,
                                                 constrained, sdc, goals
Pass, with a pending row that is now too wide    equiv, rtl, placement, macros, grid, antenna, corners,
                                                 parasitics
Open                                             structure (2 constant outputs and 26 unread AXI4-Lite
                                                 inputs not listed), crossings (a shift-mode entry that
                                                 matches nothing), slack, clocks, electrical, routing
                                                 (204 violations), gatesim, drc, lvs, power, ir, levels,
                                                 record
===============================================  =========================================================

The worst slack at SS was -570 ps setup (``gram_valid`` to the enable of
a cloned skid-buffer clock gate), -272 ps at the ``gram_ready`` output and
-169 ps hold (``gram_data`` into the skid register). Port-register skew was
218 ps against 41.7 ps, and 191 pins were over the slew limit (worst
2.9 ns). The DRC, LVS, power and IR checks stopped at the missing lane
GDS.

The final netlist failed the bench's ``resets`` run from all four starts,
where the synthesized netlist passes it::

    ERROR cycle 25172: wreq_ready high at edge 18 after the rst_n fall
    ERROR cycle 25173: AXI4-Lite handshake output or irq high 19 cycles
                       after the axi_rst_n fall

The cause has not been found. The final netlist differs from the
synthesized one in its clock buffers, delay stages and hold buffers, and
equivalence passed with ``scan_en`` and ``test_mode`` at 0.

The structure and crossing items are configuration: the AXI4-Lite
registers are word-aligned with fields in bits 11 to 0, and the responses
are OKAY or SLVERR only. Both are now listed in
``signoff/minv_top.toml`` with their reasons, and the shift-mode crossing
entry, which sign-off does not search, was removed.

4 Gate simulation of the final netlist
======================================

The ``resets`` failure was traced afterwards on the same final netlist.
Its last step holds both resets low with ``test_mode`` high and raises
``scan_en`` for 16 cycles, to check that the divider keeps dividing in
shift. The output registers are scan registers in the final netlist, so
with ``scan_en`` high they load their scan inputs, past their synchronous
resets, and ``wreq_ready`` and the AXI4-Lite outputs toggled with the chain
data (``u_wgt_read.wreq_ready`` and ``u_axil_regs.axi_rst_n`` are SDFHx1
cells whose SE pins are on the ``scan_en`` tree). The synthesized netlist
has no scan path, so it passed. Tying every top scan register's SE to 0 in
a copy of the netlist made the run pass from all four starts, so the
clock tree, hold buffers and resizing play no part. The shift SDC and the
integration notes define shift with both resets released, so the bench
now pauses its port checks during that shift and resumes them four cycles
after it (commit 7cf1248), and the interface specification says that the
ports carry scan data while ``scan_en`` is high. The modified bench passed
``resets`` on the final netlist from all four starts and the bench and
coverage runs on RTL at both levels.

5 Left open
===========

The top clock is the main miss: 749 to 885 ps to the lane pins against a
top share of 320 ps, with the trunk detoured by the spine's congestion.
The spine routing needs capacity or a trunk with its own reserved M6
tracks before the next top route. Neither was tried in this session.
