eq_tracker_rtl
==============

Diagnosis of the tracker's failed RTL comparison (sign-off item ``rtl``),
run alone on the routed tracker of ``eq_tracker_route`` at commit 2462cb3,
with the item's output in a scratch folder.

The item reproduced the whole run's figure exactly, 4,449 registers, of
which 84 "differ" and 4,365 are "unmatched":

.. list-table::
   :header-rows: 1

   * - verdict
     - registers
   * - differs (84)
     - ``u_engine.s2_product[0][57..97]``, ``[0][99]``, ``u_engine.s3_product[7..47]``, ``[54]``
   * - unmatched (4,365)
     - ``u_engine`` 4,097 (entry file 3,456, thread state, multiplier operands), ``u_sequencer`` 203, ``u_correlator`` 64, ``u_reciprocal`` 1

Cause
-----

The RTL is not at fault: ``carry_save_product`` agrees with the arithmetic
product on 20,000 random vectors in both readings of the RTL. The cause is
synthesis. ORFS's Yosys script treats ``logic [99:0] s2_product [2]`` and
``logic [2:0] outstanding [2]`` (``rtl/eq_trk_engine.sv``) as memories:

.. code-block:: text

   s2_product: removing const-0 lane 50
   Widening base width of memory s2_product by factor 2

after which every flop carries the name of word 0, and from lane 50 up the
bit number is one off (netlist ``s2_product[0][57]`` holds the RTL's
``s2_product[0][58]``). The item pairs registers by name first, so 42 wrong
pairs fail, the 42 registers of ``s3_product`` that read them fail, and the
wrong pairs spoil the item's matching of the rest, which are then
unmatched.

With only those 184 flops renamed in a copy of the routed database, the
item passes 7 of 7 (10,958 of 10,993 registers proved, no difference in 64
random runs of 20,000 cycles). A small design with the same two arrays and
one 64-bit multiply reproduces the renumbering and the failure.

Fix
---

Mapping the register arrays to flops before Yosys's memory passes keeps the
RTL's names (``memory_collect`` then ``memory_map`` in the synthesis hook
``SYNTH_CANONICALIZE_TCL``). A trial synthesis of the tracker with it gave
the same 10,850 flops, 74,155 cells instead of 73,865 and 10,926 um2
instead of 10,884 um2, with names that follow the RTL. It needs a new
synthesis and layout of the tracker, so it joins the tracker's next pass
and is not in the flow yet.

Not checked, and a weakness of the item: about 107 RTL registers are
removed by synthesis as constants or duplicates. On the trial netlist the
item failed with its default seed (1,035 unmatched, none differing) and
passed with ``--seed 7``; its matching of removed registers depends on the
draw. The equivalence item was not run on a renamed netlist.

Fix applied
-----------

The tracker's synthesis now maps every memory with a write port to flops
right after reading the RTL (``memory_collect`` and ``memory_map
r:WR_PORTS>0`` in ``flow/eq_tracker/synth_registers.tcl``, through
``SYNTH_CANONICALIZE_TCL``). The five tables without a write port (the
reciprocal's seed table, both programs, the rotation and theta tables) stay
memories and are mapped to logic as before. The hook lives in the flow, so
it follows any change of the tracker's RTL without an edit there.

``make eq_tracker-synth`` on this tree gave flops named as in the RTL
(``u_engine/s2_product[0][57]$_DFF_P_`` holds ``s2_product[0][57]``, and
``outstanding[0][0]`` to ``outstanding[1][2]`` exist), 10,926 um2 against
10,884 um2 before and 290 cells more, the same increase as the trial.

The item needs ``final.odb``. It was run on a database that holds only the
linked synthesized netlist (no scan, no layout), written by a scratch
OpenROAD script into the build folder:

.. code-block:: text

   signoff run signoff/eq_tracker.toml --only rtl --out build/so_trk_rtl
   fail registers: 1035 of 10830 registers' next states differ from the RTL
   note: 107 registers of the RTL have no partner: u_engine.lag_address[7][5] ...

   signoff run signoff/eq_tracker.toml --only rtl --seed 7 --out build/so_trk_rtl_seed7
   PASS  rtl          7 of 7 items passed, 822 s
   note: not a full proof: 76 of 33382 compare points rest on 20000 random cycles

.. list-table::
   :header-rows: 1

   * - netlist
     - registers differing or unmatched
     - result
   * - routed tracker, before (default seed)
     - 4,449 of 10,903
     - fail
   * - synthesized with the hook, default seed
     - 1,035 of 10,830, none in ``s2_product`` or ``outstanding``
     - fail
   * - synthesized with the hook, ``--seed 7``
     - none
     - 7 of 7 pass

The failure with the default seed is the item's matching of the 107 RTL
registers that synthesis removes as constants or duplicates (11 bits of
each ``s2_product`` word, ``lag_address``, ``hold_value`` and others), as in
the trial. It rests on the draw and not on the netlist. The routed tracker
needs a new layout from this synthesis before the item can judge it, so the
pending row stays until then.
