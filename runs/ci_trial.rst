..
   ===========================================================================
   ci_trial.rst -- trials of make test in clean clones
   ===========================================================================

========================================
Runs ci_trial: make test in clean clones
========================================

``make test`` was run in fresh clones with an empty home folder, as CI runs
it, to find what the checkout alone does not show.

Trial 1
=======

Commit 2aedb9f plus the flow changes up to 0bee203, steps in turn,
``make -k test NUM_CORES=6``: 80 minutes. The bench failed on the bench of
that time, and the top's mutant check stopped after 25 minutes of analysis
because the bench failed without a mutant. The lane flow through global
placement, its checks and the early sign-off of both levels passed. The
floorplan script failed on its first real input:

.. code-block:: text

   FAIL lane SRAM keep-outs                83 cells within 1.0 um of an SRAM

The globally placed lane has no cells on rows yet, so the keep-outs are now
held by the rows at floorplan and by the cells only on a legal placement.

Trial 2
=======

Commit a91f75c, ``.ci/run`` with the two groups of ``make test`` side by
side. The function group passed in 30 minutes:

==================  ===================  ===========
Step                Result               Time
==================  ===================  ===========
bench, top          15 of 15             52 s
bench, lane         15 of 15             52 s
mutants, top        2 of 2 bars          1,196 s
mutants, lane       2 of 2 bars          493 s
==================  ===================  ===========

During the top's mutant analysis the kernel stopped its Yosys proofs for
want of memory (38 GB), as in the runs of the bench, so the survivors were
not tried for equivalence; the bars passed without them. The layout group
failed:

.. code-block:: text

   [ERROR ORD-0007] .../3_1_place_gp_skip_io.odb does not exist.

The ``-j 2`` of ``make test`` reached the flow's own make, which started
the I/O placement beside the first global placement. The flow's stages now
run one at a time. CI also no longer needs ``FLOW_HOME`` set.

Trial 3
=======

Commit 5fb253f, the layout group of trial 2 continued in the same clone
from its synthesized and floorplanned lane, under ``make -j 2``: 25 minutes
for global placement, the flow checks, the early sign-off of the placed lane
(PARTIAL, lock not applicable, placement, exceptions, constrained and sdc
passed), the floorplan script (every item passed, and it failed on the bad
settings as it must), the lane views and the top's synthesis and early
sign-off (PARTIAL, constrained, exceptions and sdc passed). The synthesis
and floorplan of trial 2 took 30 minutes beside the mutant runs, so the
whole of ``make test`` takes about 55 to 75 minutes.


Trial 4
=======

Commit 778b67c in a clean clone, ``.ci/run`` with an empty home folder,
while a mutant analysis of the lane ran beside it outside the clone. The
layout group passed in 41 minutes: the lane through global placement with
its checks, the early sign-off of the placed lane (placement, exceptions,
constrained and sdc passed), the floorplan script (every item passed, and it
failed on the bad settings as it must) and the early sign-off of the
synthesized top (constrained, exceptions and sdc passed). In the function
group, bench and coverage passed at both levels, and the top's mutant
analysis was stopped by the kernel for memory, with the other analysis
running beside it::

    make[2]: *** [Makefile:221: test-mutants] Killed

Trial 5
=======

Commit 7cdb4d7 in a clean clone, ``make test-function`` alone: bench and
coverage passed at both levels, and the top's mutant analysis passed its
bars in 1,342 s, 26 of 30 and 19 of 20 (its equivalence proofs were again
stopped for memory), and the lane's in 657 s, 29 of 30 and 19 of 20, with
survivors 33 and 109 (reasons in ``tb/README.rst``). The group took 36
minutes. With the 41 minutes of the layout group of trial 4 beside it,
``make test`` takes about 45 to 75 minutes.
