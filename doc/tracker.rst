Tracker
=======

The tracker partition ``eq_tracker`` is placed once. It takes every pilot word
of a slot, estimates the Doppler spread of the two opposite paths of a
two-sided track, solves the 3-tap Wiener interpolation coefficients of all 14
symbols for both layers, and builds the interference-covariance inverse of
each resource block from the block's DMRS residuals. Its ports, the pilot word
order and the formats of ``bc_coef`` and ``cov_data`` are given in the
Interface chapter (Partition ports, Tracker). The reference model is
``model/tracker.py``, and its integer arithmetic is the definition that the RTL
matches bit for bit.

Structure
---------

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - function
   * - partition top
     - ``eq_tracker``
     - pin registers, reset, unit connections
   * - pilot interface
     - ``eq_trk_pilot_buffer``
     - 8-word input buffer, ``pil_credit``, routing of estimates and residuals
   * - Doppler correlator
     - ``eq_trk_correlator``
     - Doppler state (``eq_sram_256x128``), lag correlations and powers per layer
   * - coefficient solver
     - ``eq_trk_solver``
     - solver program, special operands, theta search, set staging
   * - covariance builder
     - ``eq_trk_builder``
     - the block's three residuals, program fetch and scoreboard, 27
       block-floating registers, one complex product a cycle with the
       engine's two multipliers, normalizing store, covariance staging
   * - engine
     - ``eq_trk_engine``
     - one complex multiply-accumulate pipeline with a scoreboard, running
       the solver program, its two multipliers lent to the builder in the
       cycles that the solver leaves free
   * - reciprocal
     - ``eq_trk_recip_share``
     - one ``eq_reciprocal``, shared by the engine and the builder
   * - slot sequencer
     - ``eq_trk_sequencer``
     - set queue, coefficient credits, slot and covariance ordering
   * - generated tables
     - ``eq_trk_solver_program``, ``eq_trk_builder_program``,
       ``eq_trk_rotation_rom``, ``eq_trk_theta_table``
     - written by ``python3 model/tracker.py --write-rtl``

``rst_n`` is registered at the pin and once more for fan-out, so the partition
is ready two cycles after ``rst_n`` rises, within the four allowed. Every input
is captured in a register next to its pin and every output leaves from one.
All outputs are low during reset. ``scan_out`` is tied low, since the chains
are stitched after placement.

The partition has 113 clock gates (``eq_clock_gate``), one on each kept entry
of the engine's register file (44) and on each entry of the input buffer (8),
41 in the builder (its 27 registers, three residual registers, covariance
staging and accumulator), 11 in the correlator (block sums, beat operands,
kept reference, and the four correlation and four power accumulators), 6 on
the solver's coefficient staging and 3 in the slot sequencer (its two sets and
its output register), in place of a write enable on every flop. Each gate is opened by its entry's write, by the
partition's reset and by ``test_mode``, so a gated entry is clocked in every
reset cycle and in scan. The entries themselves have no reset, so they load
whatever is on their write data during reset and are undefined after it, as
an ungated entry without reset would be.

Pilot interface
---------------

The input buffer holds 8 words. The head word goes to the correlator when it
is an estimate and to the builder's residual registers when it is a residual,
so words leave in arrival order and one pulse of ``pil_credit`` is returned
per word taken out of the buffer. A word waits at the head while its unit
cannot take it. The top level holds 8 credits, so the buffer never
overflows. The resource block and the member of a word's group (``g div 3``,
``g mod 3``) are worked out as the word is written and kept with it, to keep
the division off the path from the buffer head to the Doppler state address.
Each of the 8 entries is written through its own clock gate and holds the
complement of its word, as the pin register gives it, because the kit's
flip-flops have only an inverted output. The head is read through a one-hot
select that rotates with each word taken out.

Doppler correlator
------------------

Doppler state
~~~~~~~~~~~~~

The Doppler state keeps, for each resource block ``r`` (address ``r``, 217
words used), a reference built from the block's three estimate words of the
previous DMRS symbol. Per layer ``l`` and antenna ``a`` the sum of the three
words' elements in sample units,
``S[l][a] = sum over the words of m[l][a] << exponent`` (17-bit signed), is
quantized to 7-bit mantissas with one shift ``E[l]`` per layer. ``E[l]`` is
the smallest value from 0 to 10 for which every real and imaginary part of
the layer's four sums, shifted right by ``E[l]`` (floor), fits in 7 bits.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - ``64l + 14a + 6 : 64l + 14a``
     - real part of ``S[l][a] >> E[l]``, 7-bit two's complement
   * - ``64l + 14a + 13 : 64l + 14a + 7``
     - imaginary part
   * - ``64l + 59 : 64l + 56``
     - ``E[l]``
   * - ``64l + 63 : 64l + 60``
     - zero

The reference of a block is read once, with the block's third estimate word,
and held in a register while the block's two beats use it. The new reference
is written once, four cycles after the third word entered. Reads and writes
always address different blocks, so a block never reads a reference that its
own words have rewritten. When the write of one block meets the read of a
later block's third word in the same cycle, that word waits one cycle, which
happens only after a gap of one cycle in the block's words. Gaps in
``pil_valid`` change no result.

Correlations
~~~~~~~~~~~~

A global reference-valid flag, cleared by reset, is set as block 216 of the
first DMRS symbol after reset enters its beats. Blocks up to and including
that one only write references. For every later estimate word with mantissas
``x[l][a]`` and exponent ``e`` the correlator adds, per layer,

``C[l] += (sum over a of x[l][a] * conj(ref[l][a])) << (e + E[l])``

and, once per block after its third word,

``N[l] += P(new) + P(ref)``, with ``P = sum over a of |mantissa|**2 << 2E``.

Both go to the lag-5 accumulators (``C5``, ``N5``) for DMRS index 0 (symbol
11 of the previous slot to symbol 2) and index 1 (symbol 2 to 7), and to the
lag-4 accumulators (``C4``, ``N4``) for index 2 (7 to 11). The accumulators are
48-bit two's complement and wrap. They are cleared by the estimate word of DMRS
index 0, group 0. The normalized correlation at lag ``tau`` is
``rho = 2 C / N``, whose magnitude is at most 1 by the Cauchy-Schwarz
inequality.

The correlator takes one word a cycle. Stage 1 adds each word into the block
sums ``S[l][a]`` of both layers. The block's third word then sends the block
through the later stages as two beats, layer 0 and then layer 1, and a block
takes at least three cycles to arrive, so the beats of two blocks never
overlap. The correlation of the block is formed from its sums,

``C[l] += (sum over a of S[l][a] * conj(ref[l][a])) << E[l]``,

which equals the sum of the three words' terms above, since each word's
``x << e`` enters ``S`` without rounding and the accumulators wrap modulo
``2**48`` either way. One set of sixteen 17 x 7-bit products, sixteen
squares and one accumulator adder per kind serves both beats. The second
beat reads layer 1's sums from the block sums, which still hold them in the
cycle after the third word, and its old reference from a register loaded with
the state word. The stages after the block sums are:

.. list-table::
   :header-rows: 1

   * - stage
     - correlation
     - power and reference
   * - 2
     - each antenna's two products per part, from the four rows of each
       product's radix-4 Booth recoding and one row of constants, reduced to
       a sum and a carry word modulo ``2**24``
     - square sums of the old reference, from a copy of its register that
       feeds nothing else; quantization of the new reference
   * - 3
     - sum and carry word added
     - write of the new reference with the second beat, layer 0's from the
       beat before; block power of each reference
   * - 4
     - sum over the antennas, alignment by ``E[l]``
     - both block powers scaled by ``2**(2E)``
   * - 5
     - correlation accumulation
     - block powers added
   * - 6
     -
     - power accumulation

