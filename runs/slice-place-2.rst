slice-place-2
=============

The macro rows of ``slice-place-1`` ended 1.33 um too high for revision B. We cut the south
strip from 96 to 91 rows, so both macro rows stand 1.35 um lower (y = 24.84 and 108.84 um),
and made both the floorplan script and the floorplan check hold the north row and its halo
under the last row of revision B's die. Everything else is unchanged. Six threads.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-place-1
     - slice-place-2
   * - top of the north macro row (limit 192.86 um)
     - 194.19 um
     - 192.84 um
   * - worst setup slack before timing repair
     - -135.7 ps
     - -25.2 ps
   * - worst setup slack, placed
     - +20.8 ps
     - +30.3 ps
   * - TNS, placed
     - 0
     - 0
   * - worst hold slack, ideal clocks
     - -5.7 ps
     - -5.8 ps
   * - utilization
     - 62.62%
     - 62.50%
   * - SLVT share
     - 3.96%
     - 4.68%
   * - placed instances
     - 48,378
     - 48,309
   * - global route: overflow, wire
     - 0, 671,984 um
     - 0, 668,323 um
   * - die above the comfortable capacity, worst spot
     - 10.7%, 122%
     - 10.6%, 122% at (68.4, 136.8) um

The two runs differ by 10 ps of slack for a 1.35 um shift of the macros, which is about
the spread of placement from run to run. The bar (-35 ps) is met in both by more than
55 ps.

The floorplan check passes (``FLOORPLAN PASS``: utilization 62.5%, SLVT 4.68%, 8 chains,
orientations MY, R0, MY, R0 and R180, MX, R180, MX, every pin on the south edge on M3 or M5).
The early sign-off on the placed DEF gives SIGNOFF PARTIAL with lock, placement (taps),
sdc, constrained and exceptions passed, once the slice's port budgets were given to its
sign-off configuration.

Picture and congestion
----------------------

In the picture the cells fill the two 49 um channels from the south strip to about 155 um,
and the north fifth of each channel and the two ends of the south strip stay almost empty,
since the north row's pins sit near the slice's middle and the south strip's logic gathers
under the channels. The densest places are at the macros' pin edges, where each bank's
queues and arbiter meet its macro's pins (the worst spot lies just inside the west pin edge
of the north macro in the second column). The global route ends with no overflow, but a
tenth of the die asks for more than the comfortable capacity, so detailed routing may take
several rounds.

Instance counts for ``BANKS``
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - instances
     - count
   * - synthesized cells
     - 39,512
   * - placed instances
     - 48,309
   * - of which flops, clock gates, macros
     - 17,931, 194, 8
   * - of which synthesized logic, added by placement and repair
     - 21,063, 5,421
   * - of which taps and end caps
     - 3,692

The banks hold 13,920 of the 17,931 flops (1,740 each). If the placed instances grow with
the banks as the flops do, a bank costs about 4,700 placed instances and the rest about
10,800, which puts 58,000 nearest to 10 banks (about 57,700). This is a linear estimate
from one run, not a measurement. The floorplan has places for exactly 8 macros, so any
other count needs a new floorplan and a run of its own.

Not checked
-----------

Hold is before the clock tree, and the congestion figures come from a global route of a
scratch copy. Nothing was routed in detail.
