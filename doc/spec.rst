Coupler-path calibration estimator
==================================

The estimator measures the coupler path of each of the 16 transmit chains of
a beamformer die. It injects an orthogonal QPSK sequence per chain onto the
chip bus, correlates the coupled sum that returns against early, prompt and
late copies of each chain's sequence, averages the correlations over
2,048-cycle segments, removes cross-chain leakage, and sends each chain a
complex gain and four fractional-delay taps on the correction bus. The
264-bit beam bus passes through the block from west to east with exactly two
register stages. The block is one flat level, ``cpcal``, in IHP SG13G2, clocked
by ``clk_core`` at 137.5 MHz (7.2727 ns) with a register port on ``clk_reg``
at 50 MHz. The 160 MHz speed grade runs revision 3 with ``clk_core`` at
160 MHz (see `160 MHz speed grade`_).

This document is the specification that the RTL, the reference model in
``model/`` and the testbench are written from. Ports, registers and the bus
protocols are tabulated in :doc:`interface`. The floorplan and the physical
budgets are in :doc:`floorplan`, and the notes for the chip integrator are in
:doc:`integration`.

Sizing parameter
----------------

``LAGS`` is a parameter of the top module, 3 (early, prompt, late) or 2
(early and late, with the prompt taken as their mean). It was set from the
first synthesis as described in :doc:`floorplan`. Every rule below holds for
both values unless it names one. Lag index ``l`` runs 0 = early, 1 = prompt,
2 = late for ``LAGS`` = 3, and 0 = early, 1 = late for ``LAGS`` = 2.

Number formats
--------------

All arithmetic is two's complement. In the formulas below:

* ``asr(v, s)`` is ``floor(v / 2**s)``, an arithmetic shift right.
* ``sat(v, n)`` clamps ``v`` to the n-bit signed range
  ``[-2**(n-1), 2**(n-1) - 1]``, and ``satu(v, n)`` to ``[0, 2**n - 1]``.
* A complex value is a pair (I, Q). ``a (x) b`` is the complex product
  ``(aI*bI - aQ*bQ, aI*bQ + aQ*bI)``, computed exactly before any shift.
* Q\ *m.n* is a signed value with *n* fraction bits and *m* bits in all
  above them, sign included.

Nothing wraps silently: every width below is wide enough for the exact result
unless a ``sat`` is written.

Correlation
-----------

Chips and samples
~~~~~~~~~~~~~~~~~

A segment is 256 chips of 8 samples, 2,048 cycles. A sequence set holds 256
words. Word ``c`` carries chain k's I chip in bit 2k and its Q chip in bit
2k+1, where 0 stands for +1 and 1 for -1. The injector reads one word per chip
from its set and holds it on ``chip_data`` for eight cycles, chips 0 to 255
in order, then repeats the set. A rise of ``ENABLE`` restarts the set at chip
0. While ``ENABLE`` is 0, or the core is in reset, ``chip_data`` is 0.

The coupled sum arrives on ``sum_i`` and ``sum_q`` as 12-bit signed samples,
one per cycle. Correlator sample ``n = 0`` of a segment is the sample on the
pins ``LOOP_DELAY`` cycles after the first cycle in which chip 0 of an
injector segment is on the ``chip_data`` pins. The block's own pipelines are
aligned to that definition, so a chain whose coupled signal returns exactly
``LOOP_DELAY`` cycles after its chip left the pins is at delay 0.

References
~~~~~~~~~~

Lag ``l`` has an offset ``o`` of -4 (early), 0 (prompt) or +4 (late) samples.
At correlator sample ``n`` the reference chip of chain k at that lag is the
chain's chip in word ``((n - o) mod 2048) >> 3`` of the correlators' set, so
the lags wrap within the set and each segment is a circular correlation. The
late reference is the prompt reference four samples later.

Accumulation
~~~~~~~~~~~~

The product of the sample ``s`` with the reference chip ``(cI, cQ)`` is the
sample times the conjugate of the chip rotated by 45 degrees, which is one of
four sign-and-swap selections:

======  ======  ==================
cI bit  cQ bit  product (I, Q)
======  ======  ==================
0       0       ( sI,  sQ)
0       1       (-sQ,  sI)
1       0       ( sQ, -sI)
1       1       (-sI, -sQ)
======  ======  ==================

Each of the ``16 x LAGS`` accumulators holds 24 bits per component and adds
one product per cycle. The sum over a segment of 2,048 twelve-bit samples is
at most 2**22 in magnitude, so it never overflows. At sample ``n = 0`` of a
segment each accumulator's total over the previous segment is copied into its
dump register, and the accumulator restarts from the product of sample 0.
The dump value ``d[k][l]`` is therefore the exact circular correlation over
one segment.

Which dumps are averaged
~~~~~~~~~~~~~~~~~~~~~~~~

A dump is discarded, not averaged, in three cases:

* It is the first dump after ``ENABLE`` rises, the dump made ``LOOP_DELAY`` +
  2,048 cycles after chip 0 first reaches ``chip_data`` after the rise. That
  segment started before the loop was full. The first averaged dump comes one
  segment later.
