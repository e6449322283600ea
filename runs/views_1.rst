..
   ===========================================================================
   views_1.rst -- first build and check of the hand-off views
   ===========================================================================

===========================================
Run views_1: hand-off views and their check
===========================================

``make views`` was run once on the routed databases of record (lane of run
lane_route_4, top of run top_route_5), with ``VIEWS_LANE_WORK`` and
``VIEWS_TOP_WORK`` naming their folders, on four threads. It took 8 minutes
17 seconds at a peak of 4.3 GB and wrote 2.4 GB into ``build/views/``. A
second run did nothing.

1 Views
=======

The views built are listed below.

=========  =====================================  ==================================
View       Lane                                   Top
=========  =====================================  ==================================
GDS        395 MB                                 449 MB, eight lanes merged
LEF        59 KB, the lanes' abstract             89 KB
Liberty    about 313 KB at SS, FF and TT          355, 353 and 355 KB
Netlist    43.6 MB                                1.8 MB
SPEF       521 MB a corner                        39 MB a corner
SDC        ``func`` and ``shift``                 ``func`` and ``shift``
=========  =====================================  ==================================

The kit's extraction has one rule set for every corner, so each level's
SPEF files are copies of its one final extraction. The lane's LEF and
Liberty are byte-identical to the lane views that the top was built with.

2 Check
=======

``make views-check`` passed 38 items and failed 5, and exits 1. LEF size
and pins (349 lane, 494 top), GDS size and the eight lanes in the top's
GDS, Liberty pins and corner voltage, netlist and SPEF pins, the SDC's port
patterns and the lane's Liberty arcs at every corner pass. The five
failures are all in the top's Liberty views:

* At SS, FF and TT, ``s_axi_wdata[0]``, ``s_axi_rdata[0]`` and ``irq`` have
  no arcs. The timing model writes arcs only to clocks defined on a port,
  and ``aclk`` is generated at an internal buffer pin.
* At SS and TT the clock-tree arcs of ``clk`` read a minimum above the
  maximum (796.7 against 598.4 ps at SS), where the same session reports
  latencies of 537.6 to 1,222.0 ps.

``make views-check-case`` damages a copy of the lane's LEF (pin
``gram_valid`` removed, height 200 um) and passes only if the check
reports both, which it did. A missing database and a cut-off Liberty file
were also tried by hand, and each was reported as a failure.

3 Open
======

The top's Liberty views are not usable for the AXI4-Lite interface, which
must be timed from the netlist, SPEF and SDC views until the timing model
can carry the generated clock.
