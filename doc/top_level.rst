Top level
=========

The top level ``birjand_eq`` holds the four lanes, the tracker and the logic
between them and the pins: the pilot intake with its dealing to the
partitions, the symbol data fetch, the coefficient broadcast and covariance
routing, the result merge, the status combiner, the register port with its
clock-domain crossing, and the resets. It is mostly pipeline registers. Every
pin is captured in, or driven from, a register next to it, and a path between
registers that stand in different places (a pin band and a partition, or two
partitions) carries no logic, because the lanes are 150 to 300 um from the
top-level logic in the south band.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - clock
     - function
   * - resets
     - ``eq_top_reset``, ``eq_reset_sync``
     - clk, reg_clk
     - reset synchronizers, reset pipeline, core-up flag
   * - intake
     - ``eq_top_intake``
     - clk
     - pilot pins, slot-start filter, intake FIFO, dealing, pilot credits
   * - fetch
     - ``eq_top_fetch``
     - clk
     - request sequence, data credits, response dealing
   * - broadcast
     - ``eq_top_broadcast``
     - clk
     - coefficient sets and covariance inverses from the tracker to the lanes
   * - merge
     - ``eq_top_merge``
     - clk
     - result merge in group order, ``SLOT_COUNT``
   * - status
     - ``eq_top_status``
     - clk
     - combines the lanes' ``sts_`` pulses for the tracker
   * - register port
     - ``eq_top_reg_port``
     - reg_clk
     - register pins, ``ID`` and ``STATUS``, request side of the crossing
   * - configuration
     - ``eq_top_config``
     - clk
     - core registers, acknowledge side of the crossing

Pilot intake and dealing
------------------------

``pilot_valid`` and ``pilot_data`` are captured at the pins every cycle,
together with the value driven on ``pilot_ready``, so a word is known to be
accepted one cycle after its handshake. A decode stage then extracts the
slot-start condition and the owning lane, ``(group div 3) mod 4``, computed
from the residues of the group index mod 3 and mod 4 without a divider. The
word is written into an 8-word FIFO, whose entries have their own clock gates.

``pilot_ready`` is a register. It is set for the next cycle only when the FIFO
has room for every word that may still arrive: the words in the FIFO, the word
in the decode stage, the word in the pin stage, a handshake in the current
cycle and the word of the next cycle. Pops are not counted, so the rule is
conservative, and at full rate the FIFO drains one word a cycle and
``pilot_ready`` stays high.

The head of the FIFO is forwarded when its destinations hold credit:

.. list-table::
   :header-rows: 1

   * - word
     - destinations
     - credits needed
   * - estimate (kind 0)
     - lane ``(group div 3) mod 4`` and the tracker
     - one of the lane's 4 and one of the tracker's 8
   * - residual (kind 1)
     - the tracker
     - one of the tracker's 8

A credit is spent when a word is forwarded and returned by the partition's
``pil_credit`` pulse, which is captured in a register before it is counted.
The five destinations share one data register that follows the FIFO head, and
each has its own valid register.

After a core reset the intake drops every accepted word until an estimate word
with DMRS index 0 and group 0 arrives. That word opens the intake until the
next core reset. Dropped words are counted in ``DROP_COUNT``, which saturates
at 65,535.

Symbol data fetch
-----------------

The fetch unit starts a slot's request sequence when it sees the coefficient
set of symbol 0 leave the first broadcast stage, which is the event that
starts the lanes. It then requests every group of symbols 0 to 13 in order
(``data_req_addr = {symbol, group}``) and stops after group 650 of symbol 13.
A start seen while a sequence is still running is held and taken when the
sequence ends.

A request is committed only when its lane holds one of its 4 data credits,
which is spent at the commit and returned by the lane's ``dat_credit`` pulse.
``data_req_ready`` is captured at its pin, so the outcome of an offer is known
one cycle later. The unit therefore shows each request on ``data_req_valid``
for a single cycle and decides in the next cycle whether to show the next
request or the same one again. ``data_req_valid`` is high in at most every
other cycle and may fall without a handshake, and a request is never taken
twice. One request every two cycles brings two beats, which is the full rate
of the response port.

The lane of every taken request is written into a 16-entry FIFO, enough for
the 16 data credits. Response beats are dealt to the lane at the FIFO head,
two beats per request, through a shared data register and one valid register
per lane. A beat that arrives while no request is outstanding is dropped.

Requests taken before a core reset can still be answered up to 32 cycles
after it, so after the fetch unit leaves reset it offers no request for 32
cycles. Those late beats find no outstanding request and are dropped. The
first beat of a request must arrive no earlier than the cycle after its
handshake.