* It is the first dump after the correlators changed set at a swap. That
  segment straddles two sets. Discarding it also clears every chain's loaded
  bit, so that the next dump, the first that is wholly of the new set, loads
  the average. It does so even when the engine is still busy and the dump is
  dropped for that reason too.
* The engine is still busy with the previous segment. The dump is dropped and
  ``STATUS.DROPPED`` counts it.

The dump that ends at the correlators' swap boundary is the last one of the
old set and is averaged as usual.

The set boundary reaches the coupled sum late by each chain's path delay.
For a chain whose path is late, the first dump of the new set therefore
still holds up to four samples of the old set's last chip, and for a chain
whose path is early, the old set's last dump holds up to four samples of the
new set. Both dumps are used as stated above. The error is at most 4 of the
segment's 2,048 samples and decays from the average with the later dumps.

Average
-------

The average SRAM holds ``y[k][l]`` at word ``LAGS*k + l`` and the solved term
``x[k]`` at word ``16*LAGS + k``. A word is 64 bits, bits 31:0 for I and 63:32
for Q. Solved terms are 18-bit values, sign-extended in each half. With
``LAGS`` = 2, words 48 + k hold ``ys(yP[k])`` in the same form, written at the
start of each solve, because a slot has no room for the two reads that the
prompt average needs. ``y`` is the dump scaled by 2**8 and averaged, per component::

    if loaded[k]:  y = y + asr((d << 8) - y, AVG_SHIFT)
    else:          y = d << 8

The result always lies between the old ``y`` and ``d << 8``, so it fits in 32
bits. ``loaded[k]`` is cleared by ``rst_core_n``, by a discarded swap dump
(above) and by a swap that completes at once, and set when chain k's load has been written. The average phase
reads all lags of a chain and then writes them, so it takes ``2*LAGS`` cycles
of the SRAM per chain.

Solve
-----

Term scale
~~~~~~~~~~

The solver and the result unit work on 18-bit terms. A 32-bit average enters
as ``ys(v) = sat(asr(v, 14), 18)``, which is the dump divided by 64. The
prompt average is ``yP[k] = y[k][1]`` for ``LAGS`` = 3 and
``yP[k] = asr(y[k][0] + y[k][1], 1)`` (33 bits before the shift) for
``LAGS`` = 2.

Tables
~~~~~~

The three table SRAMs hold ``T_m[i][j]`` for m = 0, 1, 2 at word ``16*i + j``,
bits 15:0 for I and 31:16 for Q, each in Q2.14. ``T_m[i][j]`` is the
correlation of chain i's prompt reference with chain j's sequence delayed by
``(m - 1) * 4`` samples, normalised so that a chain alone at delay 0 gives
``T_1[i][i] = (1.0, 1.0)``::

    T_m[i][j] = 8 * sum over n of  prod(chip_j(((n - (m-1)*4) mod 2048) >> 3), ref_i(n))

where ``prod`` is the product of the table above applied to the chip value
+-1 +- j, so each component of the sum lies in [-2048, 2048]. The same tables
serve both values of ``LAGS``: they are single-reference correlations, and
the ``LAGS`` = 2 solve builds the mean reference's correlation from them.

Software computes and loads the tables. ``model/`` has the generator.

The leakage pass removes the other chains' correlation from the early and
late averages, but not a chain's own correlation one chip away. Sequences
must therefore have zero autocorrelation at a shift of one chip, or the
discriminator of each chain is biased by its own sidelobe (a random sequence
gives up to about 0.25 sample). The sequences of the test cases are built
that way.

Interpolation
~~~~~~~~~~~~~

Chips are held for 8 samples, so each correlation is linear between offsets
that are multiples of 8 samples. The delay estimate ``delta[j]`` of chain j is
Q1.15 in units of 4 samples, in ``[-32768, 32767]``. Every coefficient ``u``
below is Q2.15 (18 bits) and every slope ``s`` is a 17-bit difference of two
16-bit table entries. Per component::

    interp(u, s)           = sat(T1 + asr(u * s, 15), 16)
    interp2(uA, sA, uB, sB) = sat(T1 + asr(uA * sA + uB * sB, 16), 16)

with ``T1``, ``T0``, ``T2`` taken from ``T_1``, ``T_0``, ``T_2`` at the word
of the pair. The coefficient ``R`` used for a pair (i, j) depends on the
correlation it stands for:

===================  =================================================================
use                  R (per component)
===================  =================================================================
prompt, LAGS = 3     ``interp(delta_j, T2 - T1)`` if ``delta_j >= 0``, else ``interp(delta_j, T1 - T0)``
prompt, LAGS = 2     ``interp2(delta_j + 32768, T2 - T1, delta_j - 32768, T1 - T0)``
early                ``interp(delta_j + 32768, T2 - T1)``
late                 ``interp(delta_j - 32768, T1 - T0)``
===================  =================================================================

The early row is exact over the whole range of ``delta_j`` because the early
reference sees chain j at offset ``4*delta_j + 4``, which lies in [0, 8]; the
late row likewise sees ``4*delta_j - 4`` in [-8, 0].

