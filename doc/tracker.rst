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
     - builder program, special operands, residual holding register
   * - engine
     - ``eq_trk_engine``
     - one complex multiply-accumulate pipeline with a scoreboard, running
       the solver program as thread 0 and the builder program as thread 1
   * - reciprocal
     - ``eq_trk_recip_share``
     - one ``eq_reciprocal``, shared by the two threads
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

The partition has 80 clock gates (``eq_clock_gate``), one on each entry of the
engine's register file and one on each entry of the input buffer, in place of
a write enable on every flop. Each gate is opened by its entry's write, by the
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
first DMRS symbol after reset enters its beats. Blocks up to that one only
write references. For every later estimate word with mantissas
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
after the block sums are the products, square sums and quantization of the
layer's new reference, the sum over the antennas with the alignment by
``E[l]`` and the write of the new reference after the second beat,
correlation accumulation, the scaled block powers with their sum, and power
accumulation. Each accumulator is read one cycle before its update, which is
safe because the same layer's beats of two blocks are at least three cycles
apart. After the last block of DMRS index 2 has left the last stage the
correlator signals the solver. The first word of the next slot waits at the
input until the pipeline is empty and the solver has loaded the accumulators
(event ``RELEASE``), which is its first step, and it clears the accumulators
as it enters stage 1.

Sequencers
----------

The solver and the builder each run a fixed program on one shared
``eq_trk_engine``, as its threads 0 and 1. The program is the arithmetic:
``model/tracker.py`` builds both programs (``build_solver``,
``build_builder``), executes each in order, and writes them into the ROM
modules. Each thread has its own program counter, instruction register,
symbol count, accumulator, shift registers and wait conditions. The threads
share the register file, the multipliers and the store path, and neither can
see the other's registers, so the interleaving changes no value.

Datapath
~~~~~~~~

The register file holds complex values with 24-bit two's complement parts. It
has 72 entries, one read port and one write port, and each entry is written
through its own clock gate. The solver has 48 registers
in two banks of 24, one per layer (layer ``l`` at ``24 l + n``), and the
builder 24. In the engine, entries 0 to 47 are the solver's registers and 48
to 71 the builder's. Operands 64 to 95 are special values of each unit
(constants, configuration, residual, rotation table), and operands 96 and up
(solver only) address ``r(|t - s_k|)`` of a layer for the current symbol
``t`` and flip the sign of the imaginary part of the operand for a negative
lag. Each thread has an accumulator with two 56-bit parts.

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
     - ``1 + noise`` (layer 0 bank only)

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
     - choice of the thread, scoreboard check, read of operand ``a``
   * - 0
     - read of operand ``b`` through the same port, choice of the four real
       multiplications by shape (the add shape multiplies by one)
   * - 1
     - two 24 x 24 products of the half, each reduced to a sum and a carry
       word
   * - 2
     - signed sum of the two products, or a correlator accumulator for a load
   * - 3
     - accumulate into the half's part of the thread's accumulator
   * - 4
     - store shift, rounding bit, saturation test, reciprocal normalization
       (real half)
   * - 5
     - round and saturate; the real half is held, the imaginary half writes
       both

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

The issue slot alternates between the threads whenever both have an
instruction that is not waiting on a wait condition. The choice is registered
one cycle ahead, so a thread held by its scoreboard loses its slot and the
other thread gets the next one. A dependent instruction can issue eight
cycles after its producer, and a reciprocal result about eleven cycles after
its request. A scoreboard holds an instruction while one of its registers, its
shift register or its theta index is still being written, so the schedule in
the program affects only speed. The engine therefore gives the same values as
the in-order execution of each program in the model. Events leave the engine
one cycle after their control instruction. A lag operand waits
while any entry of its layer's ``r`` table is pending, and the lag addresses
come from a table that is registered from the solver's symbol count, so the
solver's issue stops for one cycle after an instruction that changes the
count. Issue also waits for the wait condition of a control instruction, and
a drain waits only for the thread's own instructions. At most three
reciprocals of the solver and one of the builder are in flight, which fills
the four-entry result queue at most.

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
6. ``q = 1 + cfg_wiener_noise / 2**14``. With ``b = r(5)``, ``c = r(9)``,
   ``e = r(4)`` (the entries above the diagonal of ``Rpp[i][k] = r(s_k - s_i)``
   for ``s = (2, 7, 11)``), the adjugate is

   ``A00 = q**2 - |e|**2``, ``A11 = q**2 - |c|**2``, ``A22 = q**2 - |b|**2``,
   ``A01 = c conj(e) - b q``, ``A02 = b e - c q``, ``A12 = conj(b) c - q e``

   and ``det = q A00 + re(b conj(A01)) + re(c conj(A02))`` stays in the
   accumulator (Q6.40) for its reciprocal.
