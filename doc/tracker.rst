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
     - sequencer running the solver program, theta search, set staging
   * - covariance builder
     - ``eq_trk_builder``
     - sequencer running the builder program, residual holding register
   * - shared reciprocal
     - ``eq_trk_recip_share``
     - one ``eq_reciprocal`` for both sequencers
   * - slot sequencer
     - ``eq_trk_sequencer``
     - set queue, coefficient credits, slot and covariance ordering
   * - sequencer core
     - ``eq_trk_engine``
     - complex multiply-accumulate pipeline with a scoreboard
   * - generated tables
     - ``eq_trk_solver_program``, ``eq_trk_builder_program``,
       ``eq_trk_rotation_rom``, ``eq_trk_theta_table``
     - written by ``python3 model/tracker.py --write-rtl``

``rst_n`` is registered at the pin and once more for fan-out, so the partition
is ready two cycles after ``rst_n`` rises, within the four allowed. Every input
is captured in a register next to its pin and every output leaves from one.
All outputs are low during reset. ``scan_out`` is tied low, since the chains
are stitched after placement. The partition has no clock gate.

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

The reference is read once, on the block's first estimate word, and held in a
register. All three words are correlated against the held reference, and the
new reference is written once, four cycles after the third word entered. Reads
and writes always address different blocks, so a block never reads a reference
that its own words have rewritten. When the write of one block meets the read
of the next block's first word in the same cycle, the read waits one cycle.
Gaps in ``pil_valid`` change no result.

Correlations
~~~~~~~~~~~~

A global reference-valid flag, cleared by reset, is set once block 216 of the
first DMRS symbol after reset has written its reference. Words ahead of that
point only write references. For every later estimate word with mantissas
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

The correlator pipeline has six stages: state read, products and square sums,
alignment and quantization of the new reference, reference write and
correlation accumulation, the scaled block powers, and power accumulation.
After the last estimate word of DMRS index 2 has left the sixth stage the
correlator signals the solver. The first word of the next slot waits at the
input until the pipeline is empty and the solver has loaded the accumulators (event ``RELEASE``), which
is its first step.

Sequencers
----------

The solver and the builder each run a fixed program on an ``eq_trk_engine``.
The program is the arithmetic: ``model/tracker.py`` builds both programs
(``build_solver``, ``build_builder``), executes them in order, and writes them
into the ROM modules.

Datapath
~~~~~~~~

The register file holds complex values with 24-bit two's complement parts
(64 entries in the solver, 32 in the builder). Operands 64 to 95 are special
values of each unit (constants, configuration, residual, rotation table), and
operands 96 and up address ``r(|t - s_k|)`` of a layer for the current symbol
``t`` and flip the sign of the imaginary part of the operand for a negative
lag. The accumulator has two 56-bit parts.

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

.. list-table::
   :header-rows: 1

   * - stage
     - work
   * - issue
     - scoreboard check, register file read, choice of the four real
       multiplications by shape (the add shape multiplies by one)
   * - 1
     - four 24 x 24 products, each reduced to a sum and a carry word
   * - 2
     - signed sum of two products per part, or a correlator accumulator for a
       load
   * - 3
     - accumulate
   * - 4
     - store shift, rounding bit, saturation test, reciprocal normalization
   * - 5
     - round, saturate, write

Each product is formed from the 25 rows of the modified Baugh-Wooley form
(constant ``2**24 - 2**47``) by a carry-save tree, modulo ``2**50``. A negated
product adds the inverted sum and carry words and 2. The store shifts
``acc * 2**24`` right by ``24 + k`` and keeps the last bit shifted out, because
``floor((x + 2**(k-1)) / 2**k) = floor(x / 2**k) + x[k-1]``, so the rounding
add is a 24-bit increment after the saturation test.

A dependent instruction can issue six cycles after its producer, and a
reciprocal result about eleven cycles after its request. A scoreboard
holds an instruction while one of its registers, its shift register or its
theta index is still being written, so the schedule in the program affects
only speed. The sequencers therefore give the same values as the in-order
execution of the model. A lag operand waits while any entry of its layer's
``r`` table is pending, and the lag addresses come from a table that is
registered from the symbol count, so issue stops for one cycle after an
instruction that changes the count. Issue also waits for the wait condition
of a control instruction. At most three reciprocals of the solver are in
flight, and the builder has one at a time.

The reciprocal is shared. A solver request is always taken at once, and a
builder request waits for a cycle without a solver request. Results return
in request order and are written when they arrive.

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
boundaries fall strictly (the model asserts it), so the solver compares ``q``
with all 63 in one cycle and takes the position of the first boundary at or
below ``q`` in the next. A layer with ``re rho4`` at or below 0 takes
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

Diagonal elements are stored real. The block's inverse is sent once the
previous slot's ``sts_slot_done`` allows it (event ``COV``). The block number
on ``cov_rb`` counts from 0 to 216 and wraps.

The self-test builds 300 blocks with residual parts drawn log-uniformly from
``2**4`` to ``2**10`` sample units and compares each element with a
floating-point inverse scaled by ``2**21``. The worst error is 1.75 LSB.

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
slot of the base run without gaps, and within two cycles in the other runs).
The earlier column is the previous RTL run on the same bench and stimulus.