Reciprocal of the diagonal
~~~~~~~~~~~~~~~~~~~~~~~~~~

For chain i, ``Rd`` is the prompt coefficient of the pair (i, i), and::

    m      = RdI**2 + RdQ**2                     (unsigned, at most 2**31)
    q      = div(2**26, m)                       (see Divider; Q2.14, unsigned)
    rcI    = sat(asr( RdI * q, 14), 18)
    rcQ    = sat(asr(-RdQ * q, 14), 18)

so that ``rc`` is ``conj(Rd) / |Rd|**2`` in Q4.14.

Sweeps
~~~~~~

``SWEEPS`` Gauss-Seidel sweeps run, each over chains i = 0 to 15 in order::

    acc  = (ys(yP[i]) << 14) - sum over j != i of  R_ij (x) t_j      (40 bits)
    e    = sat(asr(acc, 14), 18)                                     (per component)
    x[i] = sat(asr(e (x) rc_i, 14), 18)                              (per component)

where ``R_ij`` is the prompt coefficient and ``t_j`` is ``x[j]`` as last
written, except in the first sweep, where ``t_j = ys(yP[j])`` for every
``j > i``. Each ``x[i]`` is written to the average SRAM before any later chain
reads it. Within chain i's slot the terms are read in the order j = i+1, ...,
15, 0, ..., i-1, so the term written last is read last. The pipeline from the
read of a term to the write of the chain's result must therefore take at most
13 cycles, and a testbench assertion checks that no term is read while its
write is pending.

Leakage pass
~~~~~~~~~~~~

The early and late averages contain the other chains' leakage too, which
would bias the delay discriminator (about 0.25 sample for one interferer with
a one-chip cross-correlation of 1/16). After the last sweep, the solver runs
one more pass over chains k = 0 to 15 that removes it::

    accE = (ys(y[k][early]) << 14) - sum over j != k of  R^E_kj (x) x[j]
    accL = (ys(y[k][late])  << 14) - sum over j != k of  R^L_kj (x) x[j]
    E[k] = sat(asr(accE, 14), 18),   L[k] = sat(asr(accL, 14), 18)

with the early and late coefficients of the interpolation table. ``E[k]``,
``L[k]`` and ``x[k]`` go to the result unit. The pass uses the delay
estimates as they stood when the solve began.

Saturation
~~~~~~~~~~

Tables computed from a sequence set keep each component within 16,384
(8 times 2,048) of zero. The coefficient's
16-bit ``sat`` and the 18-bit ``sat`` of ``e``, ``x``, ``E`` and ``L`` clip
when software loads tables beyond that, such as a diagonal near 0.5 (a
reciprocal near 2) together with full-scale slopes towards a strong chain.
The test case ``saturate`` does so and drives all of them. The reciprocal's
own ``sat`` cannot clip. For ``m`` up to 2**26 the quotient overflows to
65,535, so ``|rc|`` is at most 4 ``|Rd|``, which is at most 32,768. For a
larger ``m``, ``|rc|`` is ``2**28 / |Rd|``, which is below 32,768.

Result
------

CORDIC
~~~~~~

One pipelined CORDIC serves every angle and magnitude, one operation per
cycle, on 20-bit X and Y and a 16-bit angle in units of 2*pi/65536. It runs 14
iterations, i = 0 to 13, with the angles::

    atan_i = 8192 4836 2555 1297 651 326 163 81 41 20 10 5 3 1

Vectoring of an 18-bit input (X, Y): if X < 0 the vector is negated and z
starts at 32768, else z starts at 0. Then at each iteration, if Y >= 0::

    X, Y, z = X + asr(Y, i), Y - asr(X, i), z + atan_i

else ``X, Y, z = X - asr(Y, i), Y + asr(X, i), z - atan_i``, with z taken
modulo 2**16. The magnitude is the final X (about 1.6468 times the input's
magnitude, at most 19 bits unsigned) and the angle is the final z.

Rotation of (X, 0) by an angle a: if a, read as a signed 16-bit value, is
beyond +-16384 (that is, ``a >= 16384`` or ``a < -16384``), X is negated and
a is reduced by 32768 (modulo 2**16). Then at each iteration, if a >= 0
(signed)::

    X, Y, a = X - asr(Y, i), Y + asr(X, i), a - atan_i

else ``X, Y, a = X + asr(Y, i), Y - asr(X, i), a + atan_i``. The output is
the final (X, Y), about 1.6468 times the input rotated.

Divider
~~~~~~~

The shared divider is radix 4 and gives a 16-bit quotient in 9 cycles. For
unsigned ``num`` and ``den`` of up to 32 bits::

    div(num, den) = 65535                      with flag ZERO, if den = 0
                  = 65535                      with flag OVERFLOW, if num >= den
                  = floor(num * 2**16 / den)   otherwise

Per chain
~~~~~~~~~

For chain k, with ``x``, ``E`` and ``L`` from the leakage pass:

1. Vectoring gives ``A`` and ``phi`` of ``x[k]``, ``a`` = magnitude of
   ``E[k]`` and ``b`` = magnitude of ``L[k]``.
2. Discriminator: ``q = div(|a - b|, a + b)`` and
   ``D = (q >> 1)`` if ``a >= b``, else ``-(q >> 1)``, in Q1.15.
3. The chain is weak if ``A < A_MIN`` or ``a + b < A_MIN``. A weak chain keeps
   its delay and its gain, its word 3 carries the WEAK flag, and
   ``STATUS.WEAK`` counts it.
4. Delay: unless weak,
   ``delta_new = clamp(delta + asr(-D - delta, LOOP_SHIFT), -32768, 32767)``;
   if weak, ``delta_new = delta``. The new estimates of the chains that the
   pass reaches replace the old ones together when the result pass ends, so
   the whole pass, leakage included, uses one set of estimates.
5. Gain magnitude: ``g = div(A_REF, A)``. Rotation of ``(g, 0)`` by ``-phi``
   gives ``(X, Y)``, and the gain is ``G = (sat(asr(X, 2), 16), sat(asr(Y, 2), 16))``
   in Q2.14. The CORDIC's own growth cancels between ``A`` and the rotation, so
   ``|G|`` is ``A_REF / |x|``, and at most about 1.647. A weak chain whose gain
   is valid sends its previous gain, read back from word 0 of its results.
   The ``sat`` never clips. The quotient ``g`` is at most 65,535, and the
   rotation gives ``|X|`` and ``|Y|`` of at most 1.6468 ``g`` plus 24 for
   the truncation of its 14 steps, 107,946 for the largest ``g``. The
   model's rotation of (65,535, 0) by each of the 65,536 angles reaches
   107,923. So ``asr(X, 2)`` and ``asr(Y, 2)`` stay within 26,987 of zero,
   5,780 short of the 16-bit limit.
6. Taps, from ``delta_new``. The correction delay is ``-4 * delta_new`` samples.
   With ``c = -delta_new`` (17 bits), the whole-sample part is
   ``W = asr(c, 13)`` (in [-4, 4]) and the fraction is
   ``u = (c & 0x1FFF) << 2`` in Q1.15, ``0 <= u < 32768``. The four cubic
   Lagrange taps for nodes -1, 0, 1, 2 are::

       a  = u - 32768
       b  = u - 65536
       cc = u + 32768
       pab = asr(a * b, 15)
       puc = asr(u * cc, 15)
       h0 = -asr(asr(u * pab, 15) * 21845, 18)
       h1 =  asr(asr(cc * pab, 15), 2)
       h2 = -asr(asr(b * puc, 15), 2)
       h3 =  asr(asr(a * puc, 15) * 21845, 18)

   each in Q2.14 and kept to 16 bits by ``sat``. At ``u = 0`` they are
   (0, 1.0, 0, 0). The ``sat`` never clips, because the taps of a cubic
   Lagrange interpolator for ``0 <= u < 1`` lie within [-1/16, 1]. Over all
   8,192 values of ``u`` the formulas above give ``h0`` and ``h3`` in
   [-1,052, 0], ``h1`` in [1, 16,384] and ``h2`` in [0, 16,383].
7. Gain-valid bit: ``gain_valid[k]`` is cleared by ``rst_core_n`` and set by
   the first result of chain k that is not weak. Until it is set, a weak
   chain sends the neutral gain (1.0, 0) and the taps of its current delay,
   and word 3 carries the NEUTRAL flag as well as WEAK.

Result words
~~~~~~~~~~~~

Chain k's four words go to word ``4*k + w`` of the results SRAM and, in the
same order, into the correction queue. The correction bus carries bits 31:0;
bits 63:32 hold values for software.

====  ==========================================  ======================================
w     bits 31:0 (correction bus)                  bits 63:32
====  ==========================================  ======================================
0     G: I in 15:0, Q in 31:16                    ``satu(A, 16)`` in 15:0, ``phi`` in 31:16
1     h0 in 15:0, h1 in 31:16                     D in 15:0, ``delta_new`` in 31:16
2     h2 in 15:0, h3 in 31:16                     ``satu(a, 16)`` in 15:0, ``satu(b, 16)`` in 31:16
3     W in 7:0 (signed), flags in 12:8,           0
      ``delta_new`` in 31:16
====  ==========================================  ======================================

Flags in word 3: bit 8 WEAK, bit 9 ZERO (either division of the chain), bit
10 OVERFLOW (either division), bit 11 NEUTRAL, bit 12 reserved (0). The
reciprocal's flags are not reported. Bits 15:13 are 0.

Segment schedule
----------------

The engine runs once per averaged dump. Correlation never stops.

=======  ==========================================  ============================  =========  =========
phase    work                                        owner of the average SRAM     LAGS = 3   LAGS = 2
=======  ==========================================  ============================  =========  =========
dump     accumulators to dump registers              none                          1          1
average  per chain, read all lags, then write them   average unit                  101        69
solve    a start, then SWEEPS sweeps of 16 slots     solver                        824        869
         of 17 cycles (LAGS = 2: a 48-access
         prologue first)
