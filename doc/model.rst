..
   ===========================================================================
   model.rst -- lane arithmetic, operation count and tone schedule
   ===========================================================================

============================
Iliamna-MINV Reference Model
============================

1 Design
========

Each lane inverts the Gram mantissa matrix G of a tone by 2x2-block LDL and
a block triangular recursion, and carries the Gram exponent separately. The
matrix is split into four 2x2 blocks per row (block k holds rows 2k and
2k+1). The factoring computes the following, row block by row block:

* V(k,j) = G(k,j) - sum over m < k of U(m,k)^H V(m,j), for j >= k
  (the Schur complement rows, where V(k,k) is pivot block D(k)),
* N(k) and f(k), the pivot inverse D(k)^-1 = N(k) 2^f(k), in the pivot unit,
* U(k,j) = D(k)^-1 V(k,j) for j > k.

The inversion computes the upper triangle of X = G^-1 from the bottom block
row up (the Takahashi recursion of the block unit-triangular factor):

* X(i,j) = -sum over k > i of U(i,k) X(k,j), for j > i,
* X(i,i) = D(i)^-1 - sum over k > i of U(i,k) X(k,i),

where X(k,j) for k > j is read as X(j,k)^H. Only the upper triangle of X is
formed, and no entry of the lower triangle is ever stored.

The model in ``model/`` defines the arithmetic operation by operation. The
RTL executes exactly the operations of the generated microcode
(``rtl/minv_schedule_pkg.sv``), so that model and RTL agree bit for bit by
construction. The model also executes the microcode itself, cycle by cycle
with the allocated register entries, and compares the result with the
operation-by-operation evaluation.

2 Number formats
================

2.1 Working formats
-------------------

Every register entry holds a complex value of two 20-bit two's-complement
components. A real value has a zero imaginary part. The class of a value
fixes its binary point, as listed below.

=====================  ==================  ===============  ========================
Class                  Values              Fraction bits    Range
=====================  ==================  ===============  ========================
V                      G, V, D             8                +-2048 (Gram LSB)
U                      U = D^-1 V          14               +-32
N                      normalized D^-1     19               +-1
X                      inverse             per tone         see section 4
accumulator            sum of products     as products      44 bits
=====================  ==================  ===============  ========================

A Gram mantissa enters the V format by a left shift of 8, which is exact.
The V format covers every Schur complement, because the diagonal of a Schur
complement of a positive-definite matrix never exceeds that of the Gram. U
exceeds its range when a pivot block is close to singular, or when a row
with a small diagonal is coupled to a later row by more than 32 times that
diagonal, and then saturates. X saturates only when an entry of the inverse
is more than 64 times the largest pivot inverse (section 3.3). Neither
happens in the accuracy sets of section 7 without a clamped pivot, but both
can be built from 2047 times the identity. Diagonals of 1 and 2026 at rows
0 and 2 with entry (0,2) = 45 saturate U(0,2). Diagonals of 12 and 2047 at
the same rows with entry (0,2) = 156 saturate X(0,0), so that the inverse is
11% wrong. Neither increments the saturation counter.

2.2 Accumulation and rounding
-----------------------------

Every multiply-accumulate operation sums its products exactly in a 44-bit
accumulator and rounds once, when the sum is written back. The write-back
shifts the sum right, rounds half up (add half an LSB, then shift) and
saturates to the 20-bit range. The shift is either a constant of the
operation (14, for products of a U value with a V or X value) or the U shift
of a pivot (section 3.3). Results that are real (diagonal entries of
Hermitian blocks) are written with a zero imaginary part.

A load term adds an operand that is not multiplied (a Gram entry, or N for
the D^-1 term of X(i,i)). It enters the accumulator as the operand shifted
left by 14 and then right by the D shift of its pivot, rounded towards minus
infinity.

3 Pivot unit
============

3.1 Acceptance and clamp
------------------------

A pivot block [[a, b], [b*, c]] (V format) is accepted when
a >= 1/16 LSB, c >= 1/16 LSB and the determinant ``det = ac - |b|^2`` is at
least the floor max(ac / 256, 2^-16), where ac uses the clamped diagonals.
Otherwise a diagonal below 1/16 LSB is raised to 1/16 LSB and a determinant
below the floor is raised to the floor. A clamped pivot block is still
inverted and the tone is still written. A tone with at least one clamped
pivot block increments the lane saturation counter once. The relative floor
allows a correlation of up to 0.998 between the two rows of a pivot block.