Broadcast and covariance routing
--------------------------------

A coefficient set passes two top-level register stages with no logic between
them. Both stages are shared by the four lanes, so every lane takes a set on
the same cycle.

.. list-table::
   :header-rows: 1

   * - cycle
     - register holding the set
   * - t
     - tracker output register (``bc_valid`` at the tracker)
   * - t + 1
     - first top-level stage (also seen by the fetch unit)
   * - t + 2
     - second top-level stage, at every lane's pins
   * - t + 3
     - every lane's input register

The requirement is at most 4 cycles to the lanes' input registers. The check
``broadcast_same_cycle`` asserts that the four lanes' ``bc_`` ports agree in
every cycle, ``broadcast_order`` that every set reaches the lanes in order and
unchanged, and ``broadcast_latency`` that no set is still on its way 3 cycles
after leaving the tracker.

A covariance inverse for resource block ``rb`` also passes two stages. The
second stage drives ``cov_valid`` of lane ``rb mod 4`` only, with
``cov_addr = rb div 4`` and the data on a bus shared by the four lanes.

Result merge
------------

Each lane's ``res_valid`` and ``res_data`` are captured at the merge. The
merge keeps the position of the next word (symbol, group, word within the
group) and the lane that owns it, and takes that word when the lane's captured
word is valid and not stale. A taken word goes to a select register in the
next cycle and to the output registers (``dmp_valid``, ``dmp_data``,
``dmp_symbol``, ``dmp_last``) in the cycle after, and the lane receives a
one-cycle ``res_pop``. The select register splits the path from the lanes'
capture registers across the die to the demapper pins.

.. list-table::
   :header-rows: 1

   * - cycle
     - event
   * - n
     - word shown in the lane's output register
   * - n + 1
     - word in the merge capture register, merge takes it
   * - n + 2
     - word in the select register, ``res_pop`` at the lane pin
   * - n + 3
     - word on ``dmp_data``
   * - n + 4
     - lane shows its next word
   * - n + 5
     - next word captured, not stale

After a pop the lane's captured word is stale for three cycles, so the merge
blocks that lane for three cycles, pops each lane at most once in four cycles,
and never pops it twice in two cycles. A result that is next in group order
and present in its lane's output register reaches ``dmp_data`` 3 cycles later
when the lane is not blocked. A group's second word follows its first word by
4 cycles, and a resource block's six words take 24 cycles. A symbol therefore
leaves the merge in at most 5,208 cycles, about a third of the time lane 0
needs to compute it.

``dmp_last`` marks the second word of group 650. ``SLOT_COUNT`` counts the
words with ``dmp_last`` in symbol 13 and wraps. ``dmp_valid`` is gated by the
core-up flag in the same way as ``pilot_ready``, so no result appears after
``rst_n`` falls.

The check ``merge_latency`` keeps its own copy of the group order and counts
each lane's pops at the lane pins. It asserts that the next word in group
order, once it is shown at its lane's pins, appears on ``dmp_data`` within 4
cycles. ``pop_spacing`` asserts that no lane is popped in two consecutive
cycles.

Status combiner
---------------

The lanes' ``sts_coef_free`` and ``sts_slot_done`` pulses are captured and
counted per lane in 2-bit counters. When every lane's count is nonzero, one
pulse is sent to the tracker's input of the same name and each count is
reduced by one. A lane can free at most two coefficient sets ahead of the
slowest lane, and ``status_count_overflow`` asserts that no count overflows.

Register port and crossing
--------------------------

The register pins are captured on ``reg_clk``. ``ID``, ``STATUS`` and unused
addresses are answered in the register domain, with ``reg_ack`` rising on the
edge after the one that captures ``reg_req``. An access to a core register crosses to the ``clk``
domain by a four-phase handshake:

.. list-table::
   :header-rows: 1

   * - signal
     - from
     - to
     - reset
     - function
   * - ``u_reg_port.request``
     - reg_clk
     - clk (``u_config.u_sync_request``)
     - reg_clk
     - access pending
   * - ``u_reg_port.hold_addr``, ``hold_write``, ``hold_wdata``
     - reg_clk
     - clk
     - none
     - access fields, stable while ``request`` is high and until the core
       side is closed
   * - ``u_config.acknowledge``
     - clk
     - reg_clk (``u_reg_port.u_sync_acknowledge``)
     - clk
     - access performed
   * - ``u_config.u_sync_request`` output
     - clk
     - reg_clk (``u_reg_port.u_sync_request_seen``)
     - none
     - the core side still sees a request
   * - ``u_config.core_rdata``
     - clk
     - reg_clk
     - none
     - read data, stable while ``acknowledge`` is high
   * - ``u_reset.u_core_up`` output
     - clk
     - reg_clk (``u_reg_port.u_sync_core_up``)
     - async by ``rst_n``
     - ``STATUS`` bit 0

