..
   ===========================================================================
   lane_place_15.rst -- setup repair on the placed lane
   ===========================================================================

==========================================================
Runs lane_place_15 to 17: setup repair on the placed lane
==========================================================

The placed lane of run lane_place_9 (commit 6962fff, the lane that later
routed as lane_route_4) read -109.9 ps at SS against the goal of -42 ps,
with 81 failing endpoints. The flow's placement ended with detailed
placement, and no setup repair ran before the tree. Run lane_place_15
adds one scripted step, ``flow/lane/place_repair.tcl``, on the same
database: ``repair_timing -setup`` at the placement's estimate (10 passes,
every failing endpoint), then detailed placement. Its database stands as
``3_place.odb``. Slow corner, 25 ps setup uncertainty, 5% derates, ideal
clocks, 8 threads, as in run lane_place_9. The figures come from ``make
lane-paths``.

1 Cause
=======

The worst path of run lane_place_9 is the round stage of multiply-accumulate
unit 0. The output shift register drives 26 shifter inputs through one
BUFx5 (104 ps), six levels of the shifter follow, and then the increment's
carry as a chain of ten AND gates:

.. code-block:: text

    26   19.0   44.9  103.8  249.4 v g_mac[0].u_cmac/place43529/Y (BUFx5_ASAP7_75t_L)
     2    1.2   21.7   18.3  464.0 ^ g_mac[0].u_cmac/_31771_/Y (AO21x1_ASAP7_75t_SL)
     2    2.1   17.2   22.3  486.2 ^ g_mac[0].u_cmac/_31781_/Y (AND2x2_ASAP7_75t_SL)
     ...
     5    3.8   26.9   29.3  745.3 ^ g_mac[0].u_cmac/_31826_/Y (OA21x2_ASAP7_75t_SL)
                78.1   22.9  878.1 ^ g_mac[0].u_cmac/wr_im[3]$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
                           -109.9   slack (VIOLATED)

The next family is the reciprocal's ``n_p`` (-48.8 ps), a chain of seven
majority gates after the sum of the scaled terms.

2 Result
========

The repair resized 266 cells (201 of them to a faster threshold voltage),
inserted 36 buffers, cloned 6 cells and swapped 18 pin pairs. The
figures before and after are listed below.

===========================  ================  ================
Item                         lane_place_9      lane_place_15
===========================  ================  ================
Setup WNS                    -109.9 ps         -59.8 ps
Setup TNS                    -2.64 ns          -0.74 ns
Failing endpoints            81                19
Worst family                 unit 0 ``wr_im``  unit 0 ``wr_im``
Reciprocal ``n_p``           -48.8 ps          met
Hold (ideal clocks)          -11.9 ps          -11.9 ps
===========================  ================  ================

All 19 endpoints left are the imaginary round stage of unit 0, 22 to 25
cells deep. Sizing does not shorten the carry chain, so the goal of
-42 ps is still missed here.

3 Round stage and the placer's first timing step
================================================

Two further changes were placed in a worktree of their own (branch
``lane-round``, ``make lane-place NUM_CORES=6``), each with the repair of
run lane_place_15.

* The round stage's increment is written out as a Kogge-Stone prefix of
  AND gates (``rtl/minv_cmac.sv``), because synthesis maps the added
  constant to a ripple chain. The result is bit-exact, and the bench of
  the lane passes with update_cycles 16,144 and tone_cycles 64.
* Only the second timing-driven step of global placement keeps its
  buffers (``GPL_KEEP_OVERFLOW = 0.3``). The first step runs at an
  overflow of 0.63, and its buffers, kept, added 9.3% of cell area to a
  spread placement. The wirelength at the second step was 1.70e6 um with
  both steps kept and 1.26e6 um with the second alone.

Run lane_place_16 took the prefix alone. Its round stage fell to -52.7 ps,
but the placement pulled unit 4's ``ir_m2`` product apart, and it read
-214.6 ps before the repair and -113.0 ps after it. Run lane_place_17 took
both changes and meets the goal.

==============================  ===============  ===============  ===============
Item                            lane_place_15    lane_place_16    lane_place_17
==============================  ===============  ===============  ===============
Increment                       ripple           prefix           prefix
Timing steps kept               both             both             second
Wirelength at the second step   1.59e6 um        1.70e6 um        1.26e6 um
WNS before the repair           -109.9 ps        -214.6 ps        -91.3 ps
WNS after the repair            -59.8 ps         -113.0 ps        -26.7 ps
TNS after the repair            -0.74 ns         -0.44 ns         -0.11 ns
Failing endpoints               19               13               11
Synthesized cells               222,411          219,474          219,474
==============================  ===============  ===============  ===============

In run lane_place_17 the placer detected a divergence 50 iterations after
the second step and went back to its snapshot at iteration 2,115
(overflow 0.138), so the placement ended above the usual 0.10. The
resizer and detailed placement legalized it with no failure. Its 11
endpoints left are unit 4's round stage (``wr_im``, -26.7 ps) and
products (``rr_m2`` -24.2 ps, ``ir_m2`` -17.4 ps), a pivot operand
(``br1``, -2.5 ps) and two sum registers within 1 ps.

The share of each change in run lane_place_17 was not separated, because a
placement of the second change alone was not run. Run-to-run differences
of the placement have moved single units by up to 100 ps before (runs
lane_place_10 to 14), so a later change of the lane's netlist can again
miss the goal at placement.