For example, the block [[-2, 0], [0, -1]] LSB has a positive determinant but
negative diagonals, so both diagonals are clamped to 1/16 LSB and the
counter increments. Line 1 of the degenerate test set reaches this block as
the Schur complement of block 1.

3.2 Reciprocal
--------------

The clamped determinant (an integer with 16 fraction bits) is normalized to
a 16-bit mantissa m in [1, 2) and its bit length L. The seed y0 is read from
a 128-entry table addressed by the seven fraction bits below the leading one
of m, y0 = round(1024 / (1 + (index + 0.5) / 128)), which is accurate to
about 2^-8. One Newton-Raphson step gives

   y = round(y0 (2 - m y0)) with 17 fraction bits,

accurate to about 2^-16. The RTL forms the step as 2 y0 - m y0^2, with y0^2
from a second table, so that it takes one product instead of two in series.
The result is the same integer. The adjugate [[c, -b], [-b*, a]] is
normalized by the bit length s of ``a | c | |b_re| | |b_im|`` (one's-complement
magnitudes), so that its largest component has its leading one at bit 18.
The pivot inverse is then

   N = round(y * adjugate) in the N format, and D^-1 = N 2^f,
   f = s + 8 - L + 1.

3.3 Shifts
----------

The pivot unit keeps two shifts per pivot and register set. The U shift
19 + 8 - 14 - f (limited to 0 to 63) rounds N V into the U format. After the
last pivot, fmax = max f(k) sets the X format of the tone as
X = G^-1 2^(13 - fmax). The largest pivot inverse then lies below 2^13, and
the inverse has 6 bits of headroom. The D shift 6 + fmax - f(k) (limited to
63) aligns N(k) to the X format in the load term of X(k,k).

An entry of the inverse can exceed the largest pivot inverse when a row with
a small diagonal is strongly coupled to a later row. In line 1 of the
headroom test set, entry (1,1) is 14 times the largest pivot inverse. The
headroom is set so that no tone of the accuracy sets of section 7 reaches the
limit of the X format. With 3 bits, 9 of the 3,000 tones of the set with
streams spread over 12 dB reached it. A Gram whose
inverse exceeds the largest pivot inverse by more than 64 times is still
possible, and its entry then saturates without a count.

3.4 Pipeline
------------

The pivot unit captures a block in cycle c0 and writes N in c10. No path
through a stage passes more than one set of partial products of about 10 by
10 bits or one carry-propagate adder. The stages are listed below.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
c0     capture a, b, c (block 0 from the Gram entries, later blocks from
       the write-back registers of units 0, 1 and 2)
c1     diagonal clamp, adjugate bit length, partial products of ``|b|^2``
c2     partial products of ac, sum ``|b|^2``, normalized adjugate
c3     determinant and floor
c4     determinant clamp, bit length L
c5     mantissa, f and U shift, seed and seed square
c6     partial products of m y0^2, f and U shift stored (valid from c7)
c7     y, and after the last pivot fmax, D shifts and tone results
       (valid from c8)
c8     partial products of y * adjugate
c9     N rounded and saturated into the output register
c10    N written to the register file
=====  ===================================================================

4 Output word
=============

The inverse is packed in the Gram word format. The inverse of a
positive-definite matrix has its largest magnitudes on the diagonal, so the
output shift t is taken from the diagonal alone, as
t = max(0, bitlen(OR of the positive X(i,i)) - 11). Every entry is rounded
half up after a right shift by t. Diagonals are limited to 0 to 2047, and
off-diagonal components to -2048 to 2047. The output exponent is
t + fmax - 13 - e, with e the Gram exponent, limited to -128 to 127. An
inverse whose exponent is limited has mantissas that are not scaled to it
(line 11 of the degenerate set).

5 Operation count
=================

An operation slot is one cycle of one multiply-accumulate unit, which forms
one complex product or one load term. The slots of one tone are listed
below. The four reciprocals and the pivot inverses N take no unit slots.

