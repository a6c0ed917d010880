four_state
==========

The first four-state run (``make four-state``, Icarus on a Yosys netlist of
``birjand_eq``, both resets at their minimum lengths, 1,000 idle cycles)
passed at every control output of ``birjand_eq`` but failed on one internal
signal in all four lanes:

.. code-block:: text

   u_lane*.u_pilot_store.store_busy   X from the first cycle of the window

In ``eq_pilot_store`` the term ``({3'b0, pop} << head_store)`` shifts a
zero by ``head_store``, which comes from an input-buffer entry not yet
written, and a shift by an unknown amount is unknown in Verilog. Hardware is
unaffected, but the first pilot word would then have spread the unknown
through the lane. The term became ``({4{pop}} & (4'b0001 << head_store))``,
the same logic (commit d10e441), and the run then passed: every port and
247 internal control signals known, no clock-gate enable or memory control
unknown. Both bad inputs in ``tests/cases/four_state/`` fail it (a valid
flag without its reset, a clock gate closed during reset). The lane was
synthesized and placed again for this change (run ``eq_lane_route``).