.. list-table::
   :header-rows: 1

   * - figure
     - earlier
     - now
   * - builder, between covariance outputs of a slot
     - 178
     - 186
   * - slot's last estimate word at the pin to set 0 queued
     - 387
     - 409
   * - slot's last estimate word at the pin to set 1 queued
     - 418
     - 441
   * - last residual out of the input buffer to the last covariance inverse
     - 95
     - 98
   * - slot's last pilot word at the pin to ``bc_valid`` of symbol 0
     - 396
     - 413
   * - slot's last estimate word at the pin to ``bc_valid`` of symbol 0
     - 451
     - 470

The builder sets the pace of DMRS index 2 and of the slot's end. It needs
about 60 cycles per residual, so the 8-word input buffer fills, and the last
pilot word is taken in while about two blocks of residuals are still queued.
The slot's last estimate words wait behind the residuals of the block before
them, so the solver starts only about 200 cycles after they arrive. Set 1 is
queued 28 cycles before the last covariance inverse leaves, and the first set
then waits for that inverse. Both sequencers issue one complex
multiply-accumulate per cycle and wait on six-cycle dependencies, and the
builder's steps are serial through its reciprocal.

The first set therefore comes 413 cycles after the last pilot word, against
an aim of 120. The pipelining for the clock (one more stage in the engine,
two in the correlator, a bubble after each change of the symbol count) added
17 cycles to the 396 of the earlier design and 8 cycles to each block.
Reaching the aim needs the builder to keep up with about one residual every
15 cycles at the slot's end, or the first set to be released before the
last inverses are sent, which changes the rule of the Interface chapter.

Synthesis and timing
--------------------

The earlier flat synthesis stopped in ABC after 28 minutes. Its generic
netlist held 131,613 cells, with the engines' 24 x 12 partial products, an
81-bit variable shift and saturation and a 56-bit priority chain for the
leading zeros in every engine, a 63-input popcount after the theta compare,
and a constant multiply by 683 on the path from the input buffer to the
Doppler state address. The RTL now has the engine pipeline above, a byte-wise
leading-zero count, a first-zero search in place of the popcount, the
division done at the buffer's write side, and a six-stage correlator. The
hierarchy is kept, as in the flow's own synthesis, so that ABC maps one module
at a time.

The runs below used Yosys with ``read_slang --keep-hierarchy``,
``synth -noabc``, the ASAP7 LVT SS libraries and ABC with the flow's speed or
area script and a 1017 ps target. Timing was then taken with OpenROAD on an
empty 30% floorplan after global placement and ``repair_design``, with
``set_wire_rc`` on M3, 30 ps setup uncertainty and a 5% late derate, 650 ps
port budgets and no resizing or timing repair. These are rough figures for
the RTL structure, not sign-off results.

.. list-table::
   :header-rows: 1

   * - run
     - run time
     - cells
     - worst setup slack
   * - flow synthesis (speed script, all threshold voltages), intermediate RTL
     - 11 min
     - 160,673
     - not timed
   * - quick synthesis, speed script, final RTL
     - 8.7 min
     - 147,982 (18,700 um2)
     - -140 ps (TNS -4.4 ns)
   * - quick synthesis, area script, intermediate RTL
     - 3.1 min
     - 158,597
     - not placed

Worst paths per unit after placement:

.. list-table::
   :header-rows: 1

   * - unit
     - slack, ps
     - path
   * - correlator
     - -140
     - held reference to the stage 2 product sums (29 cells)
   * - solver engine
     - -38
     - stage 2 signs to the stage 3 product (23 cells)
   * - shared reciprocal (``eq_reciprocal``)
     - -14
     - stage 2 to the stage 3 partial products
   * - builder engine
     - 4
     -
   * - slot sequencer
     - 9
     -
   * - input buffer
     - 222
     -

The correlator needs one more stage between the products and their sums, and
the solver engine's product sum needs sizing or a split of its carry-propagate
add. Neither was done, and no run with resizing, clock tree or routing was
made.

The cell count is far above the plan's 23,000 and above the locked limit of
69,000. Each engine's register file (64 or 32 entries of 48 bits, two read
ports and two write ports in flops) and its four 24 x 24 multipliers take
most of it (solver engine about 48,000 cells, of which about 20,000 are the
read multiplexers and write enables), and the correlator's 32 products and
32 squares a word take about 39,000. Reaching the limit needs a change of
architecture, not of coding. Candidates are one engine shared by the solver
and the builder, a complex multiply over two cycles on two multipliers, a
32-entry solver register file that takes the layers in turn, and correlator
products over two cycles. Each of them lengthens the latency above.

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
because the kit's model ORs each write into the old word.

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
them from the partition's internal set and residual strobes.

Not covered by this testbench: a reset in the middle of a slot, configuration
changes while a unit is busy, ``cfg_wiener_noise`` other than 164, and
residuals above ``2**10`` sample units. Timing is covered only by the rough
runs of the previous section. The partition is
tested where it stands by the top-level testbench.
