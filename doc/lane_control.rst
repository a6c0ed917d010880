Lane control
============

The lane partition ``eq_lane`` wraps the lane datapath (``eq_lane_datapath``)
in the stores, buffers and sequencing that feed it. Pilot words are written to
four pilot stores and an exponent store, covariance inverses to a covariance
store, and coefficient sets to a double buffer. For every group and symbol the
lane control reads the group's three pilot words, their exponents and the
resource block's inverse, and offers them to the datapath together with the
symbol's coefficient set. Data beats pass through a four-group buffer to the
datapath, and results through a six-word buffer to the output register.

.. list-table::
   :header-rows: 1

   * - module
     - contents
   * - ``eq_lane``
     - pin registers, reset registers, status pulse registers, instances
   * - ``eq_pilot_store``
     - 4-word input buffer, store rotation, four ``eq_sram_256x128``, one ``eq_sram_256x32``, group reads
   * - ``eq_cov_store``
     - ``eq_sram_64x256`` with write priority, group read and capture
   * - ``eq_coef_buffer``
     - two coefficient sets and their loaded flags
   * - ``eq_data_buffer``
     - eight 192-bit beat entries, ``dat_credit``
   * - ``eq_result_buffer``
     - six 128-bit result entries and the ``res_data`` output register
   * - ``eq_lane_control``
     - symbol and group counters, group requests, ``sts_coef_free`` and ``sts_slot_done``

``CMAC_ENGINES`` (default 1) is passed unchanged to the datapath.

Pins and reset
--------------

Every input except the test controls is captured in a register right after
its pin, and every output is driven straight from a register.
``test_mode`` goes directly to the test enables of the clock gates, because
a register in its path would be disturbed by scan shift. ``scan_en`` and
``scan_in`` are not used in the RTL, and ``scan_out`` is tied low until the
chains are stitched after placement. Of ``pil_data`` only the DMRS index, the
block exponent and the payload are kept. The lane relies on the arrival order
of its estimate words, not on their group index.

``rst_n`` is captured at its pin and passes through one more register before
it is distributed as the active-high synchronous reset of the lane and of the
datapath. Every clock gate is forced open while that reset is high, so gated
registers see it. If ``rst_n`` is first low in cycle n, every output is low
from cycle n + 3 until the lane leaves reset. If ``rst_n`` is first high in
cycle m, the logic leaves reset at the end of cycle m + 1, and a transfer at
any port from cycle m + 2 on is taken. The interface guarantees that no
transfer arrives before m + 4.

Pilot stores
------------

Slot k uses store ``(3k + i) mod 4`` for DMRS index i, counted from the first
slot after reset. The store of DMRS index 0 is always the one that the
previous slot did not use, so a new slot can begin filling while the previous
slot is still being processed.

.. list-table::
   :header-rows: 1

   * - slot
     - DMRS 0
     - DMRS 1
     - DMRS 2
   * - 0, 4, 8, ...
     - 0
     - 1
     - 2
   * - 1, 5, 9, ...
     - 3
     - 0
     - 1
   * - 2, 6, 10, ...
     - 2
     - 3
     - 0
   * - 3, 7, 11, ...
     - 1
     - 2
     - 3

A word starts a new slot when it is the first after reset or when its DMRS
index is 0 and that of the word before was 2. It starts a new DMRS symbol
when it starts a slot or its DMRS index differs from that of the word before.
Both are decided as the word enters the input buffer, which keeps arrival
order, and the target store travels with the word in the buffer.

Within a DMRS symbol the words are counted in arrival order. The n-th word
(from 0) is written at address n of its store, which is the lane-local group
index ``3j + m``. The exponents of words ``3j`` and ``3j + 1`` are held, and
after word ``3j + 2`` one exponent word is written at address
``store x 64 + j`` with the three exponents zero-extended in bits 7:0, 15:8
and 23:16. Addresses 55 to 63 of each quarter of the exponent store are never
used.

Each store has a busy flag. Writing a word sets the flag of its store, and
``sts_slot_done`` of the slot being processed clears the flags of that slot's
three stores. The first word of a DMRS symbol leaves the input buffer only
while its store is not busy. The later words of the symbol go to the store
that the first word claimed and never wait. A word that waits keeps the words
behind it in the buffer, no ``pil_credit`` returns, and the top level stops
sending. In steady operation the DMRS index 0 words of slot k + 1 are written
at once, and its DMRS index 1 words wait for ``sts_slot_done`` of slot k.

