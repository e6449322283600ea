..
   ===========================================================================
   lane_grt_10.rst -- resistance-aware layer assignment of the lane
   ===========================================================================

======================================================
Run lane_grt_10: resistance-aware global route of lane
======================================================

The lane of run lane_grt_9 (density band, hub tree) routed globally with
no overflow, but setup read -347.8 ps at the route's estimate after the
slew repair, against -50.4 ps placed, and -143.7 ps after 2,393 rounds of
setup repair with 3,185 endpoints still failing. To find where the time
went, the global route was run twice more on the tree database of that
run, once as the flow runs it and once with ``-resistance_aware``, with no
repair, and the worst paths were read with the route's parasitics. Both
took four threads, side by side.

1 Cause
=======

The worst path of the plain route runs from a select register of the
register file's read port 1 to its operand copy beside a unit::

     5   67.5   40.8   64.3  605.0 ^ u_regfile/place87354/Y (BUFx6f_ASAP7_75t_L)
     6   13.8  103.9  443.4 1048.4 ^ u_regfile/place87352/Y (BUFx2_ASAP7_75t_L)
     ...
     1   60.9   28.3   35.5 1296.3 v place72306/Y (BUFx6f_ASAP7_75t_L)
     1   20.3   72.9  425.7 1722.0 v place72305/Y (BUFx6f_ASAP7_75t_L)
                            -631.3   slack (VIOLATED)

Two repeater nets of the placement's repair, of 61 and 68 fF, about
300 um of wire each, take about 400 ps apiece. The router assigns layers by
congestion, and these nets ran on M2 and M3, at 46 and 36 ohm/um in the
flow's layer figures, where M4 to M6 have 12 to 20. The placement's
estimate takes one average figure for every signal wire, so it does not
see the difference.

2 Result
========

The two routes of the same database are compared below, at SS with the
flow's SDC, before any repair.

============================  ===================  ===================
Item                          Plain                Resistance-aware
============================  ===================  ===================
Setup WNS                     -631.3 ps            -93.9 ps
Setup TNS                     -422.4 ns            -39.6 ns
============================  ===================  ===================

With the resistances taken into account, the worst path is the deep logic
of a multiplier's product (``g_mac[5].u_cmac/ir_m2[18]``), 61 ps of whose
miss is clock skew between the operand copy and the product register.
The lane's route now assigns layers with the resistances
(``ENABLE_RESISTANCE_AWARE`` in ``flow/lane/layout.mk``).

3 In the flow
=============

Run lane_grt_11 took the tree database of run lane_grt_9 through the
flow's global route stage with the resistance-aware setting. The route
ended with no overflow after 30 rounds in 43 minutes, with 2.61 m of wire
against 2.68 m. After its slew repair setup read -93.9 ps with 1,768
failing endpoints, against -347.8 ps and 4,645 in run lane_grt_9. The
setup repair then brought it to -54.4 ps (TNS -31.3 ns) after 3,140
rounds, where it had levelled off on the multiply-accumulate units'
products and sums, and the run was stopped there to land this work, so no
database of the stage was written. The remaining miss is deep logic in
the units together with the tree's spread of about 87 ps.

4 Not checked
=============

The probe's report of wire length by layer on the worst paths failed on a
script error, so the layers of the two nets are inferred from their delay
and capacitance, not read. Overflow and wirelength of the two routes were
not printed. The flow's repair after the route was not run in this probe.