===========================  =========  =====  =====  ========
Step                         Results    Slots  Loads  Products
===========================  =========  =====  =====  ========
V, off-diagonal blocks       12         44     12     32
V, pivot blocks 1 to 3       9          45     9      36
U = N V                      24         48     0      48
X, off-diagonal blocks       24         96     0      96
X, diagonal blocks           12         64     12     52
Total                        81         297    33     264
===========================  =========  =====  =====  ========

The diagonal entries of Hermitian blocks (17 results, 62 slots) need only
the real part of their products. Counting those products and the real-by-
complex products of N at half cost brings the count near 256. A unit with
two read ports cannot issue two such products in one cycle, however, so the
schedule uses the slot count.

6 Schedule
==========

6.1 Method
----------

The schedule is a modulo schedule with an initiation interval of 64 cycles,
held as microcode. The microcode has one word per cycle and unit (operation
type, operand entries, conjugate flags, accumulator and clear, shift source,
destination) and one word per cycle for the pivot unit. The sequencer runs
64-cycle frames. The tone loaded for frame f runs the words of stage s in
frame f+s and uses register set f mod 2, so that the factoring of one tone
overlaps the inversion of the previous ones. Every operation of every tone
is issued at a fixed cycle, and the arithmetic is therefore independent of
traffic. A generated table suits a fixed, fully known data flow better than
a programmable sequencer, and it lets the model run the exact words of the
RTL.

Each unit has two accumulators, so two sums can interleave on one unit. The
terms of a sum are issued in order of operand availability. The pivot unit
writes N ten cycles after it captures a block. A unit reads operand A (U and
N values) and operand B (Gram, V and X values) in the issue cycle t and runs
the stages below. A result is readable six cycles after its last term.

=====  ===================================================================
Cycle  Work
=====  ===================================================================
t-1    operand entries decoded into a registered one-hot select
t      operand entries read into the operand registers, D shift of a load
       term selected
t+1    partial products of 10 by 11 bits, load term shifted by its D shift
t+2    carry-save accumulation of the partial products or the load term,
       with the conjugate and negate signs
t+3    accumulator resolved by a carry-propagate adder, output shift
       selected
t+4    round, shift and saturate into the write-back register
t+5    register file write
=====  ===================================================================

The sequencer reads the microcode two cycles ahead of issue, so that the
register file can decode the entries in cycle t-1. The accumulator is held
as a sum word and a carry word. Only the accumulation feeds back on itself,
and it is one cycle of full adders, so consecutive terms of a sum can issue
in consecutive cycles. The carry-save form is exact modulo 2^44, as is the
44-bit accumulator.

6.2 Pivot chain
---------------

The four reciprocals form the only serial chain of the factoring. For each
pivot the chain is the capture of D(k), the pivot unit (11 cycles), the two
products of U(k,k+1) (7 cycles) and the last two products of D(k+1)
(6 cycles), 24 cycles in all. All other terms of D(k+1) are issued before
N(k) is available, and units 0, 1 and 2 hand a, b and c of D(k+1) to the
pivot unit in the cycle of their write-back. The chain gives the capture
cycles below, counted from the last cycle of the Gram load.

==========  ==============  =================
Pivot       Capture cycle   N readable
==========  ==============  =================
0           1               12
1           25              36
2           49              60
3           74              85
==========  ==============  =================

The schedule places capture 3 one cycle after the chain bound. The factoring
therefore ends in the second frame of the tone, which is possible because
the stages of consecutive tones overlap.

6.3 Unit count
--------------

The schedule generator tries the unit counts 3 to 6. A schedule holds
64 cycles a tone when every slot fits the 64-cycle reservation table and
every value lives for less than two frames, so that two register sets are
enough. The results are listed below.

=========  =========  ===========  =====================================================
Units      Capacity   Holds 64     Reason
=========  =========  ===========  =====================================================
3          192        no           fewer slots than the 297 of a tone
4          256        no           fewer slots than the 297 of a tone
5          320        no           93% load, with the inversion waiting for free slots
                                   and U and N values outliving two frames
6          384        yes          77% load, write-back 152 cycles after the Gram load
=========  =========  ===========  =====================================================