A word leaves the buffer in the cycle after it entered it at the earliest,
and ``pil_credit`` pulses in the following cycle. The buffer can take one word
per cycle. A write to a pilot store and a read of the same store never meet,
because the stores of the slot being read stay busy until it is done. An
assertion in ``eq_pilot_store`` checks this.

Covariance store
----------------

``cov_valid``, ``cov_addr`` and ``cov_data`` drive the write port of the
``eq_sram_64x256`` straight from their pin registers, so a write arriving at
the pin in cycle n is performed at the end of cycle n + 1. A read waits for
every cycle that carries a write and is issued in the first cycle without
one. Only the address select and the enable lie between the pin registers and
the SRAM. The tracker sends a slot's inverses before that slot's set for
symbol 0, so reads and writes meet only if that rule is broken. The result is
then still correct, because a delayed read returns the word written before it.

Coefficient buffer
------------------

Symbol t uses set ``t mod 2``. A set arriving with ``bc_valid`` is written
into the set that ``bc_symbol`` bit 0 selects, and the set's loaded flag is
raised. The flag is cleared when the last group of a symbol with that parity
has been taken by the datapath, which is the same event that produces
``sts_coef_free``. The tracker sends set t + 2 only after that pulse, so a
set in use is never overwritten. A set for symbol 0 also starts a slot.

Data and result buffers
-----------------------

The data buffer holds eight beats, two for each of four groups, in arrival
order. A beat at the pin in cycle n is in the buffer from cycle n + 2 and is
offered to the datapath's ``dat_`` port from the head of the buffer. When the
datapath takes the second beat of a group, ``dat_credit`` pulses in the next
cycle.

Results from the datapath enter a six-word buffer whose head loads the output
register. The datapath sees ``res_ready`` low while the buffer holds six
words. The output register loads the head when it is empty or when
``res_pop`` was captured in the cycle before. After ``res_pop`` at the pin in
cycle n the output therefore shows the next word from cycle n + 2, or
``res_valid`` low if the buffer was empty. A word that the datapath hands over
in cycle p is shown at the earliest in cycle p + 2.

Control sequence
----------------

The lane processes symbols 0 to 13 and, within a symbol, its groups 0 to
N - 1 (N = 165 for ``lane_id`` 0, 162 for the others). The counters hold the
group-symbol being read or offered, and advance when the datapath takes it.

1. A coefficient set for symbol 0 starts the slot.
2. While the set for the current symbol is loaded and no request is open, a
   fetch begins. The covariance read is issued at once. The pilot reads
   follow in three consecutive cycles, one for each of the slot's stores in
   DMRS order, each together with the matching exponent read.
3. The data are captured in the request registers as they return, and
   ``grp_valid`` rises in the cycle after the last return. The request
   registers stay stable until the datapath takes the group.
4. In the cycle after the datapath takes the last group of a symbol,
   ``sts_coef_free`` pulses. For symbol 13 ``sts_slot_done`` pulses in the
   same cycle, the slot's stores become free and the lane waits for the next
   slot.

A fetch that begins in cycle A raises ``grp_valid`` in cycle A + 6, and each
exponent write from the pilot input delays it by one cycle. The next fetch
begins in the cycle after the datapath takes a group, so the lane can offer a
group every 7 cycles, far more often than the datapath takes them. A set for
symbol 0 at the pin in cycle n gives the slot's first ``grp_valid`` in cycle
n + 8.

Stall rules
-----------

.. list-table::
   :header-rows: 1

   * - condition
     - effect
   * - first word of a DMRS symbol targets a busy store
     - the input buffer holds it and every later word, and no ``pil_credit`` returns
   * - exponent word being written
     - the pilot and exponent reads of a fetch wait one cycle
   * - covariance write at the port
     - the covariance read waits one cycle
   * - set for the current symbol not loaded
     - no fetch begins
   * - data buffer empty
     - ``dat_valid`` to the datapath is low
   * - six words in the result buffer
     - ``res_ready`` to the datapath is low

Port timing
-----------

