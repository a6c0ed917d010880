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
     - residual holding register, the block's state, slot sequence and
       scoreboard, one complex product a cycle with the engine's two
       multipliers, store and update path, covariance staging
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
     - ``eq_trk_solver_program``, ``eq_trk_rotation_rom``,
       ``eq_trk_theta_table``
     - written by ``python3 model/tracker.py --write-rtl``

``rst_n`` is registered at the pin and once more for fan-out, so the partition
is ready two cycles after ``rst_n`` rises, within the four allowed. Every input
is captured in a register next to its pin and every output leaves from one.
All outputs are low during reset. ``scan_out`` is tied low, since the chains
are stitched after placement.

The partition has 86 clock gates (``eq_clock_gate``), one on each entry of the
engine's register file (48) and of the input buffer (8), and 30 in the
builder (its ``B``, ``u`` and ``v`` registers, covariance staging, residual
register and accumulator), in place of a write enable on every flop. Each gate is opened by its entry's write, by the
partition's reset and by ``test_mode``, so a gated entry is clocked in every
reset cycle and in scan. The entries themselves have no reset, so they load
whatever is on their write data during reset and are undefined after it, as
an ungated entry without reset would be.

Pilot interface
---------------

The input buffer holds 8 words. The head word goes to the correlator when it
is an estimate and to the builder's holding register when it is a residual,
so words leave in arrival order and one pulse of ``pil_credit`` is returned
per word taken out of the buffer. A word waits at the head while its unit
cannot take it. The top level holds 8 credits, so the buffer never
overflows. The resource block and the member of a word's group (``g div 3``,
``g mod 3``) are worked out as the word is written and kept with it, to keep
the division off the path from the buffer head to the Doppler state address.
Each of the 8 entries is written through its own clock gate.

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
squares and one accumulator adder per kind serves both beats. The stages
after the block sums are:

.. list-table::
   :header-rows: 1

   * - stage
     - correlation
     - power and reference
   * - 2
     - each antenna's two products per part, reduced to a sum and a carry
       word modulo ``2**24``
     - square sums of the old reference, from a copy of its register that
       feeds nothing else; quantization of the new reference
   * - 3
     - sum and carry word added
     - write of the new reference after the second beat; block power of each
       reference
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
written as a program in the model (``build_builder``), which the model
executes in order. The RTL carries it out on a datapath of the builder's own
(Covariance builder), which borrows the engine's two multipliers.

Datapath
~~~~~~~~

The register file holds complex values with 24-bit two's complement parts. It
has 48 entries, one read port and one write port, and each entry is written
through its own clock gate. The registers form two banks of 24, one per layer
(layer ``l`` at ``24 l + n``). Operands 64 to 95 are special values
(constants, configuration, rotation table), and operands 96 and up address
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
     - mantissa of ``1/q``, whose leading-zero count sets the scale of the
       adjugate (layer 0 bank only)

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
add is a 24-bit increment after the saturation test.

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

The theta search takes one boundary a cycle (six cycles). A theta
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

For each resource block the builder starts from ``B = I / d`` with
``d = cfg_regularization`` and applies one Sherman-Morrison step per residual
``e' = e / 2``:

``B <- B - (B e')(B e')**H / (1 + e'**H B e')``,

so that after three steps ``B`` is the inverse of
``R = d I + (1/4) sum of e e**H``. The builder program keeps ``B`` at
``2**29`` per unit squared (24 bits, enough for ``d`` of 64 and more; smaller
values saturate in the 16-bit output anyway). Each element ``u[i]`` of
``B e'`` is kept at ``2**(19 - s[i])`` with an exponent ``s[i]`` of its own,
the smallest from 0 to 6 at which both parts fit 24 bits. Elements of
``B e'`` below 16 have ``s = 0``. With 16-bit residual parts ``|B e'|`` stays
below ``2**9.5`` at ``d`` of 64, so 6 is enough. ``v`` is no larger than
``u``, and ``T`` no larger than ``B`` as long as ``alpha`` is accurate, so on
independent residuals no 24-bit store of the program saturates at ``d`` of 64
and more (aligned residuals, under Accuracy, are the exception).