result   leakage pass and result pass together,      solver (reads), result unit   563        563
         one 32-cycle slot a chain                   (u_result)
idle     register port                               register port                 the rest   the rest
=======  ==========================================  ============================  =========  =========

The cycle counts are those measured on the RTL with ``SWEEPS`` = 3. The solve
takes ``8 + 272 * SWEEPS`` cycles with ``LAGS`` = 3 and ``53 + 272 * SWEEPS``
with ``LAGS`` = 2. From the dump to the last result word written takes about
1,500 cycles, against the limit of 1,600. The testbench measures it at the
ports, from the cycle in which the segment's last sample is on the sum pins to
the transfer of the pass's last correction word, and prints
``FIGURE solve_cycles N``, the longest such interval over the workload's
segments with ``corr_ready`` held high.

The solve and result phases run only if ``ENABLE`` is 1 and ``HOLD`` is 0
when the average phase ends. A pass that has started completes, unless a
table write ends it early (see Where requests meet in the interface
document). If the correction queue is full, the result pass waits with its
words in registers, and the average and results SRAMs are granted to the
register port meanwhile.

Set swap and HOLD
-----------------

Software writes the set that neither reader uses, then writes ``SWAP`` = 1 in
CTRL. SWAP is pending from that write until two cycles after the
correlators' boundary at the pins. The injector changes set at its first
segment boundary at least 12 cycles after the SWAP write is performed, and
the correlators at theirs, ``LOOP_DELAY`` cycles later. While SWAP is
pending, sequence reads and writes and a second write of ``SWAP`` = 1 wait
without an acknowledge. If ``ENABLE`` is 0 before or after the write of
SWAP, or is cleared while SWAP is pending, the swap completes at once for
both readers and clears the loaded bits, so no access can wait for a
boundary that never comes.

Writing ``SWAP`` = 1 also sets ``HOLD``. While HOLD is set the averages go on
but no solve, result pass or correction word runs, and the delay estimates
stay as they are. Software loads the tables for the new set and then, no
earlier than one segment after ``STATUS.PENDING`` reads 0, clears HOLD. Software sets HOLD itself before it rewrites the tables at any other
time.

Register port and resets
------------------------

The register port crosses from ``clk_reg`` to ``clk_core`` with a four-phase
level handshake, described with its timing in :doc:`interface`. Each reset
clears its own domain alone, and each must be asserted for at least 8
``clk_reg`` cycles (160 ns, 22 ``clk_core`` cycles at 137.5 MHz).

Final drop: outlier gate
------------------------

The final drop is the second revision of the block, and ``VERSION`` reads
revision 2 in it. It adds an outlier gate to the average unit. A dump whose
prompt differs from the chain's prompt average by more than the chain's
threshold is withheld from the average and counted. Everything above holds
for the drop unless this section says otherwise. The registers that the gate
adds (``THRESHOLD``, the withheld counters, ``CTRL.RELOAD`` and
``STATUS.RELOADS``) are tabulated in :doc:`interface`. In the base these
locations read 0 and ignore writes.

Gate decision
~~~~~~~~~~~~~

For chain k the gate compares the prompt of the new dump with the prompt of
the average before the update. With ``LAGS`` = 2 the prompt is the sum of the
early and late values, for the dump and for the average alike. Per
component::

    f[l] = (d[k][l] << 8) - y[k][l]              (33 bits, the difference the base forms)
    D    = f[1]                                  (LAGS = 3)
    D    = f[0] + f[1]                           (LAGS = 2, 34 bits)
    e    = asr(D, 8)                             (26 bits)

The magnitude is an alpha-max-beta-min estimate with alpha = 1 and
beta = 3/8::

    s(v) = (v >> 2) + (v >> 3)
    mag  = max(|eI| + s(|eQ|), |eQ| + s(|eI|))

The dump is withheld if ``loaded[k]`` is set and ``mag > THRESHOLD[k]``.

For ``a = max(|eI|, |eQ|)`` and ``b = min(|eI|, |eQ|)``, ``mag`` lies in
``(a + 3b/8 - 2, a + 3b/8]``, so it is between 0.972 and 1.068 times the
true magnitude of ``e``, apart from up to 2 LSB of truncation. Both sums are
formed and each is compared with the threshold, and the dump is withheld if
either exceeds it. That is the same as comparing ``mag``, and no comparison
of ``|eI|`` with ``|eQ|`` is needed ahead of the adders. For ``a`` close to
``b`` the truncation can make the second sum the larger one by 1 LSB.

``|D|`` is at most 2**32, so ``|e|`` is at most 2**24 per component and
``mag`` at most 1.375 * 2**24. ``THRESHOLD`` therefore has 25 bits, which
hold every magnitude, and its reset value 2**25 - 1 lies above all of them,
so a chain at its reset threshold is never withheld. ``|eI|`` and ``|eQ|``
are held in 25 bits and each sum in 26 bits, so no comparison can wrap.

