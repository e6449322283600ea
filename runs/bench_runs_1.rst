..
   ===========================================================================
   bench_runs_1.rst -- bench fitted into eleven runs, two register checks
   ===========================================================================

=====================================================
Run bench_runs_1: eleven runs and two register checks
=====================================================

The CI run of commit 723ad37 failed after 3,583 s. A clean clone on this
machine showed the cause in the bench's first step. The design check of the
sign-off command allows a bench at most twelve runs, and the four runs added
for the mended faults (run bench_mends_1) had brought the list to sixteen::

    FAIL  design       13 of 14 items passed, 7 s
            fail bench/runs: 16 runs (at most 12)

The earlier figures of run bench_mends_1 came from ``--only bench`` and
``--only coverage``, which leave the design check out, so the limit was not
seen before landing.

1 Fix
=====

A run now holds one test or several. ``+test=`` and ``+seed=`` take lists,
and each test starts from a power-up of its own after the bench has put every
variable back to its value at time 0 and waited for the divider's phase of
time 0 (tb/README.rst, sections 1 and 3.2). Short tests share a run, and the
long ones and ``workload`` keep a run of their own. The runs are listed
below.

============================================  ==========================================
Before (16 runs)                              After (11 runs)
============================================  ==========================================
``stalls`` seed 1, ``stalls`` seed 2          ``+test=stalls +seed=1,2``
``registers``, ``degenerate``, ``headroom``   ``+test=registers,degenerate,headroom``
``reset_min`` seed 1, seed 2                  ``+test=reset_min +seed=1,2``
``idle``, ``excess``                          ``+test=idle,excess``
the seven others                              one run each
============================================  ==========================================

Each of the 16 tests run alone on the new bench printed what it printed on
the old one, edge counts included (``sof`` 55,659 edges, ``restart``
44,839). In each merged run a fault that only its second or later test
sees ended the run in ``BENCH FAIL`` while the first test passed. The
faults were built into scratch copies of the RTL and are not kept.

============================================  ===================================================  =============================
Run                                           Fault in the scratch copy                            Result
============================================  ===================================================  =============================
``+test=registers,degenerate,headroom``       low bit of an accumulator partial sum held at 0      ``degenerate`` 2 errors
``+test=idle,excess``                         excess judged by the dispatcher's current count      ``excess`` 15 errors
``+test=stalls +seed=1,2``                    beat 0 of a vector that only seed 2 sends corrupted  seed 2 2 errors
``+test=reset_min +seed=1,2``                 the same kind of fault on a vector of seed 2         seed 2 3 errors
============================================  ===================================================  =============================

2 Register checks added
=======================

Two rules of the Iliamna-MINV Interface Specification had no check. The
``registers`` test now writes ``TONES`` = 0x1000 and requires 0 to be stored,
and sets the zero tone count of its dropping case by that write. It also
requires the limit to act on the value merged from the strobes (byte 1
alone: 0x08 over 0x355 stores 2048, and 0x10 over 2048 stores 0). The
``resets`` test reads ``STATUS`` while an update runs and again while
``rst_n`` alone holds the core in reset, and requires bit 1 to be 1 and
then 0. A scratch RTL copy that stores 2048 for 0x1000 failed ``registers``
with 12 errors, and one that keeps the update flag through the core reset
failed ``resets`` with 1 error. The limit on the merged value was not shown
failing on a design that limits ahead of the strobes.

3 Result
========

The figures at commit 01a7deb are listed below.

=============================  ===================  ===================
Item                           Commit 723ad37       Commit 01a7deb
=============================  ===================  ===================
Runs                           16                   11
Design check                   13 of 14             14 of 14, both levels
Bench items                    19 of 19             14 of 14, both levels
Coverage, top                  100 / 99.9%          100 / 99.9%
Coverage, lane                 100 / 100%           100 / 100%
Mutants, top                   90 / 95%             90 / 95%
Mutants, lane                  97 / 95%             97 / 95%
Simulated cycles               267,483              267,541
=============================  ===================  ===================

The survivors are unchanged (top 15, 16, 26 and 95, lane 33 and 109), and
the top's equivalence proofs of them were again stopped by the kernel for
memory. The bench took 48 s to 62 s in the sign-off runs, depending on the
load of the machine, against the command's guideline of 40 s. The old and
new benches run one after the other on the same machine took 64 s and 56 s.
The simulated time was not shortened, because nearly every idle cycle sets
the margin of a later check.
