eq_tracker_drc
==============

Diagnosis of the DRC, routing and GDS misses of the routed tracker's first
sign-off run (``runs/signoff_eq_tracker.txt`` before ba01b9e), on the
databases of ``eq_tracker_route``, and the check of the fix with sign-off's
``drc`` and ``routing`` items in a scratch folder.

The router reported no violation, while sign-off found 14,733 V1
enclosures by M2 (V1.M2.EN.2), 979 M3 and 136 M2 spacings, 29,287 routing
markers (corner spacing, end-of-line, minimum area) and 20 M2 wire pieces
missing from the GDS. All three come from one cause. ``final.tcl`` wrote
``final.odb`` and ``final.def`` after ``extract_parasitics``, which
reorders the routed wires and drops every patch shape the router added:

.. code-block:: text

   10_route.def, patches:                          123,443
   DEF written after extraction, patches:                0  (byte-identical to final.def)
   lane 10_route.def / final.def, patches:    96,498 / 0

Every flagged V1 is the router's VIA12 under a VIA23 with no M2 wire. Its
two pads leave exactly 5 nm of M2 at each end and 504 nm2 of M2, under
the 666 nm2 minimum area, which the router mends with a patch that also
gives a 14 nm end cap. Of the routing markers, 99% lie within 30 nm of a
dropped patch (1% for the same markers shifted by 0.5 um as a control).
The GDS pieces are KLayout's DEF reader joining a reordered path that
doubles back by 3 nm ("Joining path ... short-edged begin or end
segments", 21 warnings in ``logs/gds.log``); before extraction each
segment is its own path and the stream warns of nothing.

With the database and DEF written ahead of extraction and the GDS streamed
by the same recipe, sign-off on the same 45 windows gave:

.. list-table::
   :header-rows: 1

   * - item
     - before
     - after
   * - routing rules
     - 29,287 markers in 12 rules
     - 0 (pass)
   * - gds/wires
     - 20
     - 0
   * - judged DRC markers
     - 15,854
     - 0 (pass)
   * - markers in rules that stock blocks also break (not judged)
     - 25,198
     - 25,226

The patches raise M4.S.5 from 73 to 331 and M5.S.5 from 6 to 14, both in
the rules that sign-off does not judge. The fix is in ``flow/common/final.tcl``
and ``flow/birjand_eq/final.tcl`` (f478215); the ECO stage applies its
swaps to the routed database for the same reason (9ea1ad8). The tracker's
second whole run (ba01b9e) passes its routing, DRC and LVS items, apart
from the pending rows it found stale.