``e`` is in dump LSBs. A change ``Delta`` of a chain's complex amplitude at
the coupled sum (in sample LSBs) moves its prompt by 2048 * sqrt(2) *
``|Delta|``, about 2,896 ``|Delta|``. That holds for ``LAGS`` = 2 over the
whole delay range, and for ``LAGS`` = 3 at delay 0, falling to half at 4
samples. A threshold of a quarter of a chain's prompt is about 724 times its
amplitude.

Average phase
~~~~~~~~~~~~~

The reads of the average phase are those of the base. The write stream
(write enable, address, data and the loaded-bit update) is delayed by 4
cycles, so that the registered decision of a chain is ready before the
chain's first write. The interleave is kept: reads still fall in even cycles
and writes in odd cycles. In the table, cycle 0 is the cycle in which the
average unit is started, ``i = LAGS*k + l`` is the entry of lag l of chain
k, and ``p`` is the entry whose read completes the chain's prompt: the prompt
lag (``3k + 1``) for ``LAGS`` = 3 and the late lag (``2k + 1``) for ``LAGS`` =
2. The chain's first entry is ``p - 1`` for both values.

=========================  ==================================================================
cycle                      work
=========================  ==================================================================
2 + 2i                     entry i read, as in the base
5 + 2i                     ``f[l]`` of entry i registered, as in the base
6 + 2p                     ``e`` of chain k registered (``LAGS`` = 2 holds ``f[0]`` from cycle 3 + 2p)
7 + 2p                     ``|eI|`` and ``|eQ|`` registered, compared with ``THRESHOLD[k]``
8 + 2p                     withhold decision of chain k registered
9 + 2p                     first write of chain k (entry p - 1)
11 + 2i                    entry i written unless its chain is withheld (base: 7 + 2i)
11 + 2(LAGS*k + LAGS - 1)  last write slot of chain k, in which its loaded bit, consecutive
                           count and withheld counter are updated
=========================  ==================================================================

One decision register serves every chain, because the decision of chain
k + 1 is registered after the last write of chain k.

The average phase ends with the last write, 4 cycles later than in the base.
It takes 73 cycles with ``LAGS`` = 2 (base 69) and 105 with ``LAGS`` = 3
(base 101). The workload's ``solve_cycles`` figure grows by the same 4 cycles,
from 1,508 to 1,512 at ``LAGS`` = 2, within the limit of 1,600. The magnitude
pipeline runs at the same latency for both values of ``LAGS``.

Withheld dumps and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A withheld dump writes none of the chain's lags, so the average SRAM keeps
the chain's previous averages, and its loaded bit stays set. The gate acts
on the write enables and on the loaded-bit and count updates only. Every
other chain is averaged as in the base, and the solve and result passes run
as usual on the averages as they stand.