Each accumulator is read one cycle before its update, which is safe because
the same layer's beats of two blocks are at least three cycles apart.
After the last block of DMRS index 2 has left the last stage the correlator
signals the solver. The first word of the next slot waits at the
input until the pipeline is empty and the solver has loaded the accumulators
(event ``RELEASE``), which is its first step, and it clears the accumulators
as it enters stage 1.

Solver engine
-------------

The solver runs a fixed program on ``eq_trk_engine``. The program is the
arithmetic: ``model/tracker.py`` builds it (``build_solver``), executes it in
order, and writes it into the ROM module. The builder's arithmetic is also
written as programs in the model (``build_regularization``,
``build_block``), which the model executes in order and writes into
``eq_trk_builder_program``. The RTL issues them on a datapath of the
builder's own (Covariance builder), which borrows the engine's two
multipliers.

Datapath
~~~~~~~~

The register file holds complex values with 24-bit two's complement parts. It
has 48 entries, one read port and one write port, and each entry that holds a
value is written through its own clock gate. The registers form two banks of
24, one per layer (layer ``l`` at ``24 l + n``). Operands 64 to 95 are special
values (constants, configuration, rotation table), and operands 96 and up address
``r(|t - s_k|)`` of a layer for the current symbol ``t`` and flip the sign of
the imaginary part of the operand for a negative lag. The accumulator has two
56-bit parts.

.. list-table::
   :header-rows: 1

   * - solver register (per layer)
     - contents
   * - 0 to 11
     - ``r(0)`` to ``r(11)``, holding ``z**tau`` until ``r(tau)`` replaces it
   * - 12 to 17
     - adjugate ``A00``, ``A11``, ``A22``, ``A01``, ``A02``, ``A12``, and
       temporaries before it is formed
   * - 18, 19
     - weight ``(1, beta)``, kept across slots, and the determinant's mantissa
   * - 20 to 22
     - partial sums of the symbol loop, and temporaries before it
   * - 23
     - ``1/q``, of which only the leading-zero count in ``SH[1]`` is used,
       to set the scale of the adjugate (layer 0 bank only)

An entry keeps only what the solver program reads back from it. Entries 23
and 47 keep nothing, 0 and 24 read as ``r(0) = 1``, which the program writes
once after reset, 14 and 38 keep no imaginary part, and 19 and 43 keep a
16-bit mantissa alone. A program that uses these entries otherwise needs the
list in ``eq_trk_engine`` changed with it. The read port decodes its address
and takes one AND-OR level over the entries.

An instruction forms four products ``P1 = re a re b``, ``P2 = im a im b``,
``P3 = re a im b``, ``P4 = im a re b`` and combines them by shape:

.. list-table::
   :header-rows: 1

   * - shape
     - real part
     - imaginary part
   * - complex
     - ``s1 P1 + s2 P2``
     - ``s3 P3 + s4 P4``
   * - element
     - ``s1 P1``
     - ``s2 P2``
   * - cross
     - ``s1 P3``
     - ``s2 P4``
   * - add
     - ``re a + s2 re b``
     - ``im a + s2 im b``

with each sign ``s`` in {-1, 0, +1}. The result is set into, added to or
subtracted from the accumulator. A load instruction (``ldw``) takes a 48-bit
correlator accumulator instead of a product.

A store writes ``sat(round(acc / 2**k))`` to a register or an output, where
``k`` is the instruction's shift, less a shift register ``SH[n]`` for a
variable store. Rounding adds ``2**(k-1)`` before the floor shift, ``k`` below
0 shifts left, and the result saturates to 24, 21 or 16 bits. A real store
clears the imaginary part. A reciprocal instruction takes the accumulator's
real part ``X``, counts its leading zeros ``z`` in 56 bits, and sends the top
32 bits of ``X << z`` to ``eq_reciprocal``. The mantissa ``m`` returns to the
destination register and ``z`` to ``SH[n]``, so that ``1/X`` is close to
``m * 2**(z - 71)``. A value ``X`` of 0 or below returns ``m = 0`` and ``z = 0``.

Instruction word
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 2:0
     - operation: 0 control, 1 multiply-accumulate, 2 load, 3 theta search
   * - 4:3
     - shape: complex, element, cross, add
   * - 12:5
     - signs ``s1`` to ``s4``, two bits each (0 zero, 1 plus, 3 minus)
   * - 14:13
     - accumulate: set, add, subtract
   * - 21:15, 28:22
     - operands ``a`` and ``b`` (for a load, ``a`` selects the input)
   * - 30:29
     - write: none, store, reciprocal
   * - 37:31
     - destination (64 and up: unit output)
   * - 44:38
     - shift ``k``
   * - 45, 47:46
     - variable shift, shift register ``n``
   * - 49:48
     - saturation: 24, 21 or 16 bits
   * - 50
     - real store
   * - 51
     - estimate: store suppressed while the slot is frozen
   * - 53:52, 55:54
     - control: wait condition, event
   * - 56
     - control: wait until the pipeline is empty
   * - 57, 58, 59
     - control: clear the symbol count, loop to 14 symbols, jump
   * - 68:60
     - control: target

Pipeline
~~~~~~~~

An instruction takes two cycles to issue and travels the datapath as two
halves, the real part and then the imaginary part one cycle later, so each
stage after stage 0 holds one half.

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - scoreboard check, read of operand ``a``
   * - 0
     - read of operand ``b`` through the same port, choice of the four real
       multiplications by shape (the add shape multiplies by one)
   * - 1
     - two 24 x 24 products of the half, each reduced to a sum and a carry
       word
   * - 2
     - signed sum of the two products, or a correlator accumulator for a load
   * - 3
     - accumulate into the half's part of the accumulator
   * - 4
     - store shift, rounding bit, saturation test, reciprocal normalization
       (real half)
   * - 5
     - round and saturate; the real half is held, the imaginary half writes
       both

In every cycle in which neither stage 0 nor the held imaginary half needs
them, the two multipliers of stage 1 take the builder's operands, and the
builder reads their carry-save products one cycle later (Covariance
builder). The solver therefore never waits for the builder.

Operand ``b``'s entry and the read port's select are registered at issue,
so stage 0 drives the port straight from flops. The lag table cannot change
between issue and stage 0, because the solver's issue stops for one cycle
after a count change.

Each product is formed from the 25 rows of the modified Baugh-Wooley form
(constant ``2**24 - 2**47``) by a carry-save tree, modulo ``2**50``. A negated
product adds the inverted sum and carry words and 2. The store shifts
``acc * 2**24`` right by ``24 + k`` and keeps the last bit shifted out, because
``floor((x + 2**(k-1)) / 2**k) = floor(x / 2**k) + x[k-1]``, so the rounding
add is a 24-bit increment after the saturation test. The saturation test
compares every bit of ``acc`` above the kept ones with its sign, through a mask
set from the shift, so only the kept bits pass the shifter.

A dependent instruction can issue eight cycles after its producer, and a
reciprocal result about eleven cycles after its request. A scoreboard holds an instruction while one of its registers, its
shift register or its theta index is still being written, so the schedule in
the program affects only speed. The engine therefore gives the same values as
the in-order execution of the program in the model. Events leave the engine
one cycle after their control instruction. A lag operand waits
while any entry of its layer's ``r`` table is pending, and the lag addresses
come from a table that is registered from the symbol count, so issue stops
for one cycle after an instruction that changes the count. Issue also waits
for the wait condition of a control instruction, and a drain waits for every
instruction in flight. At most three reciprocals are in flight, within the
four-entry result queue.

