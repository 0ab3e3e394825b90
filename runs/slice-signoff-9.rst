slice-signoff-9
===============

A whole sign-off of the slice at commit 0c6a5d4, as ``signoff run -j 4
signoff/harq_slice.toml``, on the routed database of run slice-route-3 with its GDS streamed
again without time stamps. The run before it on the same database (slice-signoff-8, at commit
718c407) had also passed, but its GDS carried the time of streaming, so any later streaming
of the same layout broke the top's levels check. This run shared the machine with a CI run
and two layout runs, and took 56 minutes. It ended::

   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS harq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The ``goals`` check is new in this run. It reads the outline goal that the locked limits now
carry, and the die of 35,809 um2 stands under its 35,810.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-signoff-7
     - slice-signoff-9
   * - verdict
     - SIGNOFF PASS, 28 passed
     - SIGNOFF PASS, 29 passed
   * - setup slack, slow corner
     - +22.4 ps
     - +22.4 ps
   * - hold slack, fast corner
     - +8.1 ps
     - +8.1 ps
   * - synthesized cells
     - 39,504
     - 39,504
   * - die area
     - 35,809 um2 (no goal)
     - 35,809 um2 (goal 35,810)
   * - power (bench activity)
     - 74.5 mW
     - 74.5 mW

Mutant 17 survives as before (review row M1). The DRC deck ran on 72 of the die's 360
windows, as sign-off draws them. Streaming the same DEF twice gave the same GDS byte for byte,
and KLayout's layout comparison found it equal to the earlier GDS apart from the time stamps.
