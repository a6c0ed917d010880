Interface
=========

Birjand-EQ is seen by the modem through four interfaces on the core clock
``clk`` (983.04 MHz) and one register port on ``reg_clk`` (245.76 MHz). The two
clocks are asynchronous. This chapter gives every port of the top level and of
the two partitions, the word formats and the rules at each port, fully enough
to write a testbench from. The register map and the reset rules are at the end.

Top-level ports
---------------

Every top-level input is captured in a register next to its pin, and every
output leaves from a register next to its pin. ``pilot_ready``,
``data_req_valid`` and ``dmp_valid`` are the exception in that a gate after the
register forces them low while the core is not up.

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - clock
     - function
   * - ``clk``
     - in
     - 1
     -
     - core clock, 983.04 MHz
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``reg_clk``
     - in
     - 1
     -
     - register-port clock, 245.76 MHz
   * - ``reg_rst_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``pilot_valid``
     - in
     - 1
     - clk
     - pilot word offered
   * - ``pilot_ready``
     - out
     - 1
     - clk
     - pilot word accepted in a cycle where both are high
   * - ``pilot_data``
     - in
     - 144
     - clk
     - pilot word
   * - ``data_req_valid``
     - out
     - 1
     - clk
     - data request offered
   * - ``data_req_ready``
     - in
     - 1
     - clk
     - request taken in a cycle where both are high
   * - ``data_req_addr``
     - out
     - 14
     - clk
     - ``{symbol[3:0], group[9:0]}``
   * - ``data_rsp_valid``
     - in
     - 1
     - clk
     - response beat present
   * - ``data_rsp_data``
     - in
     - 192
     - clk
     - response beat
   * - ``dmp_valid``
     - out
     - 1
     - clk
     - result word present
   * - ``dmp_data``
     - out
     - 128
     - clk
     - result word
   * - ``dmp_symbol``
     - out
     - 4
     - clk
     - symbol of the word (0 to 13)
   * - ``dmp_last``
     - out
     - 1
     - clk
     - last word of the symbol
   * - ``reg_req``
     - in
     - 1
     - reg_clk
     - four-phase request
   * - ``reg_write``
     - in
     - 1
     - reg_clk
     - 1 for a write
   * - ``reg_addr``
     - in
     - 4
     - reg_clk
     - word address
   * - ``reg_wdata``
     - in
     - 32
     - reg_clk
     - write data
   * - ``reg_ack``
     - out
     - 1
     - reg_clk
     - four-phase acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - reg_clk
     - read data, valid while ``reg_ack`` is high after a read and not specified after a write
   * - ``scan_en``
     - in
     - 1
     -
     - scan shift enable
   * - ``test_mode``
     - in
     - 1
     -
     - opens every clock gate and bypasses the reset synchronizers
   * - ``scan_in``
     - in
     - 22
     -
     - chain inputs
   * - ``scan_out``
     - out
     - 22
     -
     - chain outputs

Scan chains are numbered as follows: bits 1:0 belong to the top level (chain 0
on ``clk``, chain 1 on ``reg_clk``), bits 5:2, 9:6, 13:10 and 17:14 to lanes 0
to 3, and bits 21:18 to the tracker. In the RTL the top level's own two
``scan_out`` bits are tied low and the partition chains pass straight through.
The chains are stitched after placement.

Carrier and dealing
-------------------

The carrier has 217 resource blocks of three groups each, 651 groups of four
subcarriers. Group ``g`` lies in resource block ``r = g div 3``. Resource block
``r`` belongs to lane ``r mod 4`` at lane-local index ``j = r div 4``, and its
groups have the lane-local group indices ``3j``, ``3j+1`` and ``3j+2``. Lane 0
holds 55 resource blocks (165 groups), and lanes 1 to 3 hold 54 (162 groups).

A slot has 14 symbols, numbered 0 to 13, and three DMRS symbols (2, 7 and 11),
called DMRS index 0, 1 and 2. All results of a slot are produced symbol by
symbol, and within a symbol in group order.

Pilot words
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 143
     - kind: 0 channel estimate, 1 DMRS residual
   * - 142:141
     - DMRS index (0 to 2; 3 is not sent)
   * - 140:131
     - group index (0 to 650)
   * - 130:128
     - block exponent (kind 0), 0 for kind 1
   * - 127:0
     - payload

