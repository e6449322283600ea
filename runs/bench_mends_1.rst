..
   ===========================================================================
   bench_mends_1.rst -- bench runs for four faults at the ports
   ===========================================================================

=================================================
Run bench_mends_1: four faults at the ports
=================================================

Four faults were seen at the ports of ``minv_top`` at commit 0517d32, each
with inputs that the Iliamna-MINV Interface Specification allows. One gave
wrong data and three were in status, counting and the Gram link. Each now
has a bench run that fails on the RTL of 0517d32 and passes on the mended
RTL (commits f432a0c and aa1b7d9, bench of commit cbff7d0).

1 Faults and mends
==================

The faults, their causes and the mends are listed below.

==========================  ==========================================  ==========================================
Fault                       Cause                                       Mend
==========================  ==========================================  ==========================================
Inverse entry (1,1) of a    The X format had 3 bits of headroom over    6 bits of headroom,
Gram of condition 459 read  the largest pivot inverse, and an entry     X = G^-1 2^(13 - fmax), in the model and
2047 at exponent -16, 35%   of this Gram's inverse is about 14 times    the schedule package; vectors regenerated
low, with no count          it                                          and a headroom set added
``STATUS[2]`` stayed 0      The assembly register's busy flag was set   At the update start the flag stays set
after a partial Gram was    by every beat and cleared only by its       only for a full register or one that
dropped                     grant to the store                          takes its last beat in that cycle
No done and no              The done logic took the update start and    The done logic sees the start and parity
``UPDATE_COUNT`` step when  parity at once, while the last write-backs  five cycles late, at the tap stage that
the next ``gram_sof`` came  of the update were still on their way       a write-back in the lanes' ``gram_sof``
1 to 7 cycles after the     from the lanes                              cycle reaches
last inverse
A Gram whose beat 0 waited  The excess compare read the dispatcher's    Each link buffer entry keeps the tone
in the link buffer was      tone count when beat 0 left the buffer      count of its transfer
dropped as excess by a
later ``TONES`` of 0
==========================  ==========================================  ==========================================

The model's accuracy set, run with 3 and 6 bits of headroom
(``python3 model/minv_vectors.py --table 3000 --spread 12``), shows the
first fault's rate. The tones with an inverse entry at the limit of the X
format are listed below.

=================  ======  ============  ============
Condition          Tones   3 bits        6 bits
=================  ======  ============  ============
1 to 100           798     0             0
100 to 1000        1352    0             0
1000 to 10000      671     7             0
10000 to 100000    87      2             0
above 100000       5       0             0
=================  ======  ============  ============

With 6 bits the 99th percentile of the error at condition 1 to 100 rose
from 7.0e-4 to 9.6e-4 on this set (Iliamna-MINV Reference Model, section 7).

2 Runs
======

The bench was built with the RTL of 0517d32 and with its vectors, plus the
new headroom set. Each new run failed there, with the lines below.

.. code-block:: text

    headroom  ERROR cycle 406: tone 0, headroom line 1: ready 1, exponent -16,
              entry (1,1) 2047; expected ready 1, -15, 1577 +- 2
    idle      ERROR cycle 531: STATUS 0x00000002 at edge 528, 84 cycles after
              the last inverse write by edge 444
    restart   update not done with the next gram_sof beat at R + 7: irq low,
              IRQ_STATUS 0 and UPDATE_COUNT +0 at R + 49, 0 and +0 at the end
    excess    read 0x014: 0x00010000 ..., expected 0x00000000

On the old RTL ``restart`` failed at R + 1 to R + 7 in its plain, full-rate
and waiting-Gram passes and passed at R + 8, R + 9 and R + 12. Its error
limit ended the run before the pass with the other frame phase, so that
pass was not seen failing.

On the mended RTL ``signoff run signoff/minv_top.toml --only bench`` passed
19 of 19 items, with every one of the 16 runs at ``BENCH PASS``, and the lane
configuration passed the same 19. The new runs took 0.4 s (``headroom``),
1.4 s (``idle``), 9.8 s (``restart``) and 1.2 s (``excess``), and the 16 runs
61 s in all against 50 s before. The workload still measures 16,144 cycles
an update and 64 cycles a tone. Coverage is 100% of lines and 99.9% of
branches at the top and 100% of both in the lane.

3 Mutants
=========

The mutant analysis of the top at commit cbff7d0 caught 27 of 30 mutants
(90%) and 19 of 20 control mutants (95%), with the same four survivors as
before, which the bench description answers. Mutant 22, which loses the low
bit of an accumulator's partial sum, is caught by line 20 of the degenerate
set, whose rounding tie was found again for the new X format. The
equivalence proofs of the survivors were stopped by the kernel for memory,
as in earlier runs. The analysis of the lane caught 29 of 30 (97%) and 19 of
20 control mutants (95%), with its two known survivors (33 and 109). The top's
analysis took 33 minutes and the lane's 14.

4 Not checked
=============

Two rules that the specification now states have no bench run: a core reset
alone clears ``STATUS[1]``, and a ``TONES`` write of 0x1000 stores 0.

A Gram whose inverse exceeds its largest pivot inverse by more than 64 times
still saturates without a count, and so does a block multiplier U above 32,
which a row with a small diagonal and a strong coupling to a later row gives.
None of the accuracy sets has such a Gram, but the model shows both with
Grams built for it (Iliamna-MINV Reference Model, section 2.1): the X case
is 11% wrong at condition 18,592, and the U case almost wholly wrong at
condition about 4 million. No format was changed for U.