.. list-table::
   :header-rows: 1

   * - step
     - operation
     - scale and store
   * - start
     - reciprocal of ``d``, ``B0 = m`` with ``k = 42 - z``
     - ``2**29``
   * - 1
     - ``u = B e`` (residual parts as they arrive)
     - ``2**(19 - s)``, ``k = 11 + s``
   * - 2
     - ``alpha = 1 + re(u . conj(e 2**s))`` in the accumulator, reciprocal
     - ``2**20``
   * - 3
     - ``v = u m`` with ``k = 16``, a block-floating copy of ``u / alpha``
     - ``2**(54 - z - s)``
   * - 4
     - ``T = v conj(u)`` with ``k = 44 - z - s[i] - s[j]``, then ``B = B - T``
     - ``2**29``
   * - output
     - the last step's ``B - T`` with ``k = 8``, 16 bits, rounded
     - ``2**21``

Diagonal elements are stored real. The block's inverse is sent once the
previous slot's ``sts_slot_done`` allows it. The block number on ``cov_rb``
counts from 0 to 216 and wraps.

Datapath
~~~~~~~~

The builder holds one block's state: ``B`` (four real diagonal and six
complex upper elements), ``u`` with a 3-bit exponent per element, ``v``,
``B0``, and the mantissa ``m`` and leading-zero count ``z`` of the last
reciprocal, with 24-bit parts. Each register of ``B``, ``u`` and ``v`` is
written through its own clock gate. The program's operations are issued as
slots, one complex product a cycle, in a fixed order for each step:

.. list-table::
   :header-rows: 1

   * - slots
     - operation
     - product form
   * - 0 to 15, ``4i + j``
     - ``u[i]``: sum over ``j`` of ``B[i][j] e[j]``, stored after ``j = 3``
       (for a block's first residual ``B0 e[i]``, in slots 0, 5, 10 and 15
       only)
     - ``a b``, or ``conj(a) b`` below the diagonal
   * - 16 to 19
     - ``alpha``: ``2**20`` plus ``re(u[j] conj(e[j] 2**s[j]))``, then the
       reciprocal
     - dot
   * - 20 to 23
     - ``v[i] = u[i] m``
     - ``a b``
   * - 24 to 33
     - ``T`` of the ten elements in row order, then ``B - T``
     - ``a conj(b)``, dot on the diagonal
   * - 34, 35
     - at a block's start, reciprocal of ``d`` and ``B0``
     - dot

A complex product is formed from three real products, ``P1 = re a re b`` and
``P2 = im a im b`` on the engine's two 24 x 24-bit multipliers and
``P3 = (re a +- im a)(re b + im b)`` on the builder's own 25 x 25-bit
multiplier:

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
   * - dot
     - (unused)
     - ``P1 + P2``
     - 0

The sums are exact integers, so the result equals the model's sum of four
products. The three products stay in carry-save form, modulo ``2**50``, until
one carry-propagate adder per part adds them to the accumulator, and every
value that the program forms fits in 50 bits (``T`` at most ``2**47``,
``alpha`` at most ``2**45`` at ``d`` of 64 and more, and the rounding
constant below at most ``2**43``), so the modular sum is exact.
A slot passes these stages:

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - scoreboard check, operand reads, sums for ``P3``, the residual of a
       dot product of ``alpha`` shifted left by ``s[j]`` after its sum
   * - 1
     - ``P1`` and ``P2`` in the engine's stage 1, ``P3`` here, each reduced to
       a sum and a carry word; the exponents ``s[i] + s[j]`` of a ``T`` taken
       off its shift
   * - 2
     - combination by form into a sum and a carry word per part, with the
       group's starting value (``2**(k-1)`` for a stored group, ``2**20`` for
       ``alpha``)
   * - 3
     - accumulation, into the accumulator and into a copy of it that is the
       next slot's base, cleared at a group's end
   * - 4
     - store shift, saturation to 24 bits, write of ``v`` or ``B0``, choice
       of the exponent and write of ``u``, or the normalization of a
       reciprocal request; read of the old entry of ``B`` for a ``T``
   * - 5
     - ``B - T`` saturated to 24 bits, or in the block's last step rounded by
       ``2**8`` and saturated to 16 bits into the covariance staging

