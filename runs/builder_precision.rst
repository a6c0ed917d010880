Covariance builder precision
============================

The covariance builder forms ``B``, the inverse of ``R = d I + (1/4) sum of
e e**H``, by three Sherman-Morrison steps on ``B`` itself (Tracker,
Covariance builder). After a step with a strong residual, ``B`` keeps only
about ``1/|e'|**2`` along that residual's direction. When the next residual
of the block has the same direction, as an interferer's residuals do,
``alpha = 1 + e'**H B e'`` reads that component back multiplied by
``|e'|**2``. An absolute error ``eps`` that the rounding of ``B``, ``u`` or
``1/alpha`` left in ``B`` along that direction becomes an error of about
``eps |e'|**2`` in ``alpha``, and ``|e'|**2`` reaches ``2**31`` with 16-bit
parts. With ``B`` at ``2**29`` in 24 bits and ``1/alpha`` from a 16-bit
mantissa, ``alpha`` can be wrong by more than its own value. On independent
residuals the 16-bit mantissa of ``1/alpha`` limits the builder to 7.18 LSB
at the 99.9th percentile at ``d`` of 64. The same model with ``1/alpha``
refined to 24 bits gives 0.51 LSB there, but still 2,923 LSB at that
percentile on aligned residuals.

The aim was the cheapest builder that keeps every output part within 2 LSB
of a floating-point inverse at the 99.9th percentile, with a stated worst
case, for every residual word and every ``d`` from 64 up.

Method
------

Each candidate was written as a fixed-point model in numpy, in a scratch
folder outside the repository, and run over many blocks at once. The model
of the present builder uses exact integers and matched ``model/tracker.py``
(unchanged since 6725fda) bit for bit on 540 blocks of independent, aligned
and full-scale residuals at ``d`` of 64, 128 and 1,000. The other models are
idealized. Products and sums are exact, as in the builder's 56-bit
accumulator, and every stored value is rounded half up to the width given,
with an exponent of its own where the width is a mantissa, and with no limit
on the exponent's range. A reciprocal is the 16-bit mantissa of
``eq_reciprocal`` (its seed table and Newton step), refined where stated by
one Newton step ``m (2 - x m)`` with ``x`` at the width given. All figures
below are therefore from the study's model, not from RTL or a bench. Width
sweeps of each form on 4,000 independent and 2,000 aligned blocks chose the
widths in the tables, whose figures come from fresh draws.

The reference is a double-precision inverse of ``R`` at ``2**21``, saturated
to 16 bits as the output is. On 400 blocks of aligned, two-interferer,
full-scale and independent residuals at ``d`` of 64 it is within 3.3e-5 LSB
of a 60-digit inverse (mpmath). The error of a block is the largest error of
its 16 output parts, and the tables give the 99% and 99.9% points over the
blocks and the largest.

Independent residuals are complex Gaussian vectors whose amplitude is drawn
log-uniformly from ``2**4`` to ``2**15.5`` sample units for each residual.
Aligned residuals share one complex Gaussian antenna vector per block, with
an amplitude of ``2**6`` to ``2**16``, a random phase for each residual and
independent noise of ``2**0`` to ``2**7`` added. Two-interferer residuals
are random combinations of two such vectors with the same noise. Every part
is rounded and saturated to 16 bits as in the residual word.

Cycles come from an issue model of the builder's datapath. One complex
product issues a cycle, a product is usable five cycles after its slot (six
for a correction of ``B``), a reciprocal nine cycles after the last slot of
its operand, and a run of products into one accumulator takes consecutive
cycles. A product of a 32- or 40-bit value with a value of 24 bits or less
takes two slots on the 24 x 24-bit multipliers, and of two such values three
(the coefficients below, which drop the low-by-low product) or four. The
slot order is found by list scheduling on the longest remaining path, which
a fixed slot order can copy since no timing depends on the data. For the
present program the model gives 120 cycles a block, where the tracker bench
measures 122 (``covariance_block_cycles``).

Candidates
----------

Accuracy in LSB, as 99% / 99.9% / worst, on 20,000 blocks of independent and
5,000 of aligned residuals at each ``d``:

