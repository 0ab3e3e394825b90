slice-revb-signoff-3
====================

The slice's revision B, whole run ``signoff run -j 14 --record signoff/harq_slice_revb.toml``
on a rebuild of the layout of run top-revb-route-2 from the committed files (commit 29fa110),
alone on the machine, in 29 minutes.

.. code-block:: text

   PASS  lock, placement, grid, size, macros, structure, design, crossings, parasitics,
         electrical, equiv, slack, bench, coverage, corners, frozen, rtl, lvs, exceptions,
         constrained, clocks, sdc, routing, gatesim, drc, mutants, power, ir
         note: survivor 17 (all): rtl/harq_slice_steer.sv:63 (review row M1)
   N/A   record       29 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS harq_slice_revb: 28 passed; not applicable: antenna, rebuilt, levels, goals,
         faults, record

The rebuild gave the same layout figures as run top-revb-route-2. The run wrote the present
bench figures to ``runs/signoff.csv`` in place of those of run slice-revb-1, which came from
the RTL before the rate matcher's rework. The open row for the record check is removed.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - slice-revb-1 (recorded)
     - slice-revb-signoff-3
   * - bench ``workload`` sent bits a cycle
     - 124.7
     - 128
   * - bench ``workload`` combined LLRs a cycle
     - 64
     - 64
   * - setup slack, slow corner
     - +15.8 ps
     - +15.8 ps
   * - hold slack, fast corner
     - +10.7 ps
     - +10.7 ps
   * - power (bench activity)
     - 74.66 mW
     - 74.87 mW

This run is the one that the top's revision B level check reads.