Each chain has an 8-bit withheld counter that counts one for every withheld
dump. The counters run free, wrap from 255 to 0, are cleared only by
``rst_core_n`` and ignore writes. To count the withheld dumps of a chain over
an interval, you read its counter at both ends and take the difference
modulo 256. That is exact while fewer than 256 dumps of the chain are
withheld between two reads. At one dump per segment that is 256 segments,
3.81 ms at 137.5 MHz (see `160 MHz speed grade`_ for the grade's times). No
count is lost between a read and a clear, because there is no clear.

Only averaged dumps reach the gate. A discarded or dropped dump is neither
withheld nor counted, and it neither adds to nor breaks a run of consecutive
withheld dumps.

Recovery
~~~~~~~~

A chain whose average is far from every dump would otherwise be withheld for
good. Two rules bring it back:

* The discarded first dump after ``ENABLE`` rises clears the consecutive
  counts of every chain and the loaded bit of every chain whose
  ``THRESHOLD`` is below its reset value, even when the engine is busy and the
  dump is dropped for that reason too. The first averaged dump after the rise
  therefore loads every chain that the gate can withhold. A chain at the reset
  threshold can never be withheld, so it carries its average over the rise as
  in the base, and a drop with every threshold at reset averages exactly as
  the base does.
* Each chain keeps a count ``c[k]`` of consecutive withheld dumps, 4 bits,
  saturating at 15. At a withheld dump, ``c[k] = min(c[k] + 1, 15)``, and if
  ``RELOAD`` is not 0 and ``c[k] >= RELOAD``, ``loaded[k]`` clears,
  ``c[k]`` returns to 0 and ``STATUS.RELOADS`` counts one. At a dump of the
  chain that is written, weighted or loading, ``c[k]`` returns to 0. The
  next averaged dump of a reloaded chain loads its average.

``RELOAD`` = 0 turns the second rule off. Its reset value is 8, half the
average's time constant at the reset ``AVG_SHIFT`` of 4, so that a burst of
up to 7 outlier segments is rejected whole, while a chain that has lost
track recovers within 9 averaged segments (134 us at 137.5 MHz when no dump
is dropped).
Every clear of the loaded bits (``rst_core_n``, a swap, the straddling dump,
the first dump after ``ENABLE`` rises) also clears every ``c[k]``. Note that
``RELOAD`` lies in ``CTRL``, so in the drop every ``CTRL`` write sets it, and
software written for the base, which writes 0 to those bits, turns the second
rule off. Revision 3 runs such software unchanged (see `Revision 3`_).

A clear of the loaded bits and consecutive counts that comes while an average
phase runs (from the discarded first dump after ``ENABLE`` rises, or from a
swap that completes at once, or the straddling dump) is held until that
phase's last write slot has passed, and is then applied at the end of the
first cycle after the phase (cycle 74 with ``LAGS`` = 2, 106 with ``LAGS`` =
3), over the phase's own updates. Every chain of the phase is therefore
decided on the loaded bits and counts as they stood when the phase began, and
the counters and ``STATUS.RELOADS`` do not depend on the cycle in which the
clear came. A held clear from the rise of ``ENABLE`` picks its chains by the
thresholds in force when it is applied. A dump that is both the straddling
dump and the first after the rise clears every chain.

A chain's loaded bit, consecutive count, withheld counter and
``STATUS.RELOADS`` take their new values at the clock edge that opens the
chain's last write slot. A withheld chain's write slots make no access to
the average SRAM.

``STATUS.RELOADS`` counts the reloads of all chains. It runs free, wraps from
255 to 0 and is cleared only by ``rst_core_n``, not by a ``STATUS`` write, so
that, like the withheld counters, it loses no count between a read and a
clear.

With ``R`` = ``RELOAD`` not 0, a chain that the gate has locked out follows
the new value within the numbers of averaged segments below, counted from
the first segment that shows the new value over its whole length. A step
inside a segment adds one segment when that segment's partial dump lies
within the threshold, because that dump is averaged and restarts the count.

====================================  =====================================================
lock-out                              the average follows the new value at
====================================  =====================================================
outlier in the loading dump           averaged dump R + 1 after the bad load (9 at reset);
                                      R dumps are withheld and counted
step of the path past the threshold   averaged dump R + 1 after the step (9 at reset);
                                      R dumps are withheld and counted
``LOOP_DELAY`` changed through        the first averaged dump after the rise, which loads
``ENABLE``                            whatever ``RELOAD`` is; nothing is withheld
====================================  =====================================================

With ``RELOAD`` = 0 the first two cases stay locked out until a swap, a
fall and rise of ``ENABLE``, a higher threshold or ``rst_core_n``. An outlier
in the loading dump that lies within the threshold of the later dumps is not
a lock-out: the later dumps are averaged and pull the value back at the rate
of ``AVG_SHIFT``.

Special cases
~~~~~~~~~~~~~

Loading dump
    A dump of a chain whose loaded bit is clear loads the average whatever
    its magnitude. It is always written and never counted.

Swap
    The straddling dump clears the loaded bits and the consecutive counts as
    in the base, so the first dump wholly of the new set loads every chain.
    The dump that ends at the swap boundary passes the gate as usual. A swap
    that completes at once while ``ENABLE`` is 0 clears them too.

HOLD
    The averages go on under ``HOLD``, and the gate with them. Withheld dumps
    are counted and reloads take place as in normal operation.

ENABLE low and its rise
    An average phase that is running when ``ENABLE`` falls completes, with
    the gate, its counts and reloads. After it no dump is made, so the gate
    does nothing. The thresholds, ``RELOAD`` and the counters keep their
    values and can be written and read. When ``ENABLE`` rises, the discarded
    first dump clears the consecutive counts, and the loaded bits of the
    chains whose threshold is below its reset value, as described under
    Recovery. For those chains this differs from the base, where the
    averages loaded before ``ENABLE`` fell are carried on.

Threshold written during a pass
    ``THRESHOLD[k]`` is sampled in cycle 7 + 2p of each average phase. A
    write performed while an average phase runs therefore applies to chain k
    in that phase only if the chain has not reached that cycle, which you
    cannot tell from the register port. Every average phase that starts after
    the write's acknowledge uses the new value. Writes during the solve,
    result and idle phases apply from the next average phase.

RELOAD written during a pass
    ``RELOAD`` is sampled in the cycle before each chain's last write slot,
    with the same
    consequence as for a threshold. Because the check is ``c[k] >= RELOAD``,
    a chain whose count already reaches a lowered ``RELOAD`` is reloaded at
    its next withheld dump.

Swap completing at once during the average phase
    A ``CTRL`` write with ``ENABLE`` = 0 can complete a swap while an average
    phase runs. Its clear of the loaded bits and counts is held until the
    phase's last write slot has passed, as described under Recovery, so
    every chain of the phase is gated on the bits it started with.

Resets
~~~~~~

The thresholds, ``RELOAD``, the counters, the consecutive counts and
``STATUS.RELOADS`` are in the ``clk_core`` domain.

=============  =====================================================================
reset          effect on the gate, with the other domain running
=============  =====================================================================
rst_core_n     every ``THRESHOLD`` to 0x1FFFFFF, ``RELOAD`` to 8, the withheld
               counters, consecutive counts and ``STATUS.RELOADS`` to 0, loaded
               bits cleared. In revision 3 ``RELOAD`` goes to 8 also when the reset
               interrupts a ``CTRL`` write, whatever that write's bit 31
rst_reg_n      nothing of the gate changes. A threshold or ``CTRL`` write that the
               core has started completes. A counter read whose acknowledge is
               discarded loses no count, because a read does not clear
=============  =====================================================================

Revision 3
----------

Revision 3 is the final drop with one change to ``CTRL`` (release 1.3), and
``VERSION`` reads revision 3 in it. It is laid out from synthesis in the
base's floorplan, as the drop is. Everything that this document gives for the
drop holds for revision 3 unless it names revision 3.

``CTRL`` bit 31 is ``RELOAD_WRITE``. A ``CTRL`` write loads ``RELOAD`` from
bits 27:24 only when bit 31 is 1, and leaves ``RELOAD`` as it is when bit 31
is 0. Every other field of ``CTRL`` is written by every ``CTRL`` write, as in
the drop, and bit 31 reads 0.

Software written for the base leaves bit 31 at 0, so on revision 3 it runs
unchanged, and ``RELOAD`` keeps its reset value unless software writes it
with bit 31 set.

A ``CTRL`` write with ``RELOAD_WRITE`` set is a ``RELOAD`` write of the drop
in every other respect. During an average phase it follows the rule given
under RELOAD written during a pass, and a write that sets ``SWAP`` as well
does both, as :doc:`interface` tabulates under Where requests meet.

160 MHz speed grade
-------------------

The 160 MHz speed grade (release 1.4, sign-off level ``cpcal_fast``) is
revision 3 with ``clk_core`` at 160 MHz (6.25 ns). It keeps the function
and registers of revision 3, and ``VERSION`` reads revision 3 in it too.
Software learns the grade from the chip's identification. What this document
gives for revision 3 holds for the grade, and this section gives the times
that change with the clock.

Clocks
~~~~~~

A chip is still eight samples and a segment still 2,048 ``clk_core``
cycles. The chip rate and the segment time follow the clock. ``clk_reg``
stays at 50 MHz, asynchronous to ``clk_core``, and scan shift stays at
25 MHz on both clock pins.

===================  ================  ================
quantity             137.5 MHz         160 MHz
===================  ================  ================
clk_core period      7.2727 ns         6.25 ns
chip rate            17.1875 Mchip/s   20 Mchip/s
segment              14.895 us         12.8 us
clk_reg period       20 ns             20 ns
===================  ================  ================

Cycle counts
~~~~~~~~~~~~

The grade's cycle counts equal those of revision 3. The counts that the
testbench and the workload figure depend on are listed below, in
``clk_core`` cycles with ``SWEEPS`` = 3.

=====================================================  ===========  ===========
count                                                  LAGS = 3     LAGS = 2
=====================================================  ===========  ===========
dump                                                   1            1
average phase                                          105          73
solve phase                                            824          869
result phase                                           563          563
dump to the last correction word (``solve_cycles``)    about 1,500  1,512
limit of that interval                                 1,600        1,600
sweep pipeline, read of a term to the write of x[i]    at most 13   at most 13
chip bus, sequence SRAM clock edge to the pins         at most 4    at most 4
beam bus, ``beam_in`` to ``beam_out``                  2            2
=====================================================  ===========  ===========

Times for software
~~~~~~~~~~~~~~~~~~

Software must count its intervals in segments, or take the times for the
grade that it runs on. A program that reads the withheld counters each
3.5 ms, for example, loses no count at 137.5 MHz, where fewer than 256
segments fit in that time. At 160 MHz 273 segments fit in it, and 273
withheld dumps read as 17.

============================================  =========================  ===========  ===========
time                                          cycles or segments         137.5 MHz    160 MHz
============================================  =========================  ===========  ===========
segment                                       2,048 ``clk_core`` cycles  14.895 us    12.8 us
dump to the last correction word, LAGS = 2    1,512 ``clk_core`` cycles  11.0 us      9.45 us
limit of the solve and result pass            1,600 ``clk_core`` cycles  11.6 us      10.0 us
wait of an engine memory access, at most      one segment                14.9 us      12.8 us
withheld counter wrap                         256 withheld dumps, at     3.81 ms      3.28 ms
                                              least 256 segments
recovery of a locked-out chain at RELOAD = 8  9 averaged segments        134 us       115 us
============================================  =========================  ===========  ===========

The register port's latency is counted in ``clk_reg`` edges, and
:doc:`interface` gives it for each grade.

Reset length
~~~~~~~~~~~~

Each reset must be asserted for at least 8 ``clk_reg`` cycles (160 ns), which
is 25.6 ``clk_core`` cycles at 160 MHz. Both clocks must run during it.

The core leaves reset on the same ``clk_core`` edge after the release of
``rst_core_n`` as in revision 3. To keep that latency, the synchroniser's
output reaches the regions through a balanced buffer tree and not through
release registers. A release register would also be a scan flop behind the
synchroniser's ``test_mode`` bypass, and the first 0 shifted through it would
clear its region.