.. list-table::
   :header-rows: 1

   * - candidate
     - independent, ``d`` 64
     - independent, 128
     - aligned, 64
     - aligned, 128
   * - 1 present builder
     - 2.65 / 7.18 / 148
     - 1.37 / 3.34 / 14.9
     - 29,311 / 48,782 / 57,372
     - 28,294 / 42,778 / 45,196
   * - 2 Sherman-Morrison, ``B``, ``u`` and ``1/alpha`` at 32 bits
     - 0.50 / 0.50 / 0.50
     - 0.50 / 0.50 / 0.50
     - 7.13 / 14.6 / 22.4
     - 2.81 / 6.25 / 9.91
   * - 3 Sherman-Morrison at 40 bits, two Newton steps
     - 0.50 / 0.50 / 0.50
     - 0.50 / 0.50 / 0.50
     - 0.50 / 0.51 / 0.52
     - 0.50 / 0.50 / 0.50
   * - 4 ``L D L**H`` of ``B``, 16-bit ``1/alpha``
     - 1.66 / 2.33 / 3.23
     - 0.98 / 1.26 / 1.85
     - 105 / 202 / 282
     - 39.6 / 66.2 / 105
   * - 5 ``L D L**H`` of ``B``, refined ``1/alpha``
     - 0.50 / 0.50 / 0.51
     - 0.50 / 0.50 / 0.50
     - 1.25 / 1.94 / 3.24
     - 0.70 / 0.90 / 0.99
   * - 6 inverse Cholesky factor by rotations
     - 0.50 / 0.51 / 0.52
     - 0.50 / 0.50 / 0.51
     - 2.23 / 3.49 / 5.18
     - 1.24 / 1.75 / 2.19
   * - 7 Woodbury, ``L D L**H`` of the Gram matrix at 32 bits
     - 0.50 / 0.50 / 0.54
     - 0.50 / 0.50 / 0.51
     - 1,014 / 2,202 / 5,865
     - 295 / 590 / 1,457
   * - 8 Woodbury by Gram-Schmidt, 24 bits
     - 0.50 / 0.50 / 0.51
     - 0.50 / 0.50 / 0.50
     - 1.95 / 3.00 / 4.67
     - 0.95 / 1.31 / 2.13
   * - 9 Gram-Schmidt, first projection at 32 bits
     - 0.50 / 0.50 / 0.51
     - 0.50 / 0.50 / 0.50
     - 0.53 / 0.94 / 1.93
     - 0.50 / 0.56 / 1.02
   * - 10 Gram-Schmidt, both projections at 32 bits
     - 0.50 / 0.50 / 0.50
     - 0.50 / 0.50 / 0.50
     - 0.50 / 0.57 / 0.93
     - 0.50 / 0.53 / 0.67

The cost of a block is given below. Every candidate uses the present
multipliers (the engine's two 24 x 24-bit and the builder's 25 x 25-bit, one
complex product a slot), and the slots count complex products and the real
products of reciprocal refinement.

.. list-table::
   :header-rows: 1

   * - candidate
     - widths
     - slots
     - reciprocals (Newton steps), square roots
     - cycles
   * - 1
     - ``B`` 24 bits at ``2**29``, ``u`` and ``v`` 24 bits with 3-bit exponents, ``1/alpha`` 16 bits
     - 90
     - 3 (0), none
     - 120
   * - 2
     - ``B`` 32 bits at ``2**37``, ``u`` and ``v`` 32-bit mantissas
     - 276
     - 3 (3), none
     - 324
   * - 3
     - ``B`` 40 bits at ``2**45``, ``u`` and ``v`` 40-bit mantissas
     - 288
     - 3 (6), none
     - 360
   * - 4
     - ``L``, ``D``, ``f = L**H e'``, ``D f`` and the gains as 24-bit mantissas with exponents
     - 106
     - 12 (0), none
     - 123
   * - 5
     - as 4
     - 130
     - 12 (12), none
     - 152
   * - 6
     - factor 24 bits at full scale ``2**-3``, rotations 24-bit mantissas
     - 233
     - none, 12 inverse square roots (12), a unit of their own
     - 274
   * - 7
     - Gram matrix, its factors and ``E' L**-H`` 32-bit mantissas
     - 130
     - 3 (3), none
     - 130
   * - 8
     - all 24-bit mantissas
     - 99
     - 3 (3), none
     - 133
   * - 9
     - as 8, first coefficients and ``1/g1`` 32 bits
     - 111
     - 3 (3), none
     - 138
   * - 10
     - as 9, also ``l32``, ``1/g2`` and ``1/g3`` 32 bits
     - 120
     - 3 (3), none
     - 147