The store is ``sat(round(acc / 2**k))`` as in the engine, with ``k`` from -13
to 44 (``42 - z`` for ``B0`` and ``44 - z - s[i] - s[j]`` for ``T``). The
store of ``u[i]`` adds only the rounding constant of ``k = 11``, so the
further ``s[i]`` bits are truncated. The rounding constant enters with the
group's first product, so the shift gives
``floor(x/2**k)+x[k-1]`` without an increment, and saturating that sum gives
the same value as saturating before the increment. In the same way the old
entry of a final correction is read with the output's rounding constant 128
already added. A scoreboard holds a slot while a register that it reads is
still being written, so a dependent slot issues five cycles after its producer
(six after a ``T``) and ``v`` nine cycles after the last dot product, since
the slot that uses a reciprocal takes the result in the cycle in which it
arrives. The old entry of ``B`` is read a stage before its correction. The
next write of that entry comes from the next step's correction, after the next
step's first slots have read the entry, so the read never meets a write of its
own entry, which an assertion checks. The builder issues only in the cycles in
which the engine's multipliers are free. Every register receives the same
operations in the same order as in the model's program, so the builder gives
the model's values.

The residual is released to the input buffer as the step's last dot product
issues, so the next residual is held before the step's corrections end. The
next step's first slots wait only for the row of ``B`` that they read. The
three steps of a block take about 32, 44 and 44 cycles.
``B0`` depends only on ``cfg_regularization``, so it is formed again (slots 34
and 35) only when that value differs from the one it was formed from, which
gives the model's ``B0`` of every block.

The covariance staging is taken by a block's first final correction and freed
when the block is sent. While the previous slot's ``sts_slot_done`` is
awaited, the builder goes on with the next block up to that block's final
corrections and then holds its residual register full.

With the slot order above the builder takes about 120 cycles a block (Cycle
counts, Builder throughput).

Accuracy
~~~~~~~~

The error of each output part is taken against a floating-point inverse of
the same ``R`` scaled by ``2**21``, in LSB of the output. On independent
residuals (complex Gaussian vectors whose amplitude is drawn log-uniformly
over the range given, each part saturated to 16 bits in the residual word)
the model gives:

.. list-table::
   :header-rows: 1

   * - residual amplitude, sample units
     - ``d``
     - blocks
     - 99% of blocks within, LSB
     - 99.9% within, LSB
     - worst, LSB
   * - ``2**4`` to ``2**10``
     - 128
     - 20,000
     - 1.08
     - 2.29
     - 6.57
   * - ``2**4`` to ``2**10``
     - 64
     - 20,000
     - 2.09
     - 4.51
     - 33.9
   * - ``2**4`` to ``2**15.5``
     - 128
     - 20,000
     - 1.42
     - 3.39
     - 50.6
   * - ``2**4`` to ``2**15.5``
     - 64
     - 20,000
     - 2.61
     - 7.55
     - 31.2
   * - ``2**12`` to ``2**15.5``
     - 128
     - 20,000
     - 1.81
     - 4.93
     - 29.6
   * - ``2**12`` to ``2**15.5``
     - 64
     - 20,000
     - 3.52
     - 11.4
     - 55.1

The few large errors are in blocks with strong residuals that are partly
aligned, a milder form of the case below. Of the twelve worst blocks of
``2**4`` to ``2**15.5`` at ``d`` of 128, seven have two residuals with a
correlation coefficient of 0.83 to 0.99, where the median over all blocks is
0.64.

Where the residuals of a block share one direction (an interferer, the case
that IRC is for), the correction's denominator ``alpha = 1 + e'**H B e'``
carries an error of about ``|e'|**2`` times the LSB of ``B``. Once ``B`` has
lost the interferer's direction, that error is not small against ``alpha``,
and the 16-bit mantissa of ``1 / alpha`` adds to it. On 200 blocks of one interferer direction with a random phase per residual
and independent residuals of ``2**2`` to ``2**7`` added, the worst error is
224 LSB at ``d`` of 64 and 34 LSB at 128 for an interferer of ``2**8`` to
``2**9``, and 38,100 and 32,500 LSB for an interferer of ``2**8`` to
``2**16``. In that case ``T`` can also exceed 24 bits. The builder states no
bound for aligned residuals.

