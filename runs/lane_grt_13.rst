..
   ===========================================================================
   lane_grt_13.rst -- mended lane from synthesis to global route
   ===========================================================================

==================================================
Run lane_grt_13: mended lane, synthesis to route
==================================================

The mends of commits f432a0c and aa1b7d9 change the lane's store and the
pivot unit's shift constants, so the lane was built again from synthesis
with ``make lane-grt NUM_CORES=8``, with the flow of run lane_grt_12. The
run started from the working tree before commit aa1b7d9, whose lane sources
it already held. The build folder was empty, because the session ran on a
new machine (15 cores at 2.0 GHz, 47 GB).

1 Result
========

The figures are listed below against the frozen lane's runs.

===============================  ====================  ====================
Item                             Frozen RTL            lane_grt_13
===============================  ====================  ====================
Synthesized cells                219,474               220,641
Synthesized area                 not read              35,854 um2
Utilization at floorplan         52.4%                 52.5%
Setup, placed and repaired       -50.4 ps              -87.7 ps (TNS -0.66 ns)
Setup after the tree             not read              -105.2 ps
Hold buffers of the tree stage   6,645 (lane_grt_9)    7,660
===============================  ====================  ====================

The worst placed paths end at the accumulator sums of the
multiply-accumulate units (``g_mac[0].u_cmac/sum_re[41]``, 25 levels), as in
the frozen lane, where unit 3 was the worst. The mends do not reach these
paths. The pivot unit's worst placed endpoint is ``u_recip/det3[41]`` at
-27.6 ps.

The stage times on this machine were 1.7 to 3.6 times those of the earlier
runs (synthesis 21 min against 10, global placement 27 min against 16, the
clock tree 23 min against 6.4, beside the mutant analysis). The global
route's overflow rounds ran at 5 to 10 minutes each, against about 1.4
minutes in run lane_grt_12.

2 Global route
==============

The global route did not converge within its first series of rounds. After
29 rounds that removed overflow, the router took the non-default rule off
the root net of one of the store's assembly clocks and began a second
series of 30, which the flow's lines show::

    [INFO GRT-0102] Start extra iteration 29/30
    [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: clknet_0_u_store\/assembly_clk\[3\]
    [INFO GRT-0102] Start extra iteration 1/30

The frozen lane's route had reached no overflow at its 30th round (run
lane_grt_12). The rounds took 5 to 10 minutes each here, so the second
series could not end within the session, and the run was stopped in its
third round, 3 h 13 min after the route began, with no database written.
The route prints no overflow figure between rounds, so where and how much
overflow remained was not read.

3 Other runs on this database
=============================

The lane's CI checks ran on its global placement and passed: the flow's
constraint, macro and supply check, the early sign-off (lock, placement,
exceptions, constrained, sdc) and the floorplan script. Views of the
placed lane and of the lane after its tree fed the top's runs top_route_15
and top_grt_10.

A top make started with the default views folder went back to this run's
global route and started a second one in the same work folder. It was
stopped after 36 seconds, but its stage log overwrote this run's stage log
in the build folder. The make's own log holds the whole output.
