birjand_eq_gatesim
==================

Gate-level simulation of the top level's synthesized netlist failed in
every one of sign-off's nine bench runs (``runs/signoff_birjand_eq.txt``),
while the same nine runs passed on the routed netlist. This run diagnosed
it on the synthesized netlists of commit 959ea4b (lane, tracker and top
level), with sign-off's gatesim group and its own build commands, at 3
threads.

Cause
-----

Each run fails only from sign-off's first random start (seed 1). Its
second and third random starts and the all-ones start pass. The check that
fires is the lane's result buffer's:

.. code-block:: text

   t=0.509 rst_n=0 sync=0 pipe=001 | lane0 rst_pin=1 rst=0 armed=0 res_pop(port)=0 pop=0 out_valid=1
   t=1.527 rst_n=0 sync=0 pipe=100 | lane0 rst_pin=1 rst=1 armed=0 res_pop(port)=0 pop=0 out_valid=1
   t=2.545 rst_n=0 sync=0 pipe=110 | lane0 rst_pin=0 rst=1 armed=1 res_pop(port)=0 pop=0 out_valid=0
   t=3.563 rst_n=0 sync=0 pipe=111 | lane0 rst_pin=0 rst=0 armed=1 res_pop(port)=1 pop=0 out_valid=0
   [5000] %Error: eq_result_buffer.sv:99: Assertion failed in birjand_eq_tb.dut.u_u_lane0.u_result_buffer: result pop while empty

The top level's reset pipeline (``eq_top_reset``, three stages) and the
lane's two reset stages have no reset of their own, so they power up
unknown. While the pin reset is still crossing them, a lane's ``rst`` can
pulse for a cycle or two. The embedded checks arm on the first cycle of
reset that they see, so the pulse arms them, and the merge then pops a lane
whose buffer still holds its power-up state. The real reset follows a cycle
later and clears every register well within the 16 cycles that a reset
lasts. The ports stay closed throughout, because ``rst_n`` clears the
core-up flag at once. The hardware therefore behaves as specified, and the
failure is a fault of the checks.

The RTL has the same fault. With random starts, the bench on the RTL
failed 7 of 40 seeds, and the synthesized netlist 2 of 24 (seed 22 on
lane 2). The routed netlist passed because its four starts missed the bad
states, and the RTL bench passes because only its ``power_up`` run starts
at random.

Fix
---

Nine files share the arming block: ``eq_data_buffer``, ``eq_lane_control``,
``eq_pilot_store``, ``eq_result_buffer``, ``eq_top_broadcast``,
``eq_top_fetch``, ``eq_top_intake``, ``eq_top_merge`` and
``eq_top_status``. Each should arm only after its reset has been asserted
for five cycles in a row. A false pulse at power-up lasts at most four
cycles in a lane and two in the top level's units, and a real reset lasts
at least 16.

.. code-block:: systemverilog

   bit checks_armed = 1'b0;
   bit [2:0] reset_run = 3'd0;

   always @(posedge clk) begin
     if (!rst) begin
       reset_run <= 3'd0;
     end else if (reset_run != 3'd5) begin
       reset_run <= reset_run + 3'd1;
     end
     if (reset_run == 3'd5) begin
       checks_armed <= 1'b1;
     end
   end

(``rst_n`` and its sense in the top level's units.) With the change in a
copy of ``rtl/``, all 36 runs on the synthesized netlist (nine benches,
four starts each), 40 random starts on the RTL and seeds 1 to 24 on the
synthesized netlist passed.

Clearing the reset pipeline from ``rst_n`` instead was rejected, since the
core reset would then leave the clock's timing at every synchronous reset
input and the reset crossings would change.

Not applied
-----------

The change touches no logic that synthesis keeps, but Yosys does not give
the same netlist for it: a synthesis of the changed RTL had 53,901 cells in
the lane instead of 53,473 and 12,141 in the top level instead of 12,238,
with the same 8,015 flops in the lane and the tracker unchanged. The
layouts of this pass were already in routing, so the change waits for the
next synthesis of the lane and the top level, where it is an RTL change
after freeze with this record as its reason. Until then gatesim's synth
item stays open.

Not run: the sign-off command itself on the changed RTL (it reads the
checkout), its coverage and mutant groups on it, and the four-state run.
Sign-off's gatesim group needs the partitions' Liberty views even though it
simulates the lanes and the tracker from RTL, so it was run with views made
from the netlists' port lists.

Applied
-------

The arming block above is now in all nine units (the tracker has no
embedded check). The Verification chapter states the rule under Embedded
checks.

Random starts were run as sign-off's gatesim runs them, with the bench
built by ``signoff run signoff/birjand_eq.toml --only bench`` and each run
repeated with ``+verilator+rand+reset+2 +verilator+seed+N`` added after its
own plusargs:

.. list-table::
   :header-rows: 1

   * - RTL
     - runs from random starts
     - failed
   * - before, ``test=gaps``, seeds 1 to 40
     - 40
     - 6 (``eq_result_buffer.sv:99`` in lane 0 or lane 3, at 3 to 5 ns)
   * - after, ``test=gaps``, seeds 1 to 40
     - 40
     - 0
   * - after, the other eight runs, seeds 1 to 40 each
     - 320
     - 0

The armed checks still catch a fault after a real reset. With the lane's
result pops also raised by every data beat (``eq_lane.sv``, in a copy of
the tree), ``--only bench`` failed 8 of its 9 runs on
``eq_result_buffer.sv:105``, result pop while empty.

The nine runs of ``--only bench`` pass before and after (13 of 13 items),
with the same figures (``group_symbol_cycles`` 91, ``first_result_cycles``
1,569).

The checks reach no netlist. ``read_slang`` drops the assertions, and
``opt_clean`` removes the arming registers and the check-only registers of
the merge and the broadcast because they drive nothing. Their cells still
take Yosys's automatic numbers, so two units came out of ``make
eq_lane-synth`` and ``make top-synth`` with other logic than before, with
every flop and its name the same:

.. list-table::
   :header-rows: 1

   * - module
     - cells before
     - cells after
     - flops
   * - ``eq_data_buffer`` (lane)
     - 4,367
     - 4,795
     - 1,546, same names
   * - ``eq_top_intake`` (top level)
     - 4,861
     - 4,764
     - 1,665, same names

The other seven units, and every other module, came out identical. No form
of the arming logic was found that leaves Yosys's numbering alone, short of
a tool switch in the RTL, which sign-off forbids. The lane and the top level
therefore take the change with their next synthesis and layout.

Not run: sign-off's gatesim group. The failing check was in the lane's RTL,
which the top level's gatesim simulates as RTL, so the fix should reach the
synthesized-netlist runs before the next synthesis, but that is not shown.
