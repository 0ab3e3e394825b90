slice-signoff-4
===============

A whole sign-off of the slice of run slice-route-3, as ``signoff run -j 4
signoff/harq_slice.toml``. It took 43 minutes beside eight other place-and-route and
simulation jobs.

It ended::

   FAIL  record       29 of 31 items passed, 0 s
           fail core_area_um2: 35627, recorded as 32751 (within 655)
           fail die_area_um2: 35809, recorded as 32926 (within 659)
   SIGNOFF FAIL harq_slice (not signed off): 27 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Every other check passed. The two failed items are the wider outline of run slice-route-3
against the figures recorded from the narrower one. The placement check was then run alone
with ``--record``, which renewed die, core and cell area in runs/signoff.csv. The slice is
not signed off until a whole run passes with the renewed record.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-3
     - slice-signoff-4
   * - setup slack
     - +28.9 ps
     - +22.4 ps
   * - hold slack (fast)
     - +10.0 ps
     - +8.1 ps
   * - static IR drop, VDD / VSS
     - 0.78% / 0.70%
     - 0.71% / 0.82%
   * - cell area
     - 10,867 um2
     - 10,733 um2
   * - mutants
     - survivors 17 and 31
     - survivor 17
   * - record
     - 31 of 31
     - 29 of 31, the outline's two areas

Mutant 31 was caught by the extended ``stalls`` run. The drc check ran its deck on 72 of the
die's 360 windows, and the SRAM has no layout, so LVS and DRC take it as its LEF pins. The
hold slack of +8.1 ps leaves little of the 4 to 6 ps by which flat timing at the top can read
worse than the block alone.