The present builder also forms ``1/d`` when ``cfg_regularization`` changes,
and every candidate would keep that. Sherman-Morrison on ``B`` needs ``B``
and ``u`` near 40 bits and ``1/alpha`` beyond one Newton step, because of
the amplification above (with one Newton step at 40 bits it still gives 9.74
LSB at the 99.9th percentile on aligned residuals at ``d`` of 64), and costs
three times the slots. The rotation form needs twelve inverse square roots
in a chain and 233 slots. Both are far beyond the 160 cycles a block that
the slot budget allows (Verification, Figures). The Gram matrix factored
directly loses the noise directions in its Schur complements, even at 32
bits.

Forms 4 to 6 and 8 to 10 compute every pivot (``alpha``, the length in a
rotation or ``g``) as a sum of non-negative terms, so a pivot carries only
the relative error of its terms. The 16-bit reciprocal is then the limit,
and every reciprocal of these forms needs one Newton step. In the
Gram-Schmidt form the remaining cancellation is the projection of a residual
on an earlier one, ``e2' - l2 e1'``, which for aligned residuals subtracts
two nearly equal vectors and carries the relative error of ``l2`` times
``|e2'|``. Form 8 keeps ``l2`` at 24 bits and reaches 3.00 LSB at the 99.9th
percentile. Form 9 keeps the first projection's coefficients at 32 bits, and
form 10 also the second's, which matters once two interferers share a block.

Recommended structure
---------------------

