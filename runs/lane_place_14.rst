..
   ===========================================================================
   lane_place_14.rst -- operand copies tied to their products (branch trial)
   ===========================================================================

============================================
Runs lane_place_14a and lane_place_14b
============================================

The change proposed in ``runs/lane_place_13.rst`` was tried on the branch
``lane-operands`` (commit ca61997, on top of the rebuilt round stage and
reciprocal adder of branch ``lane-rs``), with ``make lane-place
NUM_CORES=4`` in a worktree of its own. The ri and ir products now read
operand copies 0 and 1, each copy in the same half of both products that
use it, and the register file keeps two copies of each operand in place
of four (960 flops fewer, 221,976 cells, 35,900 um2). The bench passes at
both levels with 64 cycles a tone.

1 Global placement
==================

At iteration 300 no unit had a product cone with cells more than 80 um
from the unit's centre, where the placement of run lane_place_12 had
1,245 to 1,833 in four units at the same point. The split that the study
found is gone.

The full run (lane_place_14a) then diverged right after the placer's
second timing-driven repair: the wirelength went from 1.85e6 to about 4e7
um within 100 iterations, the placer's divergence check did not fire, and
the run ended at its iteration limit (57 minutes) with every unit
scattered and 322,058 buffers from the resizer. It was stopped in
detailed placement. Main's run lane_place_13 also diverged at that point
and was reverted by the placer to iteration 2,109 (overflow 0.199), and so
was run lane_place_12.

A copy stopped at overflow 0.20, before the second timing-driven repair
(lane_place_14b, outside the flow), was taken through resizing and
detailed placement.

================  ==========  ==========
Run               WNS         TNS
================  ==========  ==========
lane_place_13     -118.2 ps   -19.8 ns
lane_place_14b    -582.9 ps   -243.4 ns
================  ==========  ==========

Its 20 worst endpoints are unit 0's ``sum_re`` and ``sum_im`` registers
(-582.9 to -500.4 ps, 19 to 24 cells deep): unit 0's accumulators were
placed at x 58 to 82 um and its sum, round and write-back registers at x
300 to 320 um, beside the sequencer's micro-operation registers that
drive the round stage. So the weak joint moved to the accumulator sum and
round stage of branch ``lane-rs``, where runs lane_place_10 and 11 also
failed.

2 Left open
===========

Two things remain. The placer's divergence after its second
timing-driven repair must be stopped in the flow, and the round stage
must be held to its accumulators (in the RTL, or by a region for each
unit). The share of branch ``lane-rs`` in the -582.9 ps was not
separated, since that branch alone was not placed on the current main.