Cycle n is the cycle in which the input is present at the lane's pin.

.. list-table::
   :header-rows: 1

   * - port
     - timing at the lane
   * - ``pil_valid``
     - pin register in n + 1, input buffer from n + 2, ``pil_credit`` in n + 3 unless the word or a word ahead of it has waited for a busy store, store written at the end of n + 3 at the earliest
   * - ``dat_valid``
     - pin register in n + 1, offered to the datapath from n + 2
   * - ``dat_credit``
     - one cycle after the datapath takes a group's second beat
   * - ``bc_valid``
     - set loaded at the end of n + 1, first fetch of a slot in n + 2
   * - ``cov_valid``
     - written at the end of n + 1
   * - ``res_pop``
     - captured in n + 1, next word or ``res_valid`` low from n + 2
   * - ``sts_coef_free``
     - one cycle after the datapath takes the last group of a symbol
   * - ``sts_slot_done``
     - one cycle after the datapath takes the last group of symbol 13
   * - ``rst_n``
     - outputs low from n + 3 after the first low cycle n, transfers taken from m + 2 after the first high cycle m

Clock gating
------------

The wide registers that load rarely are clocked through ``eq_clock_gate``.
The enable of each gate is its load condition or the lane reset, and its test
enable is ``test_mode``.

.. list-table::
   :header-rows: 1

   * - registers
     - gates
     - bits each
   * - pilot input buffer entries
     - 4
     - 134
   * - pilot write data
     - 1
     - 128
   * - pilot and exponent request registers
     - 3
     - 131
   * - covariance request register
     - 1
     - 256
   * - coefficient sets
     - 2
     - 192
   * - data buffer entries
     - 8
     - 192
   * - result buffer entries
     - 6
     - 128
   * - result output register
     - 1
     - 128

Size
----

Synthesized with Yosys (read_slang, flattened, LVT cells mapped by ABC at the
SS corner with a 1,017 ps delay target) and with the datapath as a black box,
the lane's own logic takes 10,820 cells, of which 5,080 are flip-flops and 26
are clock gates. Most of the flip-flops are registers that the ports and the
buffer depths demand.

.. list-table::
   :header-rows: 1

   * - registers
     - flip-flops
   * - pin registers
     - 790
   * - pilot input buffer and write data
     - 664
   * - request registers (pilots, exponents, inverse)
     - 649
   * - coefficient sets
     - 384
   * - data buffer
     - 1,536
   * - result buffer and output register
     - 896

This figure is an estimate before placement. It does not include buffering
and hold fixing.

Verification
------------

The unit testbench in ``tb/unit/eq_lane`` drives the lane's ports as the top
level and the tracker do, and watches the datapath's ports inside the lane.
Every pilot word, exponent, coefficient set, inverse and data beat is a hash
of its slot, symbol, DMRS index and group, so each group request is checked
against the exact words it must carry. The bench checks credits, the busy
store rule (never more than 3N (d + 1) + N words taken after d slot-done
pulses), the timing of ``sts_coef_free``, ``sts_slot_done`` and ``dat_credit``
to the cycle, the stability of a request until it is taken, the order of
results and the ``res_pop`` timing above, and that every output is low in
reset. ``tb/unit/eq_lane/run.sh`` runs four tests, all at full size: two
slots on lanes 0 and 1, a reset in mid-traffic followed by a slot on lane 2
(first pilot word 4 cycles after ``rst_n`` rises), and one slot on lane 3
with rare pops, a full result buffer and covariance writes meeting reads.

The four tests pass with ``eq_lane_datapath`` from ``rtl/``. The two-slot
run on lane 0 takes about 328,000 cycles, since the datapath sets the pace.
They also pass with a faster behavioural stand-in for the datapath (a group
every 8 cycles, results 40 cycles later), which is not part of the project.
Ten faults placed one at a time in copies of the RTL (store rotation, busy
store check, set select, covariance write priority, unregistered
``res_pop``, exponent byte select, ``sts_coef_free`` per group,
``dat_credit`` on the first beat, lane 0's group count, output reset) were
each caught by at least one test. No static timing analysis was run. The
pilot input's free check, whose result feeds the store enables and a clock
gate enable, and the 8:1 data buffer select are the paths to watch after
synthesis.