Form 10 is recommended. The builder holds a block's three residuals and
forms ``B`` from the Woodbury identity ``B = (I - E' G**-1 E'**H) / d`` with
``E' = [e1' e2' e3']`` and ``G = d I + E'**H E'``. ``G`` is factored by
Gram-Schmidt on the columns of ``[E'; sqrt(d) I]``, so that each pivot is
the squared length of a column:

1. ``g1 = d + |e1'|**2``, ``c2 = e1'**H e2'`` and ``c3 = e1'**H e3'``, all
   exact.
2. ``l2 = c2 / g1``, ``l3 = c3 / g1``, ``q2 = e2' - l2 e1'`` and
   ``a3 = e3' - l3 e1'``.
3. ``g2 = |q2|**2 + d (1 + |l2|**2)``,
   ``l32 = (q2**H a3 + d conj(l2) l3) / g2``, ``q3 = a3 - l32 q2`` and
   ``y = l32 l2 - l3``.
4. ``g3 = |q3|**2 + d (1 + |l32|**2 + |y|**2)``.
5. ``B = (I - e1' e1'**H / g1 - q2 q2**H / g2 - q3 q3**H / g3) / d``. Each
   output part is ``2**21 / d`` on the diagonal less the sum over ``k`` of
   ``s_k[i] conj(q_k[j])`` with ``s_k = q_k 2**21 / (d g_k)`` and
   ``q_1 = e1'``, rounded once to 16 bits.

.. list-table::
   :header-rows: 1

   * - quantity
     - format in the model
   * - residuals ``e1``, ``e2``, ``e3``
     - 16-bit parts as received, three registers
   * - ``g1``, ``c2``, ``c3``
     - exact, up to 34 bits
   * - ``1/g1``, ``1/g2``, ``1/g3``
     - 16-bit mantissa of the shared reciprocal, one Newton step with the
       pivot at 32 bits, 32-bit mantissa
   * - ``l2``, ``l3``, ``l32``
     - 32-bit mantissa parts with an exponent
   * - ``q2``, ``a3``, ``q3``
     - 24-bit mantissa parts, an exponent per element
   * - ``y`` and the copies of ``l2`` and ``l3`` in the pivots
     - 24-bit mantissa parts with an exponent
   * - ``2**21 / (d g_k)`` and ``s_k``
     - 24-bit mantissas, one exponent for each ``s_k``
   * - ``2**21 / d`` on the diagonal
     - exact, so ``1/d`` needs a Newton step too (formed when
       ``cfg_regularization`` changes)

In exact arithmetic on 5,000 blocks of each kind of residual at ``d`` of 64,
128, 1,000 and 65,535, no quantity spans more than 55 octaves (``l32`` and
``y`` from ``2**-43`` to ``2**12``, ``q`` from ``2**-33`` to ``2**15``), so
a 6-bit exponent with a bias for each quantity would hold them. A block
takes 120 slots (4 for ``g1``, 8 for ``c2`` and ``c3``, 6 for ``l2`` and
``l3``, 16 for ``q2`` and ``a3``, 6 for ``g2``, 8 for ``l32``, 10 for ``q3``
and ``y``, 8 for ``g3``, 9 for the Newton steps, 15 for the scales and
``s_k`` and 30 for the output), three reciprocals and no square root. The
issue model gives 147 cycles a block, 27 more than the present builder. If
that adds in full to the slot, the full-slot run's 235,631 cycles become
about 241,500 of the 245,760.

Further sets, 99.9% / worst in LSB, with forms 9 and 5 for comparison:

.. list-table::
   :header-rows: 1

   * - residuals
     - ``d``
     - blocks
     - form 10
     - form 9, worst
     - form 5, worst
   * - aligned, interferer ``2**6`` to ``2**16``
     - 64
     - 100,000
     - 0.62 / 1.38
     - 2.04
     - 3.30
   * - aligned, interferer ``2**6`` to ``2**16``
     - 128
     - 100,000
     - 0.52 / 0.79
     - 1.06
     - 1.37
   * - two interferers, ``2**6`` to ``2**16``
     - 64
     - 100,000
     - 0.86 / 1.40
     - 3.26
     - 2.27
   * - two interferers, ``2**6`` to ``2**16``
     - 128
     - 100,000
     - 0.59 / 0.85
     - 1.34
     - 1.29
   * - aligned, interferer ``2**12`` to ``2**16``, no added noise
     - 64
     - 100,000
     - 0.61 / 1.18
     - 3.01
     - 3.63
   * - aligned, interferer ``2**12`` to ``2**16``, no added noise
     - 128
     - 100,000
     - 0.53 / 0.86
     - 1.52
     - 2.00
   * - parts of -32,768, 32,767, 0 and +-1
     - 64
     - 100,000
     - 0.60 / 1.11
     - 1.60
     - 1.17
   * - parts of -32,768, 32,767, 0 and +-1
     - 128
     - 100,000
     - 0.50 / 0.60
     - 0.85
     - 0.61
   * - independent, ``2**0`` to ``2**16.5``
     - 64 and 128
     - 100,000 each
     - 0.50 / 0.50
     - 0.51
     - 0.51
   * - independent ``2**4`` to ``2**16.5`` and aligned ``2**6`` to ``2**16``
     - 1,000 and 65,535
     - 5,000 each
     - 0.50 / 0.50
     - 0.51
     - 0.52

Form 10 also gave at most 1.24 LSB on 20,000 blocks each of three equal
residuals, residuals equal within one LSB, a third residual that is the mean
of the first two, a zero first residual, a negated second residual and
residuals on one antenna only, at ``d`` of 64, 65, 100, 128, 255 and 4,096.
Over these and the sets above, about 1.8 million blocks, its worst error is
1.40 LSB, so the tracker bench's bound of 1.75 LSB a covariance word would
hold on every block. The stated bound for the structure would be 1 LSB at
the 99.9th percentile and 1.5 LSB in the worst case, on the model.

Form 10 is chosen because it is the only candidate found that meets the aim
with a worst case under the bench's bound, and it does so within the cycle
budget on the present multipliers and reciprocal, without a square root.
Form 9 is 9 cycles a block cheaper but reaches 3.26 LSB with two
interferers. Form 5 needs 152 cycles and twelve reciprocals a block and
reaches 3.63 LSB, with 166 of 100,000 aligned blocks above 1.75 LSB at ``d``
of 64.

Not covered
-----------

No RTL was written and nothing was synthesized. The builder's state grows
from about 950 bits today (``B``, ``u``, ``v``, ``B0``, the reciprocal and
one residual) to about 2,100 bits for form 10 (three residuals, ``q2``,
``q3``, the twelve ``s_k[i]`` and some fifteen scalars), or about 1,600 if
the output is formed row by row with three ``s`` registers. Every
accumulation also needs a product shift by a 6-bit exponent, where today
``u`` has 3 bits. The tracker's size check last read 81,449 logic cells of
84,000 (a6e0e2d, before the exponents of ``u``), so the structure may not
fit without savings elsewhere. The issue model does not hold the builder
back in the cycles in which the solver takes the multipliers, nor does it
overlap a block's output with the next block's first products. The models do
not limit exponents, do not truncate the split partial products, and round
once per stored value. Form 10 was not run with a limited exponent range,
and forms 2 to 4 and 6 to 8 were run only on the four sets of the first
table. The present self-test, the tracker bench and the documents were not
changed.

The built builder (2482e5e to 687b442)
--------------------------------------

Form 10 was then built in the model, as a generated slot program and in the
RTL. Every value is a 32-bit mantissa, kept as a rounded 24-bit upper part
and a signed 8-bit lower part with an 8-bit exponent, the accumulator has
60 bits, and the Newton step enters as a second factor ``(c r0) v`` to
shorten the pivot chain; ``q2``, ``a3`` and ``q3`` stay at 24 bits. A block
takes 132 slots and 166 cycles (122 before).

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - model self-test, 16 sets at ``d`` of 64, 128, 1,000 and 65,535
     - pass, worst 0.81 LSB (fails on the earlier builder in 11 sets, up
       to 33,677 LSB)
   * - model, 30,000 blocks of each kind at ``d`` of 64 and 128 (scratch)
     - worst 1.71 LSB (two interferers at 64)
   * - tracker unit bench, 10 runs
     - all pass, bit-exact, covariance worst 0.50 LSB in every slot
   * - top-level bench (``signoff --only bench``)
     - 16 of 16; slot 245,186 cycles of 245,760, first result 35,044
   * - sign-off size check
     - 87,167 logic cells against the ceiling of 84,000 (82,246 before)

Synthesis puts the builder at 21,800 cells (16,273 before) of the tracker's
94,508. The margin of the bound is thin on the model (1.71 against 1.75
LSB), and the unit bench does not see the lowest bits of the builder's
registers: with the 32-bit mantissa's rounding bit dropped the base and
strong64 runs still passed. The tracker over its ceiling is a listed miss
(``eq_tracker:size``).

Area after the builder (9100b0b to b2784f0)
-------------------------------------------

With the Gram-Schmidt builder the tracker read 87,167 logic cells in
sign-off's size check, over its ceiling of 84,000. Five changes, each
bit-exact (the tracker unit bench passes with every figure equal to
5a27959's), brought it under. Figures are logic cells (buffers and ties
aside) from ORFS synthesis of each unit alone, except the last row.

.. list-table::
   :header-rows: 1

   * - commit
     - change
     - cells
   * - 9100b0b
     - builder read multiplexers driven by one-hot select registers loaded
       with the instruction, one AND-OR level an operand
     - builder 20,939 to 19,849
   * - a48a02b
     - builder P3 Booth rows 26 bits wide with an inverted sign bit and a
       constant instead of sign extension to 50 bits
     - builder 19,849 to 19,502
   * - 1c3c574
     - the tracker's reciprocal written in ``eq_trk_recip_share``: seed
       table only, the Newton step as Booth rows in carry-save form, same
       four stages
     - reciprocal 5,354 to 4,321
   * - da37172
     - registers that drive a port hold the complement, since the kit's
       flops have only an inverted output
     - builder to 19,140, sequencer to 2,256, solver to 3,765
   * - b2784f0
     - 19 clock gates in place of write enables (correlator block sums,
       kept beat and accumulators, solver staging, sequencer sets)
     - correlator 27,820 to 25,182, sequencer to 1,088, solver to 3,468
   * - b2784f0, whole tracker
     - ``make eq_tracker-synth``, sign-off's size check
     - 85,923 cells, 79,545 logic cells (pass, at most 84,000)
   * - 1c3c574 taken back, whole tracker
     - flow synthesis, sign-off's size check
     - 86,991 cells, 80,545 logic cells (pass)

The top-level bench passes 16 of 16 with unchanged figures, and the
four-state run passes. The tracker's reciprocal was compared with
``eq_reciprocal`` over all 32,768 normalized inputs and about 230,000
others in a scratch bench that is not committed. Without placement, the
reciprocal's third and fourth stages end about 10 ps later than before
(852 against 840 ps at SS), the least slack in the partition at about
104 ps. On the clock stage's database (flow of aa017ec at four threads) the
tracker's setup repair ended at -46.3 ps on 16 endpoints, the worst at
``u_recip_share/result_mantissa[11]``, so the seed-only reciprocal was taken
back and the tracker uses ``eq_reciprocal`` again: 80,545 logic cells, unit
bench UNIT PASS.

The tracker of 3429c00 to global route
--------------------------------------

The tracker of 3429c00 (Gram-Schmidt builder, ``eq_reciprocal`` kept) was
built from synthesis to global route on the flow of d1f25cc at four
threads (session of 12-27). Its outline is 224.640 x 115.560 um (223.344 x
115.020 um at 6725fda).

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis
     - 86,991 cells, 80,545 logic cells in sign-off's size check
   * - clock stage
     - setup +5.8 ps, hold +5.0 ps, 1,238 hold buffers (+0.6% area),
       91,261 cells; chains along the tree, 10,723 of 12,074 hops within
       one leaf; spread 66.1 / 36.1 ps at SS / FF
   * - global route, repair against the first routes
     - setup repair ended at -52.9 ps on 159 endpoints, the worst
       ``u_builder/acc_im[59]`` (RSZ-0062), hold +5.0 ps with 252 buffers
   * - global route, after repair
     - no overflow, 775,413 um of wire; -13.6 ps setup on placement
       estimates (four of the builder's accumulator bits), -424.9 ps
       (TNS -91,558 ps) and hold -115.6 ps read against the final routes

The builder's accumulator, where the three real products are combined and
added into the 60-bit sum, is the new critical path, as the builder's
synthesis had warned. The figure against the final routes is far from the
repair's own -52.9 ps against the first routes. The tracker was not
routed.

The figure against the final routes was read path by path afterwards, on
the saved ``9_grt.odb`` with the routes' parasitics (OpenROAD, SS and FF
loaded as in the stage, session of 12-27; the reload reads -453.2 ps where
the stage wrote -424.9):

- The worst setup endpoints are the correlator's ``SE`` pins on scan_en's
  flow bound of 2400 ps, which is not a sign-off mode. Its buffer chain
  ends in a wire of 726 ps slew.
- Between registers the worst is -362.6 ps, in the correlator's product
  stage (``u_correlator/reference_2[25]`` to ``product_re_3[142]``). Its
  nets are routed on M1 to M3 only, and the last one runs 36 um from
  ``_46030_`` at (126, 91) um to its register at (162, 91) um with 6.6 fF
  of wire.
- Hold is -88.0 ps at FF on the engine's stage-0 registers. Against the
  routes the registers' clock arrivals spread from 197.4 to 357.6 ps at FF
  and from 358.2 to 590.9 ps at SS (181.7 to 213.4 and 340.4 to 400.0 ps
  on placement estimates), because the routes put clock nets on other
  layers than the estimate's.
- The builder's accumulator reads no worse against the routes than on
  estimates (its clock arrives at 358.7 ps against 340.8 ps).

The stage's second global route, after the repair, therefore leaves long
data nets on the lowest layers and moves the clock arrivals, and the
repair against the first routes does not see either. Detailed routing has
not been run on this database, so which of the two estimates it follows is
not known.
