..
   ===========================================================================
   lane_place_3.rst -- placement of the lane with copied operands
   ===========================================================================

===================================================
Run lane_place_3: placement with copied operands
===================================================

The lane was placed twice with ``make lane-place NUM_CORES=4``: run 3a at
commit 1268ebf and run 3b at commit 895d53e. Slow corner, placement
parasitics, 25 ps setup uncertainty and 5% derates, ideal clocks, as in run
lane_place_2. The failing endpoints of run 3b are in
``build/lane/paths_3_place.txt`` (``make lane-paths``).

Cause
=====

In run lane_place_2b every stage of the units and the pivot unit sat between
-40 and -200 ps. Two causes were common to them. Each operand register bit of
a unit drove about 40 partial-product inputs, and each control of the
carry-save tree was decoded from ``uop_m2`` and drove 176 or more inputs, so
230 to 440 ps of buffers came before the first gate of the stage. In the
pivot unit every product was resolved by its own carry-propagate adder,
which the next stage then added again, and the reciprocal drove about 84
inputs in c8. The worst path of run 2b, at the saturation of N, shows the
shape:

.. code-block:: text

     3   164   164 ^ u_recip/scale8[2][13]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
    19    30   959 v u_recip/place56651/Y (BUFx6f_ASAP7_75t_L)
     1    28   987 v u_recip/_44840_/Y (AO21x2_ASAP7_75t_SL)
              -203   slack (VIOLATED)

Fix
===

The depths are unchanged (MAC_DEPTH 5, PIVOT_DEPTH 10), because the schedule
has no room for more: a sweep of 200 seeds with PIVOT_DEPTH 11 found no
schedule whose values fit two register sets. The schedule package was not
regenerated. The changes widen the stages instead.

* The register file registers each operand four times, one copy for each
  group of partial products, so that an operand bit drives about ten of
  them. The copies are kept apart by a small register module
  (``minv_keep_reg``), because synthesis merges registers with the same
  input and keeps every module of the lane as its own level of hierarchy.
* The controls of the accumulation tree are decoded in M1 and registered for
  each product, accumulator word and load term. The accumulator words join
  the tree after its first level. The resolve and round stages read their
  own copies of the accumulator select and the output shift.
* The pivot unit leaves a*c, ``-|b|^2``, m y0^2, y * adjugate (with the rounding
  constant) and, in run 3b, the parts of ``|b|^2`` as sum and carry words. The
  reciprocal is registered once for each entry of N. The saturation of N is
  decided for both carries into its top bits.
* Run 3b adds the carry-save parts of ``|b|^2`` (squares of the one's-complement
  magnitude) and a copy of the length for the seed index.

Results are bit-exact with the model. A random comparison of the old and new
pivot unit and multiply-accumulate unit (400,000 cycles, every stage
register of the pivot unit and every write-back) found no difference, and
the bench of the lane and of the top passes with update_cycles 16,144 and
tone_cycles 64.

Results
=======

The figures of the two placements are listed below beside run 2b.

==============================  ==============  ==============  ==============
Item                            lane_place_2b   run 3a          run 3b
==============================  ==============  ==============  ==============
Synthesized cells               217,187         222,411         222,923
Synthesized area                35,260 um2      36,055 um2      36,128 um2
Die                             351.648 x       355.968 x       356.400 x
                                203.580 um      206.280 um      206.280 um
Placed area (with SRAMs)        39,130 um2      38,445 um2      38,575 um2
Utilization after placement     56%             53%             53%
Setup WNS                       -203 ps         -25.9 ps        -78.2 ps
Setup TNS                       -77.0 ns        -0.77 ns        -3.19 ns
Failing endpoints               1,721           115             132
Routing overflow estimate       1,329 (6.37%)   not kept        873 (5.66%)
Hold (ideal clocks)             -10.5 ps        -11.5 ps        -10.8 ps
==============================  ==============  ==============  ==============

