eq_lane_preload
===============

The routed lane of ``eq_lane_route3`` misses setup by 22.0 ps at SS on five
endpoints of the update engine's CMAC output register
(``g_engine[0].u_cmac/out_re[35]``), from the block exponent
``cov_exponent[0]``. The path runs through the preload: the sum of the
exponents, the shift that forms ``one``, the preload multiplexer on the
accumulator stage's tag, the ``first`` multiplexer and the 40-bit adder, all
in the accumulator's cycle.

Fix
---

The engine selects the preload one stage earlier, by the tag of the terms
stage, and registers it beside the terms (``preload_re_3``,
``preload_im_3``). The accumulator's cycle keeps only the ``first``
multiplexer and the adder. The latency of a chain stays 6 cycles, so the
programs and the throughput do not change. The preload's source must now be
ready a cycle earlier, 3 cycles after a chain's first term instead of 4.
With ``PRELOAD_STAGE`` set to 3 in the model, ``python3 model/lane.py
--program`` writes the same ``eq_ue_program.sv`` and the schedules of all
three ``CMAC_ENGINES`` settings are unchanged, and the model's overwrite
check passes. The final stage's multiplier never preloads, so it has no
preload register (``PRELOAD = 0``).

Results
-------

Static timing of the synthesized lane at SS with ``func.sdc`` (OpenROAD on
``synth.v``, no wires, no repair, so the figures are far from the routed
ones and only compare the logic):

.. list-table::
   :header-rows: 1

   * - synthesized lane
     - worst slack at ``out_re``
     - worst slack at ``out_im``
     - worst slack overall
     - flops
     - area
   * - before
     - -218.2 ps
     - -86.7 ps
     - -218.2 ps
     - 8,015
     - 14,207.5 um2
   * - after
     - +182.6 ps
     - +208.5 ps
     - +153.3 ps (the reciprocal)
     - 8,095
     - 14,316.7 um2

The new registers take their preload with +525.2 ps of slack. The area also
holds the change of the embedded checks' arming, which gave
``eq_data_buffer`` 428 cells more (run ``birjand_eq_gatesim``).

``signoff run signoff/birjand_eq.toml --only bench`` passes 13 of 13 with
the figures of before (``group_symbol_cycles`` 91, ``first_result_cycles``
1,569, ``symbol_change_cycles`` 0), and the lane datapath's unit bench
(``tb/unit/lane_datapath/run.py``) compares every word with the model for
``CMAC_ENGINES`` 1, 2 and 3 with no error, at periods of 91, 72 and 71
cycles as before.

Not run: placement, routing and sign-off of the lane with the change, so
the routed slack is unknown. The hold ECO and the lane's other open items
are unchanged.