In the register domain the sequence of an access to a core register is as
follows, counting ``reg_clk`` edges from R0, the edge that captures
``reg_req`` high:

1. R1: the holding registers load the captured fields.
2. R2: ``request`` rises.
3. The core side performs the access in the first ``clk`` cycle in which the
   synchronized request is high, ``acknowledge`` is low and the core is up,
   and raises ``acknowledge``. A read loads ``core_rdata`` on the same edge.
4. Two ``reg_clk`` edges after ``acknowledge`` rises, the port raises
   ``reg_ack`` with the read data and drops ``request``.
5. The core side drops ``acknowledge`` once it sees ``request`` low.
6. ``reg_ack`` falls on the edge after ``reg_req`` is captured low.

A new request is accepted only while the synchronized ``acknowledge`` and the
synchronized request echo are both low, which is when the core side has
closed the previous handshake. A ``reg_req`` that is still high when
``reg_rst_n`` is released counts as a new request.

Register-port reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` is synchronized with asynchronous assertion and then passes one
register, so the register-domain logic is reset on the second ``reg_clk`` edge
after ``reg_rst_n`` falls. Only ``request``, ``reg_ack`` and the port state are
reset. The outcome of a write to a core register, by the edge at which the
reset takes effect, is:

.. list-table::
   :header-rows: 1

   * - reset takes effect at
     - port state
     - outcome
   * - R1 or earlier
     - idle
     - no access, the holding registers may load but ``request`` never rises
   * - R2
     - launch
     - ``request`` stays low, no access
   * - R3 until ``reg_ack`` rises
     - waiting
     - ``request`` was high for at least one ``reg_clk`` cycle, which the core
       side always sees. If the core is up it performs the write once, with
       the sent value. If the core is in reset or not yet up, the write is
       dropped when ``request`` falls before the core is up.
   * - after ``reg_ack`` rose
     - acknowledged
     - the write was performed once, ``reg_ack`` falls

A core register never receives a mixed value, because the holding registers
have no reset and change only in the idle state with the core side closed. A
read has the same outcomes with no effect on any register.

Core reset during an access
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A core reset clears ``acknowledge``, the core registers and the core-up flag,
and leaves the register domain running.

.. list-table::
   :header-rows: 1

   * - core state when the access arrives
     - outcome
   * - in reset or not yet up
     - ``reg_ack`` is withheld, and the access is performed in the first cycle
       after the core-up flag rises, on the reset values
   * - reset after the access was performed, before ``reg_ack``
     - if the port has seen ``acknowledge``, the access completes and a
       written register is then returned to its reset value by the reset.
       Otherwise ``request`` is still high after the reset, and the access is
       performed again once the core is up.
   * - reset after ``reg_ack``
     - the access is complete, and the reset clears the written register

Crossing entries
~~~~~~~~~~~~~~~~

The crossings check needs these entries in ``signoff/birjand_eq.toml``:

.. code-block:: toml

   [[crossing]]
   scheme = "reset"
   from = ["rst_n", "reg_rst_n"]
   reason = "asynchronous resets at the pins, each reaching only its two-stage reset synchronizer and the core-up flag, which rst_n clears at once and which reaches only the output gates and the STATUS synchronizer"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_reg_port.request"]
   to = ["u_config.u_sync_request.stage1"]
   reason = "four-phase request level, held for at least one reg_clk period"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_config.acknowledge", "u_config.u_sync_request.stage2"]
   to = ["u_reg_port.u_sync_acknowledge.stage1", "u_reg_port.u_sync_request_seen.stage1"]
   reason = "four-phase acknowledge and request echo, levels that change once per access"

   [[crossing]]
   scheme = "synchroniser"
   from = ["u_reset.u_core_up.u_stage2"]
   to = ["u_reg_port.u_sync_core_up.stage1"]
   reason = "core-up flag for STATUS bit 0, a level"

   [[crossing]]
   scheme = "qualified"
   from = ["u_reg_port.hold_addr", "u_reg_port.hold_write", "u_reg_port.hold_wdata"]
   gated_by = ["u_config.u_sync_request.stage2"]
   reason = "holding registers load only in the idle state with the core side closed, so they are stable whenever the synchronized request enables a core access"

   [[crossing]]
   scheme = "qualified"
   from = ["u_config.core_rdata"]
   gated_by = ["u_reg_port.u_sync_acknowledge.stage2"]
   reason = "read data loads when the access is performed, one edge before acknowledge rises, and holds until the next access, which needs acknowledge low"

   [[crossing]]
   scheme = "static"
   from = ["test_mode"]
   reason = "held by case analysis in each mode; it opens the clock gates and bypasses the reset synchronizers in both domains"

The names are those of the RTL registers. They must be checked against the
synthesized netlist once it exists, and the core-up flag (a reset-synchronizer
cell whose first stage samples a ``clk`` signal) may need its own entry if the
check does not accept it as part of a reset chain.

Resets and core-up timing
-------------------------

Each reset pin feeds an ``eq_reset_sync``, two ASAP7 flip-flops with
asynchronous set and reset (``DFFASRHQNx1_ASAP7_75t_L``), so its output falls
at once and rises on the second ``clk`` or ``reg_clk`` edge after release. In
test mode the synchronizers are bypassed and the reset comes straight from the
pin. Every other register uses a synchronous reset or none.

The core reset passes a pipeline of three registers with no logic between
them. Its last stage drives ``rst_n`` of the four lanes and the tracker and
the synchronous reset of every top-level unit, so they all enter and leave
reset on the same edge. Four further registers delay the release by the 4
cycles a partition needs before it is ready, and then a second
``eq_reset_sync`` sets the core-up flag. The flag is cleared asynchronously by
``rst_n`` and gates ``pilot_ready``, ``data_req_valid`` and ``dmp_valid`` after
their registers, and ``STATUS`` reads it through a synchronizer. Every other
``clk`` register takes a copy of the flag instead (``core_up_clk``), which
rises on the same edge and falls on the second ``clk`` edge after ``rst_n``
falls. A core register access is performed only while the copy is high, so
``acknowledge`` and ``core_rdata`` always load on the same edge, and the pin
registers of ``pilot_ready`` and ``data_req_valid`` never sample the flag's
asynchronous fall.

.. list-table::
   :header-rows: 1

   * - ``clk`` edges after ``rst_n`` rises
     - event
   * - 1 to 2
     - first synchronizer stage high (2 if the first edge is too close)
   * - 2 to 3
     - synchronizer output high
   * - 5 to 6
     - pipeline stage 3 high, partitions and top units leave reset
   * - 9 to 10
     - partitions ready, delay stage 4 high
   * - 11 to 12
     - core-up flag high, ``pilot_ready`` may rise

The core is up at most 12 cycles after ``rst_n`` rises, within the 24 cycles
allowed. The register domain's reset passes one register after its
synchronizer.

Minimum reset lengths
---------------------

``rst_n`` must be low for 16 ``clk`` cycles. The assertion reaches the
partitions and the top units through the three pipeline stages, and the
release reaches them two to three edges later than the assertion, so they see
a reset at least as long as the pin's. The top level itself needs 5 of these
cycles: one for a pipeline stage that may sample the asynchronous edge late,
three to cross the pipeline, and one edge at which every top-level register
takes its reset. The rest is left for the partitions' own reset distribution.
Pending response beats need no reset length, because the fetch unit's 32-cycle
quiet time starts after the release.

``reg_rst_n`` must be low for 8 ``reg_clk`` cycles. The register domain is
reset on the second edge after the assertion, which drops ``request``. The core
side sees ``request`` low within three ``clk`` cycles, less than one
``reg_clk`` cycle, and drops ``acknowledge`` on the next ``clk`` edge. The
acknowledge and the request echo cross back in at most three ``reg_clk``
edges. The handshake in flight is therefore closed within 6 ``reg_clk`` cycles
of the assertion, before the release, so a new request can be taken in the
first cycle after the reset.

Scan
----

``scan_in`` and ``scan_out`` carry 22 chains. Bits 5:2, 9:6, 13:10 and 17:14
pass through lanes 0 to 3, and bits 21:18 through the tracker. Bits 1:0 are
the top level's own chains on ``clk`` and ``reg_clk``. They are stitched after
placement, so in the RTL ``scan_out[1:0]`` is tied low and ``scan_in[1:0]`` is
unread.

Verification status
-------------------

The RTL was compiled with Verilator 5.046 (lint and simulation) and Icarus 13
against behavioural stand-ins for the lane and the tracker, which are not part
of the repository. A top-level run with the stand-ins passed two slots, a core
reset in mid-traffic followed by a slot, a register-port reset in each of 14
``reg_clk`` cycles of a write, a write held across a core reset, and accesses
just after each reset. The broadcast and merge checks fired on deliberately
broken copies (one lane a cycle late, all lanes two cycles late, results three
cycles late) and passed at the 4-cycle limit. The design has not been run with
the real partitions, and the crossing entries have not been run through the
crossings check.
