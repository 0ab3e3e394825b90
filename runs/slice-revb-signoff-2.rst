slice-revb-signoff-2
====================

The slice's revision B, whole run ``signoff run -j 14 signoff/harq_slice_revb.toml`` on the
layout of run top-revb-route-2, alone on the machine, in 27 minutes. It is the run that the
top's revision B level check reads.

.. code-block:: text

   PASS  lock, placement, grid, size, macros, structure, design, crossings, parasitics,
         electrical, equiv, slack, bench, coverage, corners, frozen, rtl, lvs, exceptions,
         constrained, clocks, sdc, routing, gatesim, drc, mutants, power, ir
         note: survivor 17 (all): rtl/harq_slice_steer.sv:63 (review row M1)
   FAIL  record       28 of 31 items passed
         fail bench_sent_bits_per_cycle: 128, recorded as 124.7 (within 2.49)
         fail bench_txqm_4_qm10_sent_bits_per_cycle: 128, recorded as 121.91 (within 2.44)
         fail bench_window_end_ns: 3355.6, recorded as 3430.1 (within 68.6)
   SIGNOFF FAIL harq_slice_revb (not signed off): 28 passed; failed: record

Every check of the layout, timing and function passes. The record check compares the bench
figures with those that run slice-revb-1 wrote to ``runs/signoff.csv`` on an earlier RTL,
before the rate matcher's rework raised the ``workload`` rate to 128 bits a cycle. The run
was made without ``--record``, so the figures were not refreshed. The next whole run with
``--record`` writes the present figures, and its record check then has the new ones to
compare.