Results return in request order. A reciprocal result that meets a store
waits one cycle in a holding register. Stores and results each come at least
two cycles apart, so the holding register is free again before the next
result.

The theta search takes one boundary a cycle (six cycles). It reads
``re a`` and ``re b`` from the first multiplier's operands, so a theta
instruction takes the complex shape whatever its shape field holds. A theta
instruction waits while another search runs, and a rotation operand waits
until the search of its layer has finished.

Doppler estimate
----------------

The per-layer time correlation is modelled as
``r(tau) = P+ z**tau + P- z**-tau`` with ``z = exp(j theta)`` and
``P+ + P- = 1``, which is ``r(tau) = cos(theta tau) + j beta sin(theta tau)``
with ``beta = P+ - P-``.

Theta is one of 64 candidates, ``theta_k = k x 0.363 / 63`` rad per symbol,
where 0.363 rad is the largest rotation per symbol at 500 km/h on a 3.5 GHz
carrier with 35.7 us symbols. The search works on the ratio
``q = re rho5 / re rho4``, which removes the common scale that estimate noise
and frequency decorrelation put on every lag. The ratio
``t_k = cos(5 theta_k) / cos(4 theta_k)`` falls monotonically from 1 to about
-2.0 over the candidates, so the chosen index is the number of boundaries
``b_j = (t_j + t_j+1) / 2`` (Q3.20, ``eq_trk_theta_table``) above ``q``. The
boundaries fall strictly (the model asserts it), so the solver finds that
count by a binary search, one comparison a cycle from the most significant
bit of the index. A layer with ``re rho4`` at or below 0 takes
candidate 63.

Beta is the least-squares fit to the imaginary parts, with the scale ``g`` of
the real parts taken out: with ``x = (re rho4, re rho5)``,
``y = (im rho4, im rho5)``, ``c = (cos 4 theta, cos 5 theta)`` and
``s = (sin 4 theta, sin 5 theta)``,

``beta = ((y . s) |c|**2) / ((x . c) |s|**2)``, clamped to [-1, 1), and 0 when
the denominator is not positive.

With ``cfg_freeze`` set when the slot's solve starts, the theta index and
beta of the previous slot are kept. After reset they are index 0 and 0.

The first slot after a core reset has lag-5 correlations from DMRS index 1
only, so its estimate can be far off (for example near 0.31 rad per symbol,
where ``cos 5 theta`` is near 0). No accuracy of the estimate is promised
beyond the self-test figures (Coefficient solver).

Coefficient solver
------------------

The solver program, in Q3.20 unless stated, runs both layers interleaved:

1. Load ``N5`` and ``N4`` with a reciprocal each, load ``C5`` and ``C4`` with a
   variable store ``k = 33 - z`` (24 bits), and multiply by the mantissa with
   ``k = 17`` to get ``rho5`` and ``rho4``.
2. Reciprocal of ``re rho4``, ``q = re rho5 x m`` with ``k = 51 - z``, theta
   search.
3. Powers ``z**tau`` for tau 2 to 11 by a product tree from the rotation table
   (``z**1 = (cos theta_k, sin theta_k)``), each rounded with ``k = 20``.
4. ``(x . c, y . s)`` and ``(|c|**2, |s|**2)`` as element products,
   ``(den, num)`` as a cross product, a reciprocal of ``den``, and
   ``beta = num x m`` with ``k = 51 - z`` saturated to 21 bits. The weight
   register ``(1, beta)`` is kept across slots.
5. ``r(tau) = (cos tau theta, beta sin tau theta)`` as the element product of
   ``z**tau`` and the weight, tau 1 to 11, and ``r(0) = 1``.
6. ``q = 1 + cfg_wiener_noise / 2**14`` (special operand 65, 1 to 4.99994).
   With ``b = r(5)``, ``c = r(9)``, ``e = r(4)`` (the entries above the
   diagonal of ``Rpp[i][k] = r(s_k - s_i)`` for ``s = (2, 7, 11)``), the
   adjugate is

   ``A00 = q**2 - |e|**2``, ``A11 = q**2 - |c|**2``, ``A22 = q**2 - |b|**2``,
   ``A01 = c conj(e) - b q``, ``A02 = b e - c q``, ``A12 = conj(b) c - q e``

   Its elements are stored with ``k = 55 - z``, ``z`` being the leading-zero
   count of a reciprocal of ``q``, which keeps them at ``2**(20 - E)`` with
   ``E = floor(log2 q)`` (0 to 2) and so holds ``q**2`` up to 25 in 24 bits.
   That reciprocal issues ahead of ``r(11)`` in step 5, so that its ``z`` is
   back for the first store. The determinant
   ``det = q A00 + re(b conj(A01)) + re(c conj(A02))`` stays in the
   accumulator at ``2**(40 - E)`` for its reciprocal, whose ``z`` then
   includes ``E``, so step 7 does not depend on ``E``. For
   ``cfg_wiener_noise`` below 16,384 ``E`` is 0.
7. For each symbol ``t`` from 0 to 13 and each layer and tap ``k``, the
   accumulator sums ``A[k][j] r(t - s_j)`` (conjugates below the diagonal and
   for negative lags), a variable store with ``k = 35 - z`` keeps 24 bits, and
   the product with the determinant's mantissa, stored with ``k = 22`` and
   saturated to 16 bits, is the Q2.14 coefficient ``c[l][k]``. The six
   coefficients go to the set queue (event ``SET``) once there is room.

The self-test (``python3 model/tracker.py --selftest``) compares the
coefficients with a floating-point solve of the same theta and beta and
``cfg_wiener_noise`` = 164: -78.0, -75.9 and -56.8 dB at theta 0.30, 0.12 and
0.02. On a channel at theta 0.2 it gives -73.8 to -81.2 dB on both layers for
``cfg_wiener_noise`` of 164, 16,384, 31,000, 40,000, 49,152 and 65,535. It
also checks the estimate on a synthetic two-path channel: theta 0.30, 0.12
and 0.02 were estimated as 0.2996, 0.1210 and 0.0115, and beta 0.4 and
-0.7 as 0.44/0.37 and -0.68/-0.71 on the two layers. The adjugate loses
precision as the matrix nears singularity. Below a noise term of about 0.005
(82) the relative error of the determinant exceeds 1%.

Covariance builder
------------------

For each resource block the builder forms the inverse ``B`` of
``R = d I + (1/4) sum of e e**H`` over the block's three residuals, with
``d = cfg_regularization``, in the Woodbury form
``B = (I - E' G**-1 E'**H) / d``, where ``E' = E / 2`` holds the residuals as
columns and ``G = d I + E'**H E'``. Scaled by 4, ``G = D I + E**H E`` with
``D = 4 d`` and the residual parts as integers. ``G`` is factored by
Gram-Schmidt on the columns of ``[E; sqrt(D) I]``, so that every pivot is a
squared length, a sum of terms that are not negative:

.. list-table::
   :header-rows: 1

   * - step
     - quantities
   * - first residual
     - ``g1 = D + |e1|**2``, ``l2 = e1**H e2 / g1``, ``l3 = e1**H e3 / g1``
   * - second residual
     - ``q2 = e2 - l2 e1``, ``a3 = e3 - l3 e1``,
       ``g2 = |q2|**2 + D (1 + |l2|**2)``,
       ``l32 = (q2**H a3 + D conj(l2) l3) / g2``
   * - third residual
     - ``q3 = a3 - l32 q2``, ``y = l32 l2 - l3``,
       ``g3 = |q3|**2 + D (1 + |l32|**2 + |y|**2)``
   * - output
     - ``2**21 B = (2**21 / d) I - sum over k of s_k q_k**H`` with
       ``q1 = e1``, ``s_k = h_k q_k`` and ``h_k = 2**21 / (d g_k)``

``B`` is thus ``I / d`` less three rank-one corrections, one for each
residual of the block after it has been made orthogonal to the earlier ones.
The projections ``q2``, ``a3`` and ``q3`` subtract nearly equal vectors when
the residuals share a direction, so the coefficients ``l2``, ``l3`` and
``l32`` are kept at 32 bits.

Number format
~~~~~~~~~~~~~

Every value is a complex mantissa ``m`` with one exponent ``x`` for both
parts, worth ``m 2**x``. A store rounds the accumulator half up to a 32-bit
mantissa whose larger part has its leading bit at bit 30, and keeps it as
the upper part ``h = round(m / 2**8)`` (24 bits) and the lower part
``l = m - 2**8 h`` (signed, 8 bits). ``h`` alone is the value rounded to 24
bits. Operand ``a`` of a product is read at 32 bits, as ``m`` at ``x`` if the
slot's ``a_wide`` bit is set and as ``2**8 h`` at ``x`` otherwise. Operand
``b`` is ``h`` at ``x + 8`` or ``l`` at ``x``. A value kept at 32 bits thus
takes one slot as operand ``a`` and two (without the product of the two lower
parts) as both factors. A stored exponent below -128 flushes the value to
zero, which in the self-test's blocks happens only to zeros.

.. list-table::
   :header-rows: 1

   * - quantity
     - format
   * - residual part ``e``
     - as received, an operand ``e 2**8`` at exponent -8
   * - ``D``, one
     - ``4 d`` at exponent 0, ``2**22`` at exponent -22
   * - pivots ``g``, ``v = 2 - g r0``, ``W = 2**21 / d``, ``e1**H e2`` and
       ``e1**H e3`` and their products with ``r0``, ``l2``, ``l3``,
       ``q2**H a3 + D conj(l2) l3``, ``l32``
     - 32 bits
   * - ``q2``, ``a3`` and ``q3``, ``D l2``, ``D l32``, ``y``, ``D y``,
       ``h_k``, ``s_k``
     - 24 bits
   * - ``r0``
     - the 16-bit mantissa of the shared reciprocal
   * - ``W 2**10``, the diagonal's start value
     - 27-bit integer

A product is exact and 58 bits wide. It enters the accumulator (60 bits per
part) shifted by the exponents of its operands less the group's anchor, at
most 7 bits to the left, and is truncated below the anchor. A group of
products has either a fixed anchor or one 0 or 8 bits above the exponent of
its first product, and a start value at its anchor:

.. list-table::
   :header-rows: 1

   * - groups
     - anchor
     - start value
   * - ``g1``, ``e1**H e2``, ``e1**H e3``, ``D`` for ``1/D``
     - 0
     - ``D`` for ``g1``
   * - ``g2``, ``g3``, ``q2**H a3 + D conj(l2) l3``
     - -25
     - ``D`` for a pivot
   * - ``v = 2 - g r0``
     - -46
     - 2
   * - ``q2``, ``a3``, ``q3``
     - -30
     - ``e2`` or ``e3`` for ``q2`` and ``a3``
   * - ``y``
     - -40
     - 0
   * - outputs and ``W 2**10``
     - -10
     - ``W 2**10 + 2**9`` on the diagonal, ``2**9`` in both parts elsewhere
   * - every other product
     - 0 or 8 above the first product
     - 0

An output part is the accumulator shifted down by 10 and saturated to 16
bits, so it is rounded once. A pivot's store also sends the top 32 bits of
the accumulator's real part, normalized, to ``eq_reciprocal``, and its
16-bit mantissa returns to ``r0``. Each use of ``1/g`` is refined by one
Newton step, ``v = 2 - g r0`` with ``g`` at 32 bits, taken as a second
factor: ``l2 = (c2 r0) v`` with ``c2 = e1**H e2``, and ``h_k = (W r0) v``.
``W = 2**21 / d`` is formed in the same way from ``D`` by the regularization
program, which runs before a block whose ``cfg_regularization`` differs from
the value ``W`` was formed from.

Program
~~~~~~~

The model (``model/tracker.py``) writes the arithmetic as two programs of
slots, ``REGULARIZATION_PROGRAM`` (4 slots) and ``BLOCK_PROGRAM`` (109
slots). Each slot is one complex product. Its word gives both operands and
their parts, the form (``a b``, ``conj(a) b``, ``a conj(b)`` or
``re(a conj(b))``), the sign, the group's anchor and start value for a
group's first slot, the store and its destination for a group's last, and the
slot's phase. A block's slots form two phases, in program order:

.. list-table::
   :header-rows: 1

   * - phase
     - slots
     - groups, in program order
   * - A
     - 12
     - ``g1`` and its reciprocal, ``e1**H e2``, ``e1**H e3``
   * - A
     - 9
     - ``v``, ``c r0`` for both coefficients, ``W r0``, ``l2``, ``l3``, ``h1``
   * - A
     - 9
     - ``q2`` with ``D l2`` after it, ``a3``
   * - A
     - 10
     - ``g2`` and its reciprocal, ``q2**H a3 + D conj(l2) l3``
   * - A
     - 5
     - ``v``, ``n r0``, ``W r0``, ``l32``
   * - A
     - 12
     - ``q3`` in place of ``a3``, ``y`` after the first, ``D l32``, ``D y``
   * - A
     - 7
     - ``g3`` and its reciprocal, ``h2``
   * - A
     - 3
     - ``v``, ``W r0``, ``h3``
   * - B
     - 6
     - ``s_k`` of rows 0 and 1
   * - B
     - 36
     - the 10 outputs by rows, 3 slots each, and after rows 0 and 1 the
       ``s_k`` of rows 2 and 3

The ``s_k`` of a row are formed a row ahead into two banks of three
registers. The builder runs one body of 109 slots (``BODY_PROGRAM``), in
which phase B of a block is interleaved with phase A of the next. Its order
comes from a list scheduler in the model. Each step places the group that can
start soonest and, of those, the one with the longest path to the end of its
phase, a dependent slot counting 6 cycles after its producer's last slot and
a user of ``r0`` 10 cycles after its pivot's. The distances from the previous
body's groups are counted against the body's period, so the schedule is
repeated until the period settles.

The values that phase A leaves for phase B (``h1`` to ``h3``, ``q2`` and
``q3``) are kept in two banks. Phase A of a block writes the bank of the
block's parity, and phase B of the block reads that bank while phase A of the
next block writes the other. Phase B reads ``q1 = e1`` from a
copy of the first residual, taken as the body that ran the block's phase A
ends, so that the next block's residuals can load. Phase B's own ``s_k`` need
no second bank. The model runs a block alone as phase A and then phase B,
which gives the same values as the bodies, and the self-test checks this on
every block of its accuracy sets.