The self-test (``python3 model/tracker.py --selftest``) builds 300 blocks of
independent residuals of ``2**4`` to ``2**10`` at ``d`` of 128 and holds
them to 2 LSB, and 150 blocks of ``2**4`` to ``2**15.5`` at each of ``d``
64 and 128 and holds them to 8 LSB. Its blocks give 1.75, 3.48 and 1.48 LSB.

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
the builder waits, it keeps its holding register full and the residual at the
head of the input buffer stops the intake, so no credit returns. Coefficient
sets of the current slot keep going out. The solver of the next slot starts
only after the current slot's last set has been queued, so each slot's
Doppler parameters are kept until its sets are done.

Cycle counts
------------

Measured by ``tb/unit/eq_tracker/run.sh`` (``FIGURE`` lines, the same in every
slot of the base run without gaps, and within three cycles in the other runs
but for the frozen slot, whose sets are queued up to 12 cycles sooner and
whose last covariance inverse comes 40 cycles sooner).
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
     - 122
   * - slot's last estimate word at the pin to set 0 queued
     - 409
     - 871
     - 861
     - 477
   * - slot's last estimate word at the pin to set 1 queued
     - 441
     - 980
     - 970
     - 534
   * - last residual out of the input buffer to the last covariance inverse
     - 98
     - 267
     - 259
     - 113
   * - slot's last pilot word at the pin to ``bc_valid`` of symbol 0
     - 413
     - 1,014
     - 1,012
     - 610
   * - slot's last estimate word at the pin to ``bc_valid`` of symbol 0
     - 470
     - 1,113
     - 1,111
     - 653

The top-level testbench (``+test=workload``, pilots offered whenever the
intake has a credit, no gaps) gives the intake time of each DMRS symbol and
the slot time. The slot time from the first offer of the slot's last pilot
word adds to the bench's slot time the cycles that this word waited, the
intake time of the slot less the 2,603 cycles of a slot offered at full rate.
The full-slot run (``scripts/run_slot.sh``, ``+test=slot``) gives the same
211,070 and 211,069 cycles now for its two slots (211,710 before the
builder's own datapath).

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
     - 25,862
   * - DMRS index 2, cycles per resource block
     - 299.2
     - 299.2
     - 119.2
   * - slot time from the last pilot word taken
     - 211,711
     - 211,710
     - 211,070
   * - slot time from the first offer of the last pilot word
     - 276,626
     - 275,324
     - 235,631
   * - ``first_result_cycles``, from the last pilot word taken
     - 1,569
     - 1,568
     - 930

On the shared engine the builder set the pace of DMRS index 2 and of the
slot's end. It needed about 100 cycles per residual, so the 8-word input
buffer filled, and the 651 residuals of a slot took about 65,000 cycles to
enter. With pilots offered at full rate the slot ended 275,324 cycles after
the first offer of its last word, over the 245,760 of the slot. The slot time
from the last word taken left 34,050 cycles, so DMRS index 2 had to be taken
within about 35,350 cycles, at most 162 cycles a block.

With the builder's own datapath DMRS index 2 is taken in 25,862 cycles (119.2
a block), and the slot ends 235,633 cycles after the first offer of its last
word, 10,127 cycles inside the slot. The input buffer no longer stays full,
so a residual waits at most for the step before it.

Builder throughput
~~~~~~~~~~~~~~~~~~

The builder program runs 132 instructions (and a jump) and 264 real products
of up to 24 x 24 bits per block. On the shared engine, which issues one
instruction every two cycles, it cannot go below 257 cycles a block. An issue
model of the program on an engine of its own with four multipliers, one
instruction a cycle, eight cycles to a dependent instruction and nineteen to
a reciprocal's user gave 256 cycles with one block in flight and 157 with
two, so an engine with four multipliers and two register banks was
estimated at about 16,000 cells more than the shared engine, beyond the
ceiling of 84,000.

