..
   ===========================================================================
   lane_route_3.rst -- lane placement, tree, global and detailed route
   ===========================================================================

===============================================
Runs lane_place_9 to lane_drt_3: lane route
===============================================

The lane at commit 6962fff (RTL of commit 7cdb4d7, implementation SDC of
its own) was built with ``make lane-route NUM_CORES=8`` from synthesis:
synthesis 10 minutes, placement 35, tree and hold repair 30, global route
80. The detailed route was then started twice from the global route and
stopped by memory both times.

1 Constraints
=============

The early sign-off run of CI failed on the lane's flow SDC::

    FAIL  exceptions   2 of 3 items passed, 179 s
            fail paths: 2 of 4 exceptions match no path in any mode:
            set_multicycle_path at constraints/minv_lane.flow.sdc:52, ...

The sign-off modes source the flow SDC and then hold ``scan_en`` at 0, so
the shift-period exception on ``scan_en`` matched no path in either mode.
The exception now stands in ``constraints/minv_lane.impl.sdc``, which
sources the shared SDC and is the flow's only SDC. The early run on this
lane's global placement then passed (exceptions 3 of 3, constrained 19 of
19, sdc 20 of 20).

2 Placement, tree and global route
==================================

The figures of each stage are listed below, at SS.

=================  ==========  ========  ========  ==================================
Stage              Setup WNS   TNS       Hold WNS  Note
=================  ==========  ========  ========  ==================================
Placement          -109.9 ps   -2.64 ns  not read  round stage of unit 0 (30 ends),
                                                   reciprocal ``n_p`` -48.8 ps
Tree, hold repair  -154.9 ps   -6.91 ns  -17.8 ps  15,128 hold buffers
Global route       not read    not read  not read  overflow 0 after 30 rounds
=================  ==========  ========  ========  ==================================

The global route took 80 minutes and ended with no overflow on any layer,
the first lane route to do so (M2 62.9%, M3 51.3%, M4 43.6%, M5 29.1% and
M6 33.2% of the resources used, 2.84 m of wire)::

    Total          9182264       4071761           44.34%       0 /  0 /  0

3 Detailed route
================

The detailed route was first started on 12 threads, when the eight-thread
run reached it, and then on six threads. Both runs grew in memory with the
progress of the first round, not with the thread count::

    12 threads:  10%  24,984 MB   20%  41,447 MB   then killed at 45,540 MB
     6 threads:  10%  24,083 MB   20%  40,357 MB   then stopped by hand

Pin access (657 unique instances, 247,266 instances) and track assignment
ended at 6.4 GB. The kernel stopped the first run when it reached the
machine's 47 GB, and the second run was stopped before that. At this rate
the first round alone would need several times the machine's memory, so
the lane has no detailed route yet. Neither the guides (80 MB, 3.2 million
lines) nor the maze log option, which the router writes only for nets
that fail, explain the growth. The cause was not found in this session.

4 Left open
===========

The lane still needs its detailed route, and the route's memory must be
understood first. The next lane run also takes the gated write-back and
weight buffer registers and the tree settings of run lane_tree_3.