7. For each symbol ``t`` from 0 to 13 and each layer and tap ``k``, the
   accumulator sums ``A[k][j] r(t - s_j)`` (conjugates below the diagonal and
   for negative lags), a variable store with ``k = 35 - z`` keeps 24 bits, and
   the product with the determinant's mantissa, stored with ``k = 22`` and
   saturated to 16 bits, is the Q2.14 coefficient ``c[l][k]``. The six
   coefficients go to the set queue (event ``SET``) once there is room.

The self-test (``python3 model/tracker.py --selftest``) compares the
coefficients with a floating-point solve of the same theta and beta and
``cfg_wiener_noise`` = 164: -78.0, -75.9 and -56.8 dB at theta 0.30, 0.12 and
0.02. It also checks the estimate on a synthetic two-path channel: theta 0.30,
0.12 and 0.02 were estimated as 0.2996, 0.1210 and 0.0115, and beta 0.4 and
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
values saturate in the 16-bit output anyway).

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
     - ``2**19``, ``k = 11``
   * - 2
     - ``alpha = 1 + re(u . conj(e))`` in the accumulator, reciprocal
     - ``2**20``
   * - 3
     - ``v = u m`` with ``k = 16``, a block-floating copy of ``u / alpha``
     - ``2**(54 - z)``
   * - 4
     - ``T = v conj(u)`` with ``k = 44 - z``, then ``B = B - T``
     - ``2**29``
   * - output
     - the last step's ``B - T`` with ``k = 8``, 16 bits, rounded
     - ``2**21``

Each element's ``T`` goes to one of four registers in turn and is used four
instructions after it is formed, which is the engine's dependency distance.
Diagonal elements are stored real. The block's inverse is sent once the
previous slot's ``sts_slot_done`` allows it (event ``COV``). The block number
on ``cov_rb`` counts from 0 to 216 and wraps.

The self-test builds 300 blocks with residual parts drawn log-uniformly from
``2**4`` to ``2**10`` sample units and compares each element with a
floating-point inverse scaled by ``2**21``. The worst error is 1.75 LSB.

On the shared engine the builder takes about 299 cycles a block, which sets
the pace of DMRS index 2. What a faster builder needs is in Cycle counts,
Builder throughput.

Configuration sampling
----------------------

.. list-table::
   :header-rows: 1

   * - register
     - sampled
   * - ``cfg_regularization``
     - by the builder as a block's first residual is processed
   * - ``cfg_wiener_noise``
     - by the solver while it builds the adjugate of a slot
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
but for the frozen slot, whose sets are queued up to 12 cycles sooner).
The first column is the RTL with two engines, four multipliers each and a
correlator that took each word whole, the second the shared engine with the
correlator taking one word every two cycles, and the third the RTL described
here, on the same bench and stimulus.

.. list-table::
   :header-rows: 1

   * - figure
     - two engines
     - two-beat correlator
     - now
   * - builder, between covariance outputs of a slot
     - 186
     - 305
     - 305
   * - slot's last estimate word at the pin to set 0 queued
     - 409
     - 871
     - 861
   * - slot's last estimate word at the pin to set 1 queued
     - 441
     - 980
     - 970
   * - last residual out of the input buffer to the last covariance inverse
     - 98
     - 267
     - 259
   * - slot's last pilot word at the pin to ``bc_valid`` of symbol 0
     - 413
     - 1,014
     - 1,012
   * - slot's last estimate word at the pin to ``bc_valid`` of symbol 0
     - 470
     - 1,113
     - 1,111

The top-level testbench (``+test=workload``, pilots offered whenever the
intake has a credit, no gaps) gives the intake time of each DMRS symbol and
the slot time. The slot time from the first offer of the slot's last pilot
word adds to the bench's slot time the cycles that this word waited, the
intake time of the slot less the 2,603 cycles of a slot offered at full rate.
The full-slot run (``scripts/run_slot.sh``, ``+test=slot``) gives the same
211,710 cycles now for both of its slots.