A channel estimate (kind 0) holds eight complex elements, one per receive
antenna ``a`` (0 to 3) and layer ``l`` (0 to 1). Element ``k = 4l + a`` lies in
bits ``16k+15:16k``, with the real part in the low byte and the imaginary part
in the high byte, each an 8-bit two's complement mantissa. The element's value
in sample units is the mantissa times ``2**exponent``. A sample unit is one LSB
of the symbol buffer's 12-bit samples.

A DMRS residual (kind 1) holds one vector over the four antennas. Antenna ``a``
lies in bits ``32a+31:32a``, real part in the low half and imaginary part in the
high half, each 16-bit two's complement in sample units.

The channel estimator sends a slot's pilot words in this order:

1. DMRS index 0: the estimate words of groups 0 to 650, in group order.
2. DMRS index 1: the same.
3. DMRS index 2: for each resource block ``r`` in order, the estimate words of
   its three groups, then three residual words with the group indices ``3r``,
   ``3r+1`` and ``3r+2``.

A resource block's three estimate words are therefore consecutive, and
residuals are carried only in DMRS index 2, three per resource block. A slot
holds 651 x 3 + 651 = 2,604 words. Gaps in ``pilot_valid`` are allowed
anywhere. A word whose fields break these rules is outside the specification.

After a core reset the top level accepts and drops pilot words until it sees
an estimate word (kind 0) with DMRS index 0 and group 0. That word and those
after it are processed. A residual word never opens the intake.

Symbol data
-----------

The top level requests one group of one symbol at a time with
``data_req_addr = {symbol, group}`` and a valid/ready handshake. A request is
offered for one cycle at a time and is high in at most every other cycle.
When ``data_req_ready`` is low in that cycle, the request is not taken and is
offered again later, so ``data_req_valid`` may fall without a handshake. The symbol
buffer answers every request with exactly two beats on ``data_rsp_valid``, in
request order. The first beat carries subcarriers 0 and 1 of the group, the
second subcarriers 2 and 3. Beats may be separated by idle cycles, and the
first beat comes no earlier than the cycle after the request's handshake, and
the second beat of a request arrives at most 32 cycles after the handshake. There is no backpressure on responses, so the top level never has
more requests outstanding than it can take.

In a beat, subcarrier ``s`` (0 or 1) and antenna ``a`` form the element
``k = 4s + a`` at bits ``24k+23:24k``, the real part in bits ``24k+11:24k`` and
the imaginary part in bits ``24k+23:24k+12``, each 12-bit two's complement in
sample units.

The top level requests symbol data in result order (symbol, then group), and
only for a group whose lane holds free data buffer space.

A core reset ends every request in flight. The symbol buffer may still send
the beats of requests taken before the reset, within the 32-cycle bound, and
the top level drops every beat that arrives while it has no request
outstanding. After the core reset ends, the top level offers no request for
32 cycles of ``clk``, so a late beat never meets a new request.

Results
-------