``MAC_UNITS`` is 6. The sweep keeps the shortest latency, while the committed
schedule keeps the fewest register entries (section 6.4) at one cycle more.
The Gram read request is issued at frame cycle 60, so that a grant delayed by
up to two cycles still loads the Gram by the frame start. The pack starts at
cycle 151 of the tone. The entries are shifted in the next cycle and rounded
in the one after, and the inverse is written back at cycle 153 (frame cycle
25 of stage 2).

6.4 Register file
-----------------

Values are allocated to entries by their lifetimes, modulo two frames. Gram
entries are fixed (entry 0 to 35 of port B, in the word order of the upper
triangle) and the pivot blocks 1 to 3 are not stored. The register file
holds two sets of 33 port-A entries and 63 port-B entries, 192 entries of
40 bits in all. Each read port selects only among the entries that its unit
reads, and each entry takes only the units that write it. Seed 146 with
window 6 gives the fewest entries among the seeds 0 to 199 and the windows
6 to 16.

7 Accuracy
==========

The tables below give the largest entry error of the packed inverse,
relative to the largest entry, against a double-precision inverse of the
quantized Gram, over 3,000 random MMSE Grams normalized so that the largest
diagonal mantissa is 1024 to 2047 (8x8 channels, Rayleigh or exponentially
correlated with coefficients 0.3 to 0.95, SNR 0 to 40 dB). The first set has
its stream powers spread over 6 dB, the second over 12 dB. The column
"Limited" counts the tones with an entry of the inverse at the limit of the X
format. The last column compares with the inverse of the Gram before
quantization, which is dominated by the 12-bit input format. Tones whose
quantized Gram is not positive definite are left out. The figures were
produced by ``python3 model/minv_vectors.py --table 3000``, with
``--spread 12`` for the second set.

The figures for streams spread over 6 dB are listed below.

=================  ======  ========  ========  ===========  ===========  ===========
Condition          Tones   Clamped   Limited   Median       99th pct.    Unquantized
=================  ======  ========  ========  ===========  ===========  ===========
1 to 100           744     0         0         6.0e-4       1.1e-3       5.6e-3
100 to 1000        1476    0         0         8.2e-4       4.9e-3       2.7e-2
1000 to 10000      641     0         0         3.3e-3       3.2e-2       1.7e-1
10000 to 100000    74      3         0         2.3e-2       3.7e-1       1.4
above 100000       9       1         0         2.1e-1       9.0e-1       5.9
=================  ======  ========  ========  ===========  ===========  ===========

The figures for streams spread over 12 dB are listed below.

=================  ======  ========  ========  ===========  ===========  ===========
Condition          Tones   Clamped   Limited   Median       99th pct.    Unquantized
=================  ======  ========  ========  ===========  ===========  ===========
1 to 100           798     0         0         6.1e-4       9.6e-4       5.6e-3
100 to 1000        1352    0         0         7.8e-4       3.7e-3       3.5e-2
1000 to 10000      671     0         0         2.6e-3       2.0e-2       2.1e-1
10000 to 100000    87      0         0         1.6e-2       2.0e-1       1.1
above 100000       5       0         0         2.5e-1       3.6e-1       20.8
=================  ======  ========  ========  ===========  ===========  ===========

The output rounding alone gives 2.4e-4. Up to a condition number of 1000
the median error is 2.5 to 3.4 times that figure. Above that the error grows
with the condition number, but it stays well below the error that the
quantization of the Gram itself causes.

8 Files and commands
====================

The commands below regenerate the committed outputs and rerun the checks.
The first writes the test vectors, the next two print the accuracy tables,
the fourth writes the schedule package and runs the microcode on the update
vectors against the operation-by-operation model, and the last prints the
schedule summary for 3 to 6 units.

::

   python3 model/minv_vectors.py --out tests/cases
   python3 model/minv_vectors.py --table 3000
   python3 model/minv_vectors.py --table 3000 --spread 12
   python3 model/minv_schedule.py --units 6 --seed 146 6 \
       --package rtl/minv_schedule_pkg.sv --check tests/cases/update.gram.hex
   python3 model/minv_schedule.py --sweep

The files of the model are listed below.

=====================  ============================================================
File                   Contents
=====================  ============================================================
``minv_arith.py``      formats, pivot unit and packing
``minv_ops.py``        operations of a tone and their evaluation
``minv_schedule.py``   scheduler, register allocation, microcode, its executor and
                       the package writer
=====================  ============================================================