The datapath described under Covariance builder reaches 120 cycles a block
with one block in flight and one complex product a cycle. Four choices make
it fit:

- The program is hardwired as a fixed slot order, so there is no instruction
  ROM, decoder or general register file. The subtraction ``B - T`` and the
  output rounding are a stage behind each correction, and the ``2**20`` that
  starts ``alpha`` is an accumulator preset, so a block's second or third
  step takes 34 slots in place of 45 instructions of two issue cycles each.
  A dependent slot issues five cycles after its producer and ``v`` nine
  cycles after the last dot product, so such a step takes 34 slots and
  about 10 cycles of waiting. Its 44 cycles are within the 54 that a
  residual may take at 162 cycles a block, so one block in flight is
  enough.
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
- B0 is formed again only when ``cfg_regularization`` has changed, which
  takes the reciprocal of ``d`` out of the block's chain.

A narrower multiplier was also weighed. The products of the residual and of
the mantissa need only 16-bit operands, but ``T = v conj(u)`` needs both
operands at 24 bits, since the model keeps ``v`` and ``u`` at 24 bits. Splitting
``u`` into two 16-bit halves would make the multipliers 24 x 17 bits and save
about 2,800 cells, but every ``T`` would take two slots, and a step 44 slots
(about 165 cycles a block), so the operands stay at 24 bits.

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
   * - partition
     - 73,865
     - 82,060
     - 88,656
   * - Doppler correlator
     - 24,223
     - 31,816
     - 31,503
   * - engine
     - 27,033
     - 27,638
     - 21,632
   * - covariance builder
     -
     -
     - 16,273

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

The same static timing check (below) of the partition with the builder's own
datapath gives +111.9 ps in the builder, from the engine's product registers
through the combination of the three products into the accumulator, and
+148.7 ps in the engine. The worst path of the partition is the
correlator's, at -17.3 ps from the registered beat operands through the
products into stage 3, with unchanged RTL (+27.6 ps in the mapping of the
full-rate correlator's run), so the spread of the mapping alone moves that
path by some 45 ps. These are estimates without wires or a clock tree.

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
     - 217 covariance words match, worst error 2.92 LSB
   * - strong64, 20% gaps
     - 1 slot, regularization 64, residuals of ``2**10.5`` to ``2**15.5``
     - 217 covariance words match, worst error 3.70 LSB
   * - strong128, no gaps
     - 1 slot, regularization 128, residuals of ``2**10.5`` to ``2**15.5``
     - 217 covariance words match, worst error 2.69 LSB

The ``FIGURE`` lines of the cycle counts above come from the same runs, two of
them from the partition's internal set and residual strobes. With the
builder's own datapath all four runs match, and the tracker's and the top
level's sign-off bench items (``signoff run ... --only bench``, 9 and 13
items) and the full-slot run pass. The runs were seen to fail with the
builder's output rounding constant changed from 128 to 127 (block 6 of the
first slot differs in one element by one LSB).

The worst errors are taken against a floating-point inverse (Covariance
builder, Accuracy). The bench holds each covariance word to 1.75 LSB, which
base (4.59 LSB in its first slot), freeze (3.60 LSB in its second slot, at
regularization 64), clipped64, strong64 and strong128 exceed in 1 to 14
blocks of a slot, within the error distribution of that table. The runs were
seen to fail with the store of ``u`` at ``s = 5`` taken one bit low in the
RTL (block 2 of strong64 differs from the model).

Not covered by this testbench: a reset in the middle of a slot, configuration
changes while a unit is busy, residuals that share one direction, and a layer with ``re rho4`` at or below 0
(candidate 63 without a search), which none of the stimuli is known to reach.
The builder and the solver share the engine's multipliers and the reciprocal
only around the end of each slot, when the solver starts while the builder
finishes its last blocks. Timing is covered only by the rough runs of the
previous section. The partition is tested where it stands by the top-level
testbench.
