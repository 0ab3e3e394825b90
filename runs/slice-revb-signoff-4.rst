slice-revb-signoff-4
====================

A whole sign-off of the slice's revision B at commit 0c6a5d4, as ``signoff run -j 4
signoff/harq_slice_revb.toml``, on the routed database of run slice-revb-signoff-3's layout
with its GDS streamed again without time stamps. It ran after run slice-signoff-9 and beside
two layout runs of the top, and took 59 minutes::

   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS harq_slice_revb: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ``goals`` check reads the outline goal that the locked limits now carry: the die of
34,887 um2 stands under the 35,810 um2 of revision A's outline. The frozen check passes with
revision A's pins, logic and pin order.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-revb-signoff-3
     - slice-revb-signoff-4
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 30 passed
   * - setup slack, slow corner
     - +15.8 ps
     - +15.8 ps
   * - hold slack, fast corner
     - +10.7 ps
     - +10.7 ps
   * - die area
     - 34,887 um2 (no goal)
     - 34,887 um2 (goal 35,810)
   * - power (bench activity)
     - 74.87 mW
     - 74.87 mW

Mutant 17 survives as in revision A (review row M1). The DRC deck ran on 72 of the die's 360
windows. The top's levels check of revision B now reads a slice GDS that is the same byte
for byte whenever the slice is streamed again from this database.