Each group gives two result words on ``dmp_data``, the first for subcarriers 0
and 1 and the second for subcarriers 2 and 3. Subcarrier ``s`` and layer ``l``
form the element ``k = 2s + l`` at bits ``32k+31:32k``, real part in the low
half and imaginary part in the high half, each 16-bit two's complement with 12
fraction bits (the layer's symbol estimate). ``dmp_symbol`` gives the symbol of
the word, and ``dmp_last`` marks the second word of group 650. The demapper has
no backpressure.

A result reaches ``dmp_data`` at most 4 cycles after it is next in group order
and present in its lane's output register.

Register port
-------------

The port uses a four-phase handshake on ``reg_clk``. The host raises
``reg_req`` with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable, the block
performs the access and raises ``reg_ack`` (with ``reg_rdata`` for a read), the
host drops ``reg_req``, and the block drops ``reg_ack``. The host holds its
fields stable from the rise of ``reg_req`` to the rise of ``reg_ack``, and
raises the next request only after ``reg_ack`` has fallen.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - domain
     - reset value
     - function
   * - 0x0
     - ``ID``
     - read
     - reg_clk
     - 0x42455130
     - block identifier
   * - 0x1
     - ``STATUS``
     - read
     - reg_clk
     - 0x1
     - bit 0: the core is in reset or not yet up
   * - 0x2
     - ``REGULARIZATION``
     - read/write
     - clk
     - 128
     - bits 15:0: diagonal loading of the interference covariance, in sample units squared
   * - 0x3
     - ``WIENER_NOISE``
     - read/write
     - clk
     - 164
     - bits 15:0: added to the diagonal of the normalized pilot correlation matrix (Q2.14)
   * - 0x4
     - ``TRACK_CONTROL``
     - read/write
     - clk
     - 0
     - bit 0: freeze the Doppler estimate of the previous slot
   * - 0x5
     - ``SLOT_COUNT``
     - read
     - clk
     - 0
     - bits 15:0: slots completed (wraps)
   * - 0x6
     - ``DROP_COUNT``
     - read
     - clk
     - 0
     - bits 15:0: pilot words dropped while waiting for a slot start (saturates)

``REGULARIZATION`` meets the accuracy figures of the unit chapters from 64
up and ``WIENER_NOISE`` from 82 up. Below those values the results are not
specified, and every slot still completes.

Unused bits and other addresses read 0, and writes to them have no effect.
Registers in the ``reg_clk`` domain answer at once. An access to a ``clk``
register is performed only while the core is up: during a core reset, and
until the core is up again, its ``reg_ack`` is withheld, and the access is
performed afterwards. A write to a ``clk`` register therefore either takes
effect or is still waiting, and is never acknowledged and lost while the
core is in reset. A core reset after a write has been acknowledged returns
that register to its reset value, as it does every core register. ``STATUS`` can
be read at any time to see whether the core is up.

``STATUS`` bit 0 follows the core's state through a two-stage synchronizer
on ``reg_clk``, so it changes two to three ``reg_clk`` edges after the core
enters reset or comes up. A read in that window may return either value.
``reg_clk`` may stop while ``reg_req`` and ``reg_ack`` are low. For three
``reg_clk`` edges after it restarts, a read of ``STATUS`` may return the state
from before the stop.

A read of ``SLOT_COUNT`` or ``DROP_COUNT`` returns the count held in the
``clk`` cycle in which the access is performed. A slot or a dropped word
counted in that same cycle shows in the next read.

The tracker reads the three configuration registers while it works on a
slot: ``REGULARIZATION`` as it starts each resource block's covariance
inverse (during DMRS index 2), ``WIENER_NOISE`` while it solves the slot's
coefficients, and ``TRACK_CONTROL`` as that solve starts, after the slot's
last estimate word. A written value reaches the tracker two ``clk`` cycles
after the write is performed. A write has a defined effect on a slot only
when it is performed between slots: after the previous slot's last result
word (``dmp_last`` in symbol 13) and before the slot's first pilot word is
offered, or while the core is in reset. A write performed while the tracker
works on a slot may meet any of its steps, the order is free, and the
results of that slot and the next are then not specified.

Resets
------

Both resets are asynchronous at the pins and active low. Each must be held
low for its minimum length:

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - clears
   * - ``rst_n``
     - 16 cycles of ``clk``
     - the core domain, both partitions, the core side of the register crossing
   * - ``reg_rst_n``
     - 8 cycles of ``reg_clk``
     - the register domain's request state

A core reset alone drops ``pilot_ready``, ``data_req_valid`` and ``dmp_valid``
at once, ends any slot in progress without further results, and leaves the register port
running: ``reg_clk`` registers answer, and ``clk`` registers wait as above.
The core is up again at most 24 cycles of ``clk`` after ``rst_n`` rises, when
every partition has left reset. From then the intake drops words until a slot
start.

A register-port reset alone returns ``reg_ack`` low and the port to idle. Only
the request state is reset; the captured address, write bit and write data
are not, and stay stable. A write whose request reached the core before the
reset is performed once, with the value that was sent; one that had not
reached it is not performed. A core register never receives a mixed or
corrupted value. After ``reg_rst_n`` rises, the port accepts a new request
only once the core side has closed any handshake in flight. A ``reg_req``
that is still high when ``reg_rst_n`` rises is taken as a new request. The
port leaves reset on the third ``reg_clk`` edge after ``reg_rst_n`` rises,
and a request captured before that edge is answered as if captured on it.

Both resets take effect on their own clock's edges after the asynchronous
assertion, so ``clk`` must run for the whole of a core reset and ``reg_clk``
for the whole of a register-port reset. The minimum lengths count those
clocks' cycles. Within that, the two resets may be asserted and released in
any order and may overlap in any way. Each domain then behaves as its own
reset alone gives: when both are low together, an access not yet performed is
ended without being performed, every core register returns to its reset
value, and the first access after both are released is answered as after a
power-up.

The minimum lengths cover every stage that a reset must clear. ``rst_n``
reaches the top level's units and the partitions through a two-stage
synchronizer and three pipeline registers, and each partition takes it at
its pin and through one fan-out register. The top level needs 5 cycles of
the 16 and the partitions' distribution the rest. ``reg_rst_n`` resets the
register domain on the second ``reg_clk`` edge, and the core side closes the
handshake in flight within 6 ``reg_clk`` cycles of the assertion, before the
release.

Partition ports
---------------

The partitions have no asynchronous inputs. Their ``rst_n`` is a synchronous,
active-low reset driven from the top level's reset pipeline. Every partition
port is captured in, or driven from, a register next to its pin, so a
transfer between the top level and a partition takes exactly one cycle from
register to register. Pulses named ``*_credit``, ``*_free`` and ``*_done`` are
one cycle long, one pulse per event.

A partition is ready for every transfer 4 cycles after its ``rst_n`` rises,
and drives all its outputs low while in reset.

Lane (``eq_lane``)
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``lane_id``
     - in
     - 2
     - lane position, tied at the top level
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains
   * - ``pil_valid``, ``pil_data``
     - in
     - 1, 144
     - estimate words of this lane's groups, as received
   * - ``pil_credit``
     - out
     - 1
     - one pulse per pilot word taken out of the lane's 4-word input buffer
   * - ``dat_valid``, ``dat_data``
     - in
     - 1, 192
     - data beats of this lane's groups, two per group, in processing order
   * - ``dat_credit``
     - out
     - 1
     - one pulse per group whose two beats the lane has used (buffer of 4 groups)
   * - ``bc_valid``, ``bc_symbol``, ``bc_coef``
     - in
     - 1, 4, 192
     - one coefficient set
   * - ``cov_valid``, ``cov_addr``, ``cov_data``
     - in
     - 1, 6, 256
     - one covariance inverse for lane-local resource block ``cov_addr``
   * - ``res_valid``, ``res_data``
     - out
     - 1, 128
     - head of the lane's result buffer
   * - ``res_pop``
     - in
     - 1
     - the top level has taken the head word
   * - ``sts_coef_free``
     - out
     - 1
     - the lane has finished with the coefficient set of its current symbol
   * - ``sts_slot_done``
     - out
     - 1
     - the lane no longer needs this slot's pilot stores or covariance inverses

The top level holds 4 pilot credits and 4 data credits for each lane after
reset, spends one with each word or group it sends, and regains one with each
``pil_credit`` or ``dat_credit`` pulse. A lane therefore never receives a word
for which it has no room.

A lane writes estimate words to its pilot stores. Slot ``k`` uses the stores
``(3k + i) mod 4`` for DMRS index ``i``, counted from the first slot after
reset. A word of DMRS index 0 after one of DMRS index 2 (or the first word
after reset) starts a new slot. The store of DMRS index 0 is free while the
previous slot is processed, and the stores of DMRS index 1 and 2 become free
at that slot's ``sts_slot_done``. A word whose store is not free stays in the
input buffer, no credit returns, and the top level's intake fills and drops
``pilot_ready``. The block exponents go to the exponent store, at address
``store x 64 + j``, one 32-bit word per resource block holding the exponents
of groups ``3j``, ``3j+1`` and ``3j+2`` in bits 7:0, 15:8 and 23:16, written
once after the block's third word.

A slot is processed once the lane has received the coefficient set for symbol
0 of the slot. The lane processes symbols 0 to 13, and within each symbol its
groups in lane-local order. ``res_valid`` and ``res_data`` show the oldest
result word. After ``res_pop`` at the lane's pin in cycle ``n``, the output
registers show the next word, or ``res_valid`` low, from cycle ``n + 2``; the
top level pops a lane at most once in any two cycles. Each lane buffers at
least six words behind its output register.

A lane holds two coefficient sets. A set arriving with ``bc_valid`` fills the
set that is not in use. ``sts_coef_free`` pulses once per symbol when the last
group of the symbol no longer needs its set. ``sts_slot_done`` pulses once the
last group-symbol of the slot has read its covariance inverse and pilots.

A covariance write is taken in the cycle after it arrives, and has priority
over the lane's reads of the covariance store. The tracker sends a slot's
covariance inverses only between ``sts_slot_done`` of the previous slot and
the coefficient set for symbol 0 of the new slot.

Tracker (``eq_tracker``)
~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - port
     - direction
     - width
     - function
   * - ``clk``, ``rst_n``
     - in
     - 1
     - clock and synchronous reset
   * - ``scan_en``, ``test_mode``
     - in
     - 1
     - test controls
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4
     - chains
   * - ``pil_valid``, ``pil_data``
     - in
     - 1, 144
     - every pilot word of the slot, estimates and residuals
   * - ``pil_credit``
     - out
     - 1
     - one pulse per word taken out of the tracker's 8-word input buffer
   * - ``cfg_regularization``
     - in
     - 16
     - register ``REGULARIZATION``
   * - ``cfg_wiener_noise``
     - in
     - 16
     - register ``WIENER_NOISE``
   * - ``cfg_freeze``
     - in
     - 1
     - register ``TRACK_CONTROL`` bit 0
   * - ``sts_coef_free``
     - in
     - 1
     - every lane has freed one coefficient set
   * - ``sts_slot_done``
     - in
     - 1
     - every lane has finished the slot
   * - ``bc_valid``, ``bc_symbol``, ``bc_coef``
     - out
     - 1, 4, 192
     - one coefficient set
   * - ``cov_valid``, ``cov_rb``, ``cov_data``
     - out
     - 1, 8, 256
     - covariance inverse of resource block ``cov_rb``

The top level holds 8 pilot credits for the tracker. It forwards an estimate
word when both its lane and the tracker hold a credit, and a residual word
when the tracker does.

The tracker sends the coefficient sets of a slot in symbol order. It sends the
sets for symbols 0 and 1 back to back, and each later set ``t + 2`` after the
``sts_coef_free`` that releases set ``t``. The set for symbol 0 of a slot goes
out only after the slot's last pilot word has been received, after all of the
slot's covariance inverses have been sent, and after ``sts_slot_done`` of the
previous slot. Between the last residual and the set for symbol 0 at least
8 cycles pass, so every lane has written its last pilot word.

The top level counts ``sts_coef_free`` and ``sts_slot_done`` pulses from each
lane and forwards one pulse to the tracker when every lane has given one.

Formats inside the block
~~~~~~~~~~~~~~~~~~~~~~~~

Coefficient set (``bc_coef``): six complex coefficients ``c[l][k]`` for layer
``l`` and DMRS index ``k``, element ``3l + k`` at bits ``32i+31:32i``, real part
low, each 16-bit two's complement with 14 fraction bits. The interpolated
channel of symbol ``t`` is ``H[a][l] = sum over k of c[l][k] x P_k[a][l]``,
where ``P_k`` is the estimate of DMRS index ``k`` in sample units.

Covariance inverse (``cov_data``): the inverse ``B`` of the resource block's
interference covariance ``R = d I + (1/4) sum of e e^H`` over its three
residual vectors ``e``, with ``d`` from ``REGULARIZATION``, in sample units.
Bits ``16i+15:16i`` hold the real diagonal element ``B[i][i]`` for ``i`` 0 to
3. The six elements ``B[i][j]`` above the diagonal, in the order (0,1),
(0,2), (0,3), (1,2), (1,3), (2,3), follow at bits ``64+32m+31:64+32m``, real
part low. Each part is 16-bit two's complement, and its value is the integer
times ``2**-21`` per sample unit squared.

The exact integer arithmetic of each unit is given by the reference model
(``model/``) and the unit chapters of this manual.