.. list-table::
   :header-rows: 1

   * - figure (workload run)
     - two-beat correlator
     - now
   * - DMRS index 0 taken in, cycles
     - 1,280
     - 650
   * - DMRS index 1 taken in, cycles
     - 1,300
     - 650
   * - DMRS index 2 taken in, cycles
     - 64,934
     - 64,915
   * - DMRS index 2, cycles per resource block
     - 299.2
     - 299.2
   * - slot time from the last pilot word taken
     - 211,711
     - 211,710
   * - slot time from the first offer of the last pilot word
     - 276,626
     - 275,324
   * - ``first_result_cycles``, from the last pilot word taken
     - 1,569
     - 1,568

The builder sets the pace of DMRS index 2 and of the slot's end. It needs
about 100 cycles per residual, so the 8-word input buffer fills, and the 651
residuals of a slot take about 65,000 cycles to enter. The slot's last
estimate words wait behind the residuals of the block before them, and the
solver then shares the engine with the builder's last blocks. Each
instruction takes two issue cycles, a dependent instruction waits eight
cycles, and the builder's steps are serial through the reciprocal.

With pilots offered at full rate the slot ends 275,324 cycles after the first
offer of its last word, over the 245,760 of the slot. The slot time from the
last word taken leaves 34,050 cycles, so DMRS index 2 must be taken within
about 35,350 cycles, at most 162 cycles a block. The builder does not meet
this yet.

Builder throughput
~~~~~~~~~~~~~~~~~~

The builder program runs 132 instructions (and a jump) and 264 real
products of up to 24 x 24 bits per block, so 162 cycles a block need 1.63 products a cycle on
average. The shared engine forms two products a cycle but issues one
instruction every two cycles, which bounds the builder at 257 cycles a block
(125 arithmetic instructions and 7 control instructions) whatever the
schedule. An issue model of the builder program (in-order issue
per block, the engine's latencies of eight cycles to a dependent instruction
and about nineteen to a reciprocal's user) gives these estimates:

.. list-table::
   :header-rows: 1

   * - engine for the builder
     - one block in flight
     - two blocks in flight
   * - shared engine as now (two cycles an instruction)
     - 328 (measured 299)
     - 271
   * - two multipliers, one cycle for an instruction of two products or an addition
     - 286
     - 197
   * - four multipliers, one instruction a cycle
     - 256
     - 157
   * - four multipliers, one a cycle, latencies 6 and 16
     - 215
     - 151

Only a datapath that forms a full complex product every cycle and keeps two
blocks in flight comes under 162. With one block in flight the chain of
each Sherman-Morrison step (``u``, ``alpha``, its reciprocal, ``v``, ``T`` and
the update of ``B``, which the next step's ``u`` reads) is longer than the 54
cycles a residual may take. The design for the builder is therefore an
engine of its own that issues one instruction a cycle with four multipliers,
two read ports and two register banks of 24 entries, one per block in
flight, and that shares the reciprocal with the solver. Its size is
estimated at about 20,000 cells (four 24 x 24-bit products with their final
adders at about 3,260 cells each in a quick mapping, the two banks, their
read ports and the store path), less about 4,000 cells that the shared engine
loses with the builder's bank and thread. With the full-rate correlator at
82,060 cells that is about 98,000, over the ceiling of 84,000, so the builder
is not rebuilt in this revision.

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
   * - partition
     - 73,865
     - 82,060
   * - Doppler correlator
     - 24,223
     - 31,816
   * - engine
     - 27,033
     - 27,638

The full-rate correlator costs 7,593 cells, most of them in its sixteen
17 x 7-bit products, which replace sixteen 8 x 7-bit ones. Forming each
complex product from three real products would save about 215 cells each in
a quick mapping, about 1,700 in all, at the cost of an adder in front of the
products, and was not taken. The engine's RTL is unchanged, and its 605 more cells
show the spread of the mapping.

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

The ``FIGURE`` lines of the cycle counts above come from the same runs, two of
them from the partition's internal set and residual strobes. With the full-rate
correlator all four runs match, and the tracker's and the top level's
sign-off bench items (``signoff run ... --only bench``, 9 and 13 items) and
the full-slot run pass.

Not covered by this testbench: a reset in the middle of a slot, configuration
changes while a unit is busy, ``cfg_wiener_noise`` other than 164, residuals
above ``2**10`` sample units, and a layer with ``re rho4`` at or below 0
(candidate 63 without a search), which none of the stimuli is known to reach.
The two threads meet in the engine only around the end of each slot, when the
solver starts while the builder finishes its last blocks. Timing is covered only by the rough
runs of the previous section. The partition is
tested where it stands by the top-level testbench.