``python3 model/tracker.py --write-rtl`` writes the regularization program and
the body into ``eq_trk_builder_program`` (51-bit words, the body from address
4, and the first two words of each as constants for a body's start), which
the RTL issues in order. The body's first output slot waits for the
covariance staging, and phase B's last output slot fills it.

Datapath
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - registers
     - contents
   * - 0 to 3
     - ``g`` (real), ``r0`` (real, 16 bits), ``v`` (real), ``W`` (real)
   * - 4 to 6
     - ``e1**H e2`` then ``c2 r0`` then ``l2``, the same for ``l3``, and
       ``q2**H a3 + D conj(l2) l3`` then ``n r0`` then ``l32``, each in place
   * - 7 to 9
     - ``h1``, ``h2``, ``h3`` (real)
   * - 10 to 17
     - ``q2``, then ``a3`` and ``q3`` in its place
   * - 18 to 20
     - ``D l2`` then ``D l32``, ``D y``, ``y``
   * - 21 to 26
     - ``s_k`` of a row, two banks
   * - 27 to 37
     - the second bank of registers 7 to 17

Registers 0 and 2 to 6 keep the lower part, and the others only ``h``. Each
operand has a read multiplexer over the sources that the programs read
through it (``A_SOURCES`` and ``B_SOURCES`` in the model, which checks the
programs against them). Each multiplexer is one AND-OR level over one-hot
picks, which are decoded from the program word as it enters the instruction
register. The operands of commutative products are ordered to
keep the two sets small (``e1**H e2`` is formed as the sum of
``e2 conj(e1)``, for instance), and a square ``|q|**2`` takes operand ``a``
from ``b``'s read. A register of two banks is picked by the block's parity
and the slot's phase as the word enters the instruction register. The
builder also holds the block's three residuals, which are loaded in order and
kept until the body that runs the block's phase A ends, the copy of the first
residual, ``W 2**10``, and the ``cfg_regularization`` that ``W`` was formed
from, which is sampled as a block's first residual is held. Each register and
residual is written through its own clock gate.

A complex product is formed from three real products, ``P1 = re a re b``,
``P2 = im a im b`` and ``P3 = (re a +- im a)(re b + im b)``. The engine's two
24 x 24-bit multipliers take the upper parts of ``re a`` and ``im a`` for
``P1`` and ``P2``. ``P3`` is formed on the builder's own 33 x 25-bit
multiplier, which uses radix-4 Booth recoding, with rows whose sign bits are
inverted and a constant in the row of ones in place of sign extension. The
products of ``a``'s lower parts with ``b``'s parts are Booth rows of the same
kind: their share of the imaginary part joins the rows of ``P3``, and their
share of the real part is summed in a tree of its own:

.. list-table::
   :header-rows: 1

   * - form
     - ``P3`` from
     - real part
     - imaginary part
   * - ``a b``
     - ``re a + im a``
     - ``P1 - P2``
     - ``P3 - P1 - P2``
   * - ``conj(a) b``
     - ``re a - im a``
     - ``P1 + P2``
     - ``P3 - P1 + P2``
   * - ``a conj(b)``
     - ``re a - im a``
     - ``P1 + P2``
     - ``P1 - P2 - P3``
   * - ``re(a conj(b))``
     - (unused)
     - ``P1 + P2``
     - 0

A slot passes these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - scoreboard check, operand reads and parts, sum of the exponents, the
       engine's multiplier operands and the sums for ``P3``
   * - 1
     - ``P1`` and ``P2`` in the engine's stage 1, ``P3`` with the lower
       parts' share of the imaginary part here, each reduced to a sum and a
       carry word, and the lower parts' share of the real part; the group's
       anchor and the product's shift
   * - 2
     - combination by form and one carry-propagate adder per part, exact
       modulo ``2**58``; the shift decoded into one-hot selects of its
       1-bit and 8-bit steps
   * - 3
     - the group's start value, shift to the anchor, truncation and
       accumulation
   * - 4
     - leading bit of the larger part and both parts aligned to it; output
       rounding and saturation into the covariance staging, ``W 2**10``, or
       the reciprocal request
   * - 5
     - rounding to 32 bits, the split into ``h`` and ``l``, the exponent, and
       the register write

The prefetched program word and the one after it are held in registers, so
that the lookup starts from the program counter. A scoreboard holds a slot
while a register that it reads is pending, from the issue of the slot that
ends the group writing it until the write. It keeps one bit for each of the
38 registers of both banks. A dependent slot therefore issues 6 cycles after
its producer's last slot, and a user of ``r0`` 10 cycles after its pivot's. A
slot that reads a residual waits until it is loaded. The builder issues only
in the cycles in which the engine's multipliers are free. The accumulator is
clocked in every cycle, without a clock gate, and the shift selects of a
stage without a slot are 0, so that it adds nothing. Every register receives
the same operations in the same order as in the model's programs, so the
builder gives the model's values.

A body runs phase A of the block in the residual registers together with
phase B of the block before it. The first block after none runs phase A
alone. A block with no next block at hand when its body ends (the slot's last
block, or a pause in the input), or before a change of ``cfg_regularization``,
is drained by a body of phase B alone, and the regularization program runs
after the drain. The slots of a phase that does not run are skipped, a cycle
each.

The block's first output is held while the staging still holds the previous
block, and the staging is sent once the previous slot's ``sts_slot_done``
allows it. The block number on ``cov_rb`` counts from 0 to 216 and wraps.
In a run of blocks the builder takes 110 cycles a block (Cycle counts,
Builder throughput): the body's 109 slots, which issue without waiting for
their operands, and 1 cycle from a body's last slot to the next body's
first.

Accuracy
~~~~~~~~

The error of each output part is taken against a floating-point inverse of
the same ``R`` scaled by ``2**21`` and saturated to 16 bits, in LSB of the
output, and a block's error is the largest of its 16 parts. The self-test
(``python3 model/tracker.py --selftest``) builds four kinds of blocks, from
residual vectors that are rounded and saturated to 16 bits in the residual
word. Independent ones have amplitudes drawn log-uniformly from ``2**0`` to
``2**16.5``. Aligned ones share an interferer of ``2**6`` to ``2**16``, with a
phase of their own and noise of ``2**0`` to ``2**7``. Two interferers are
combined at random in each residual with the same noise. Full-scale parts are
-32,768, 32,767, 0 or +-1. The self-test holds each set to 1.75 LSB, the
tracker bench's bound, and gives:

.. list-table::
   :header-rows: 1

   * - residuals
     - ``d`` 64
     - ``d`` 128
     - ``d`` 1,000
     - ``d`` 65,535
   * - independent
     - 0.50
     - 0.50
     - 0.50
     - 0.50
   * - aligned
     - 0.58
     - 0.54
     - 0.50
     - 0.50
   * - two interferers
     - 0.79
     - 0.67
     - 0.50
     - 0.50
   * - full scale
     - 0.81
     - 0.50
     - 0.50
     - 0.49

The sets at ``d`` of 64 and 128 have 300 blocks each, the others 100. The
largest errors are at ``d`` of 64 with two interferers, where ``q3`` is the
small remainder of two large vectors. On these sets the self-test also checks
that every product fits 58 bits, that no product is shifted more than 7 bits
to the left and that no sum leaves the 60-bit accumulator. Below a ``d`` of
64, ``W 2**10``, the accumulator and the exponents can wrap, as the model
keeps them, so the output is not specified there, and every block still
completes.

Configuration sampling
----------------------

.. list-table::
   :header-rows: 1

   * - register
     - sampled
   * - ``cfg_regularization``
     - by the builder as a block's first residual is held
   * - ``cfg_wiener_noise``
     - by the solver from ``r(11)`` to the determinant of a slot
   * - ``cfg_freeze``
     - as the solver starts the slot, after the slot's last estimate word

A change takes a defined effect only while the unit that reads it is idle,
that is between slots.

Flow control and slot sequence
------------------------------

The solver writes each set into a queue of two. The slot sequencer holds two
coefficient credits (the lanes' two sets), spends one per set sent and regains
one per ``sts_coef_free``. The set for symbol 0 of a slot is sent when all of
the following hold: the sets for symbols 0 and 1 are both queued, both credits
are present, every covariance inverse of the slot has been sent, no earlier
slot is open (every slot whose symbol-0 set was sent has had its
``sts_slot_done``), and at least 8 cycles have passed since the slot's last
residual left the input buffer. The set for symbol 1 follows in the next
cycle, and each later set goes out as soon as a credit returns.

Covariance writes need the same condition on open slots, so the writes of a
slot wait for the previous slot's ``sts_slot_done`` (none after reset). While
the builder waits, its three residual registers stay full and the residual at
the head of the input buffer stops the intake, so no credit returns. Coefficient
sets of the current slot keep going out. The solver of the next slot starts
only after the current slot's last set has been queued, so each slot's
Doppler parameters are kept until its sets are done.

Cycle counts
------------

Measured by ``tb/unit/eq_tracker/run.sh`` (``FIGURE`` lines, the same in every
slot of the base run without gaps, and within four cycles in the other runs
but for the frozen slot, whose sets are queued up to 11 cycles sooner and
whose last covariance inverse comes 48 cycles sooner).
The first column is the RTL with two engines, four multipliers each and a
correlator that took each word whole, the second the shared engine running
both programs with the correlator taking one word every two cycles, the third
the shared engine with the full-rate correlator, and the last the RTL
described here, on the same bench and stimulus.

.. list-table::
   :header-rows: 1

   * - figure
     - two engines
     - shared, two-beat correlator
     - shared, full-rate correlator
     - now
   * - builder, between covariance outputs of a slot
     - 186
     - 305
     - 305
     - 111
   * - slot's last estimate word at the pin to set 0 queued
     - 409
     - 871
     - 861
     - 466
   * - slot's last estimate word at the pin to set 1 queued
     - 441
     - 980
     - 970
     - 523
   * - last residual out of the input buffer to the last covariance inverse
     - 98
     - 267
     - 259
     - 271
   * - slot's last pilot word at the pin to ``bc_valid`` of symbol 0
     - 413
     - 1,014
     - 1,012
     - 692
   * - slot's last estimate word at the pin to ``bc_valid`` of symbol 0
     - 470
     - 1,113
     - 1,111
     - 799

The top-level testbench (``+test=workload``, pilots offered whenever the
intake has a credit, no gaps) gives the intake time of each DMRS symbol and
the slot time. The bench counts the slot time from the cycle in which the
slot's last pilot word is due, 2,603 cycles after the first offer of its
first word (commit 1433300). That adds to the slot time from the last word
taken the cycles that this word waited: the intake time of the slot less
2,603 cycles, and the 11 cycles from the first offer after reset to the
design's first take. The first three columns leave those 11 cycles out.
The full-slot run (``scripts/run_slot.sh``, ``+test=slot``)
reads 233,390 and 233,356 cycles in its two slots.

.. list-table::
   :header-rows: 1

   * - figure (workload run)
     - shared, two-beat correlator
     - shared, full-rate correlator
     - now
   * - DMRS index 0 taken in, cycles
     - 1,280
     - 650
     - 650
   * - DMRS index 1 taken in, cycles
     - 1,300
     - 650
     - 650
   * - DMRS index 2 taken in, cycles
     - 64,934
     - 64,915
     - 23,476
   * - DMRS index 2, cycles per resource block
     - 299.2
     - 299.2
     - 108.2
   * - slot time from the last pilot word taken
     - 211,711
     - 211,710
     - 211,204
   * - slot time from the last pilot word due at full rate
     - 276,626
     - 275,324
     - 233,390
   * - ``first_result_cycles``, from the last pilot word taken
     - 1,569
     - 1,568
     - 1,062

On the shared engine the builder set the pace of DMRS index 2 and of the
slot's end. It needed about 100 cycles per residual, so the 8-word input
buffer filled, and the 651 residuals of a slot took about 65,000 cycles to
enter. With pilots offered at full rate the slot ended 275,324 cycles after
the first offer of its last word, over the 245,760 of the slot. The slot time
from the last word taken left 34,050 cycles, so DMRS index 2 had to be taken
within about 35,350 cycles, at most 162 cycles a block.

DMRS index 2 is now taken in 23,476 cycles (108.2 a block), and in the
workload run the slot ends 233,390 cycles after its last pilot word is due
at full rate, 12,370 cycles inside the slot. The first result comes 23,248
cycles after that word is due, within the 26,000 of the slot budget. The builder
still sets the pace of DMRS index 2, so the input buffer stays full and a
block's residuals wait while the block before it is built.

Builder throughput
~~~~~~~~~~~~~~~~~~

A block has 109 slots of one complex product each, and the builder issues at
most one a cycle. With a dependent slot 6 cycles after its producer's last
slot and a user of ``r0`` 10 cycles after its pivot's, a block issued alone in
program order would take about 140 cycles. Nearly all of the waiting is on the
chain of the three pivots, since each pivot's reciprocal, Newton step and
coefficient come before the next projections, and the outputs need the last
pivot's scale. Phase B of the previous block fills these waits, so the body's
109 slots issue without a wait, and with 1 cycle between bodies a block takes
110 cycles. The builder sets the pace of DMRS index 2, and the tracker sends a
slot's first set only after its last covariance inverse, so the first result
comes about 217 block times after the start of DMRS index 2. Five choices keep
the builder within the 26,000 cycles from the slot's last pilot word due to
its first result:

- The programs are issued in order from a ROM of slot words whose fields
  drive the datapath directly, so there is no instruction decoder. A group's
  start value is a preset at its anchor, so ``D``, the 2 of a Newton step,
  the residual of a projection and the diagonal's ``W`` take no slot.
- Each complex product is formed from three real products instead of four.
- Two of the three are formed on the solver engine's multipliers. The
  solver is idle while DMRS index 2 is built: its slot starts only after the
  slot's last estimate word, and the previous slot's sets are queued long
  before. The builder takes the multipliers in every cycle that the solver
  leaves them, so at the end of a slot, when the solver starts, the builder's
  last block slows and the solver does not. The correlator's sixteen
  17 x 7-bit multipliers were not used. They are busy two cycles of every
  block of DMRS index 2, and a 24 x 24-bit product would need several of
  them with alignment adders in front of the correlator's pipeline.
- The Newton step is the second factor of each use of ``1/g`` (``(c r0) v``),
  so the product with ``r0`` and the step run side by side, and ``W`` is
  formed again only when ``cfg_regularization`` has changed.
- Operand ``a`` is read at 32 bits, so a product with a 32-bit coefficient
  takes one slot, and phase B of a block runs in the waits of phase A of the
  next. The second bank of the values that pass from phase A to phase B and
  the copy of the first residual cost about 670 flip-flops, and no second set
  of residual registers is needed.

Synthesis and timing
--------------------

The runs below used Yosys with ``read_slang --keep-hierarchy``,
``synth -noabc``, the ASAP7 LVT SS libraries and ABC with the flow's speed
script and a 1017 ps target, on the files of the flow's design list. Timing
was then taken with OpenROAD on an empty 30% floorplan after global placement
and ``repair_design``, with ``set_wire_rc`` on M3, 30 ps setup uncertainty, a
5% late derate, 650 ps port budgets and no resizing or timing repair. These
are rough figures for the RTL structure, not sign-off results, and the
Doppler state is an abstract SRAM model.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - cells
     - area, um2
     - worst setup slack after placement
   * - before
     - two engines (two read and two write ports, four multipliers each),
       one-word-a-cycle correlator, 63 theta comparators
     - 147,982
     - 18,725
     - -140 ps (TNS -4.4 ns)
   * - 1
     - engine with one read and one write port, two multipliers, real and
       imaginary halves in turn
     - 116,415
     - 15,415
     - not placed
   * - 2
     - and the two-beat correlator and the binary theta search
     - 96,584
     - 13,068
     - not placed
   * - 3
     - and one engine for both programs (96 entries)
     - 87,039
     - 11,710
     - -202 ps (TNS -85 ns)
   * - 5
     - and 72 entries, registered events, power sum stage in the correlator
     - 79,270
     - 10,760
     - -118 ps (TNS -3.6 ns)
   * - 7
     - and the correlation accumulator read one stage early
     - 79,008
     - 10,766
     - -70 ps (TNS -1.1 ns)
   * - 8
     - and per-antenna products, block sums and power accumulator read one
       cycle early
     - 79,422
     - 10,893
     - -29 ps (TNS -0.74 ns)
   * - 9
     - and a clock gate on each register file and input buffer entry, operand
       ``b`` address and read select registered at issue (the RTL described
       here)
     - 68,702
     - 9,937
     - +4.7 ps (TNS 0)

The limit of 69,000 cells counts logic cells, without buffers and ties. Run
8 has 4,572 of those and 74,850 logic cells, and run 9 has 2,899 and 65,803
logic cells, 80 of them clock gates.

Cells per unit in run 9: engine 25,972 (34,132 in run 8), Doppler
correlator 22,703, input buffer 3,818 (6,522), reciprocal 5,371, builder
2,532, slot sequencer 2,425, solver 2,221, program and table ROMs 2,414,
partition top 1,165. The correlator's RTL is the same in runs 8 and 9, and
its count differs by 59 cells between them, which shows the spread of the
mapping.

The flow's synthesis (``make eq_tracker-synth``, ``synth_stat.txt``) counts
every cell, buffers included, against the ceiling of 84,000 (1.5 x 56,000).

.. list-table::
   :header-rows: 1

   * - unit
     - two-beat correlator
     - full-rate correlator
     - builder's own datapath
     - Gram-Schmidt builder
     - area steps
     - steps outside the builder
   * - partition
     - 73,865
     - 82,060
     - 88,656
     - 94,508
     - 85,923
     - 79,385
   * - Doppler correlator
     - 24,223
     - 31,816
     - 31,503
     - 30,461
     - 27,262
     - 25,348
   * - engine
     - 27,033
     - 27,638
     - 21,632
     - 21,770
     - 21,972
     - 18,390
   * - covariance builder
     -
     -
     - 16,273
     - 21,800
     - 20,967
     - 19,711

The full-rate correlator costs 7,593 cells, most of them in its sixteen
17 x 7-bit products, which replace sixteen 8 x 7-bit ones. Forming each
complex product from three real products would save about 215 cells each in
a quick mapping, about 1,700 in all, at the cost of an adder in front of the
products, and was not taken. The engine's RTL is unchanged, and its 605 more cells
show the spread of the mapping.

The builder's own datapath costs 6,596 cells at the flow's synthesis. The
builder has 16,273 cells, the engine loses 6,006 with the builder's register
bank and thread, and the builder's program ROM is gone. Sign-off's size check counts 82,269 logic cells, buffers
and ties aside (75,951 before), against 84,000. A first version with a
covariance output register and write enables in place of the clock gates on
the staging, residual and accumulator registers read 84,384 and failed that
check.

The Gram-Schmidt builder has 21,800 cells, its program ROM's 968 included,
and sign-off's size check counts 87,167 logic cells for the partition, 3,167
over the ceiling of 84,000. In a generic mapping of the builder alone its
two read multiplexers take nearly a third of its gates, the 25 x 25-bit
multiplier of ``P3`` a sixth, and the two shifters, the two carry-propagate
adders of stage 2 and the accumulators most of the rest. Its 2,896
flip-flops hold the 27 registers, the three residuals, the covariance
staging, the program words and the pipeline. With the program ROM
instantiated five times, for the program counter and for the fixed words of
a block's start, both read multiplexers taking every source and a
Baugh-Wooley multiplier for ``P3``, the check read 92,682.

The area steps are the builder's one-hot read picks, its ``P3`` rows without
sign extension, 19 more clock gates in place of write enables (the sequencer
falls from 2,651 to 1,132 cells), and port registers that hold the complement
of their port, since the kit's flip-flops have only an inverted output.
Every result is unchanged. A reciprocal whose table holds the seed alone
saved a further 1,023 logic cells, but after the clock tree its fourth stage
missed setup by 46.3 ps at SS, so the tracker keeps ``eq_reciprocal``.

The steps outside the builder are the radix-4 Booth recoding of the
correlator's sixteen products, the second beat's sums read from the block sums
instead of a kept copy, the new reference written from the beat and the beat
before it, an engine register file that keeps only what the solver program
reads back and is read through a decoded address (Solver engine, Datapath),
and an input buffer that holds the complement of each word and reads its head
through a one-hot select. In the engine the theta search also reads the first
multiplier's operands, the real half of a store is held without an enable and
the saturation test uses a mask. Every result and cycle count is unchanged.
From 870e48f the flow's synthesis falls from 86,990 to 79,385 cells and
sign-off's size check from 80,545 to 73,207 logic cells. In logic cells the
engine falls by 3,226, the correlator by 2,057, the input buffer by 1,556 and
the partition top by 144. The builder's RTL is unchanged, and its 251 fewer
logic cells are the spread of the mapping, which also gave the correlator
22,818 and 23,595 logic cells in two runs with the same correlator RTL. The Booth
recoding of the engine's two multipliers saved a further 1,143 logic cells in
the engine alone, but it changes the sum and carry words on the builder's
product port, though not their sum, so the engine keeps the Baugh-Wooley rows.

In a timing of the synthesized partition without wires (OpenSTA, the LVT, RVT
and SLVT SS libraries, an ideal clock, 30 ps setup uncertainty and a 5% late
derate) the worst register-to-register slack moves from 270.1 to 301.0 ps in
the correlator, from 160.1 to 333.5 ps in the engine and from 258.7 to
310.0 ps in the input buffer. The builder's stage from the engine's product
registers to ``s3_re`` and ``s3_im`` reads 121.0 ps against 193.6 ps before,
with its RTL and its operands unchanged. That is the spread of the mapping, in
the combination of the three products that feeds the builder's accumulator,
its critical path at global route.

The same static timing check (below) of the partition with the Sherman-Morrison
builder that came before gave +111.9 ps in the builder, from the engine's
product registers through the combination of the three products into the
accumulator, and +148.7 ps in the engine. The worst path of the partition is the
correlator's, at -17.3 ps from the registered beat operands through the
products into stage 3, with unchanged RTL (+27.6 ps in the mapping of the
full-rate correlator's run), so the spread of the mapping alone moves that
path by some 45 ps. These are estimates without wires or a clock tree.

The builder with its two phases and operand ``a`` at 32 bits has 24,882
cells at the flow's synthesis and its program ROM 931, and sign-off's size
check counts 84,916 logic cells for the partition, 916 over the ceiling of
84,000. Of its 3,823 flip-flops, 672 hold the second bank and the copy of the
first residual. The same static timing check with the flow's
SDC and the LVT, RVT and SLVT SS libraries gives +40.7 ps as the worst slack
of a path into the builder, from the engine's product registers through the
combination of stage 2, and no failing endpoint in the partition.

The correlator was not placed in this revision. A static timing check of the
synthesized netlist without wires (OpenSTA, the LVT, RVT and SLVT SS
libraries, an ideal clock, 30 ps setup uncertainty, a 5% late derate and
650 ps port budgets) gives a worst setup slack of +27.6 ps, from the
registered beat operands through the products into stage 3, against +123 ps
for the partition before the change. With the beat operands chosen by a
multiplexer in front of the products the same check read -44.6 ps, so the
operands of both beats are registers. After placement this margin may not
hold.

In run 3 the worst paths ran from the engine's issue decision through its
event pulses into the 256-bit covariance register and the set queue, and from
the correlator's layer tag through the power accumulator select. Both were
cut by a register (the events leave one cycle after their instruction, and the
block power is summed one stage before it is accumulated). In runs 5 and 7
the remaining violations were all in the correlator: the layer select in
front of its accumulators and block sums, and the sum of four products in
stage 2. Each accumulator and block sum is now read one cycle before its
update, which is safe because two updates of one layer's value are always at
least two cycles apart, and stage 2 forms one complex product per antenna,
with the antennas summed in stage 3. In run 8 the last violation (-29 ps, 41
endpoints) ran from the engine's stage 0 valid flag (fan-out 158) through the
read port and the issue decision to the instruction registers. In run 9 the
read port takes its select and operand ``b``'s entry from registers loaded at
issue, and the clock gates remove the write enables from the register file.

Worst slack per unit after placement in run 9:

.. list-table::
   :header-rows: 1

   * - unit
     - slack, ps
     - worst path
   * - correlator
     - 4.7
     - stage 3 layer flag (fan-out 101) through the quantization of the new
       reference (26 cells)
   * - engine
     - 14.8
     - a flop of fan-out 111 that selects thread 1's instruction fields,
       through the issue decision to the instruction register load (24 cells)
   * - reciprocal (``eq_reciprocal``)
     - 54
     -
   * - input buffer
     - 224
     -
   * - solver
     - 229
     -
   * - builder
     - 325
     -
   * - slot sequencer
     - 564
     -

No endpoint fails, but the correlator and the engine keep less than 15 ps,
and the correlator fell from 65 ps in run 8 with unchanged RTL. These figures
have no clock tree, no routing and no timing repair, and the clock gates are
timed with an ideal clock, so a routed run can still fail here.

The register file is still the largest part of the engine. A clock gate per
entry removes the write enables (about 8,200 cells), and the 72-way read
multiplexer of 48 bits remains. The 8 gates on the input buffer save about
2,700 cells. The partition meets the limit of 69,000 cells with about 3,200
logic cells to spare, but is far above the plan's 23,000 to 46,000, and 9,937
um2 of cells need about 18,400 um2 of core at 54%, against the 86 x 85 um of
the floorplan. Further steps, in order of their expected effect, are fewer
engine registers through a program that keeps fewer temporaries, and narrower
arithmetic where the accuracy limits of the self-tests allow it (24-bit
registers and 56-bit accumulators in the engine, 48-bit correlation
accumulators). The last changes the model.

Verification
------------

``tb/unit/eq_tracker/run.sh`` runs the model self-test, writes stimulus with
``tb/unit/eq_tracker/generate.py`` (synthetic two-path slots from the model,
with the model's expected sets and covariance inverses) and runs the
testbench ``eq_tracker_tb`` under Verilator. The testbench drives the pilot
words in the order of the Interface chapter through 8 credits, with random
gaps in ``pil_valid``, emulates the lanes (two set buffers, 400 cycles a
symbol, ``sts_coef_free`` and ``sts_slot_done``) and compares every
coefficient set and covariance word with the model. It also checks the order
rules of the slot sequence above and that no set arrives while both lane
buffers are in use. It uses its own ``fakeram_256x128`` with a plain write,
because the kit's model ORs each write into the old word, and its own
behavioural ``ICGx2_ASAP7_75t_L`` (a latch open while the clock is low, ANDed
with the clock). The bench holds ``test_mode`` low, so the gates' test enable
is not exercised, and it runs in two-state Verilator only.

.. list-table::
   :header-rows: 1

   * - run
     - stimulus
     - result
   * - base, no gaps
     - 3 slots, theta 0.30, beta 0.4
     - 42 sets and 651 covariance words match
   * - base, 40% gaps
     - the same, gaps inside blocks
     - match
   * - freeze, 25% gaps
     - theta 0.12, beta -0.6, regularization 128, 64, 512, freeze in slot 3
     - match
   * - fast, 10% gaps
     - 2 slots at theta 0.363, beta 0
     - 28 sets and 434 covariance words match
   * - noise31000, no gaps
     - 1 slot, theta 0.2, beta 0.5, ``cfg_wiener_noise`` 31,000
     - 14 sets match, -78.3 dB against the floating-point solve
   * - noise40000, 20% gaps
     - 1 slot, theta 0.1, beta -0.8, ``cfg_wiener_noise`` 40,000
     - 14 sets match, -77.5 dB
   * - noise65535, no gaps
     - 1 slot, theta 0.3, beta 0.8, ``cfg_wiener_noise`` 65,535
     - 14 sets match, -75.5 dB
   * - clipped64, no gaps
     - 1 slot, regularization 64, residuals of ``2**10.5`` to ``2**11.5``
       with parts clipped to 2,047
     - 217 covariance words match, worst error 0.50 LSB
   * - strong64, 20% gaps
     - 1 slot, regularization 64, residuals of ``2**10.5`` to ``2**15.5``
     - 217 covariance words match, worst error 0.50 LSB
   * - strong128, no gaps
     - 1 slot, regularization 128, residuals of ``2**10.5`` to ``2**15.5``
     - 217 covariance words match, worst error 0.50 LSB

The ``FIGURE`` lines of the cycle counts above come from the same runs, two of
them from the partition's internal set and residual strobes. All ten runs
match, and the tracker's and the top level's sign-off bench items
(``signoff run ... --only bench``, 9 and 16 items) and the full-slot run
pass. The runs were seen to fail with the builder's upper part ``h`` stored
without its rounding bit (block 85 of the base run's first slot differs from
the model). With the rounding bit of the 32-bit mantissa dropped instead, the
base and strong64 runs still matched in all 868 blocks, since that bit
seldom reaches a 16-bit output, so the bench does not cover the lowest bits
of the builder's registers.

The worst errors are taken against a floating-point inverse (Covariance
builder, Accuracy). The bench holds each covariance word to 1.75 LSB, and
every slot of every run is within 0.50 LSB.

Not covered by this testbench: a reset in the middle of a slot, configuration
changes while a unit is busy, residuals that share one direction, and a layer with ``re rho4`` at or below 0
(candidate 63 without a search), which none of the stimuli is known to reach.
The builder and the solver share the engine's multipliers and the reciprocal
only around the end of each slot, when the solver starts while the builder
finishes its last blocks. Timing is covered only by the rough runs of the
previous section. The partition is tested where it stands by the top-level
testbench.