The synthesized cells of each module are listed below.

==================  ===============  =========  =========
Module              lane_place_2b    run 3a     run 3b
==================  ===============  =========  =========
minv_cmac (6)       110,939          114,378    114,378
minv_keep_reg       0                4,512      4,524
minv_recip          24,089           22,214     22,784
minv_regfile        68,376           67,524     67,454
others              13,783           13,783     13,783
==================  ===============  =========  =========

Run 3a meets the goal of -42 ps. Its failing endpoints by family are listed
below (worst slack in ps, count).

==========================================  ========  =====
Family                                      Slack     Count
==========================================  ========  =====
``g_mac[*].u_cmac/rr_m2``                   -25.9     20
``g_mac[*].u_cmac/wr_re``                   -18.4     22
``g_mac[*].u_cmac/acc_re``                  -15.8     9
``g_mac[*].u_cmac/sum_re``                  -15.6     3
``g_mac[*].u_cmac/wr_im``                   -13.8     27
``u_recip/n_p``                             -6.9      8
``g_mac[*].u_cmac/ri_m2``, ``ii_m2``        -6.6      8
``u_recip/square5``, ``det3``               -5.9      3
``u_regfile/pool_b_re``, store              -1.5      15
==========================================  ========  =====

In run 3b no endpoint of the pivot unit fails. Its worst endpoints are the
imaginary accumulator and resolve stage of unit 3 alone (``acc_im`` -78.2 ps,
74 endpoints, ``sum_im`` -51.9 ps, 11), whose RTL is that of run 3a. Every
other family stays within -19 ps, among them the pack
(``u_regfile/shifted_im``, -12.4 ps). The worst path starts at the load mask of unit 3 and
crosses a spread tree:

.. code-block:: text

     2    96.93   96.93 g_mac[3].u_cmac/u_control_load_im/q[5]$_DFF_P_/QN
    11    43.08  290.27 g_mac[3].u_cmac/place39443/Y (BUFx3_ASAP7_75t_L)
     2    77.58  512.28 g_mac[3].u_cmac/_35733_/Y (XNOR2x2_ASAP7_75t_R)
     1    28.85  857.43 g_mac[3].u_cmac/_36812_/Y (AO21x1_ASAP7_75t_R)
                -78.18   slack (VIOLATED)

At synthesis (wire-load models, fanout repaired to 24, functional mode) the
worst slack went from -65 ps (run 2b) to +79 ps (run 3a) and +78 ps (run
3b), so the difference between the two placements comes from global
placement.

Decision
========

The RTL of run 3a (commit 1268ebf) is taken, since it meets the -42 ps
goal after placement. The change of run 3b stays off the main line until a
placement of it meets the goal as well.

Next
====

The load mask and its sign can be applied to the load term in M1, where the
load path has slack, so that the accumulation stage keeps only the product
masks. The remaining first-stage and round paths are within 26 ps.

Not checked
===========

No clock tree, routing or hold repair. The die grows by about 4.8 x 2.7 um,
so the lane views of the top are out of date. The overflow of run 3a was not
kept, since run 3b was placed in the same folder.

Run lane_place_4
================

Commit 7cdb4d7 (the RTL of run 3a with the lane pins on every twelfth M5
track, run top_grt_9) was placed with ``make lane-place`` on four threads in
a folder of its own: setup WNS -88.5 ps, TNS -2.29 ns, 270 endpoints. The
worst family is again an accumulator sum, now of unit 4 (``sum_re``, -88.5
ps, 16 endpoints), followed by the pivot unit (``n_p`` -39.5 ps, ``bi1``
-35.1 ps). Three placements of nearly the same logic gave -25.9, -78.2 and
-88.5 ps, each time in the accumulator of one unit that global placement
spread, so the -42 ps goal is not held with margin at the head of the main
line. The load mask applied in M1 (see Next) is the fix that the paths call
for.
