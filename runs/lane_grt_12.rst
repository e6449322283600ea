..
   ===========================================================================
   lane_grt_12.rst -- global route and bounded repair of the frozen lane
   ===========================================================================

=======================================================
Run lane_grt_12: frozen lane, global route and repair
=======================================================

Run lane_grt_11 routed the tree database of run lane_grt_9 with
resistance-aware layer assignment and then repaired setup over every failing
endpoint. After about 3,000 rounds the worst slack stood at -54.4 ps, and
the repair was still running 2.5 hours after the route when it was stopped, so no
database was written. The repair's progress on the worst slack depends on
its rounds, not on how many endpoints each pass covers, so the repair at the
global route now works on the worst 5% of the failing endpoints
(``LANE_GRT_TNS_PERCENT`` in the ``Makefile``).

Run lane_grt_12 ran ``make lane-grt`` on main with 8 threads, from the
tree database of run lane_grt_9 (the density band, the hub tree and the
scan chains reordered by leaf), which was copied into ``build/lane``.

1 Result
========

The route and the slew repair repeat run lane_grt_11 exactly. The setup
repair then ended on its own. The flow's lines are::

    [INFO GRT-0018] Total wirelength: 2607952 um
        final |  11 | 4546 | 769 | 54 | 438 | +0.2% | -54.283 | -24114.7 | ...
    [INFO RSZ-0051] Resized 4546 instances: 307 up, 0 up match, 0 down, 4239 VT
    [INFO RSZ-0032] Inserted 456 hold buffers.
    [INFO FLW-0009] Clock clk slack -55.722

The figures are at SS with the global route's estimate.

================================  ==================  ==================
Item                              lane_grt_11         lane_grt_12
================================  ==================  ==================
Overflow after 30 rounds          0                   0
Wirelength                        2.61 m              2.61 m
Setup after slew repair           -93.9 ps            -93.9 ps
Setup after setup repair          -54.4 ps            -54.3 ps
Setup TNS after setup repair      -31.3 ns (stopped)  -24.1 ns
Failing endpoints                 1,768 (stopped)     1,126
Setup after hold repair           not reached         -55.7 ps
Hold buffers of the stage         not reached         456
Stage time                        stopped after 3 h   1 h 30 min (7.6 GB)
================================  ==================  ==================

The setup repair took 32 minutes. Of its 4,546 resized cells 4,239 were
moved to a faster threshold voltage. The remaining misses are the
multiply-accumulate units' products and sums
(``g_mac[3].u_cmac/sum_re[43]``), as in run lane_grt_11. The incremental
routes after each repair left no overflow.

2 Not checked
=============

The threshold-voltage share after the repair was not counted. The
sign-off of the routed lane counts it. Hold was read only from the repair's own
lines.
