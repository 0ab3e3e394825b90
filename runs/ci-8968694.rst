ci-8968694
==========

The landing checks on a clean clone of commit 8968694, with an empty home folder, at the
default 8 threads a flow step. The run took 22 minutes and ended with ``ci: 29 passed, 2
listed in signoff/pending, 0 failed``. The listed steps are the same as in run
``ci-0d23bd8`` (``unit_rx`` and ``slice_utilization``).

The commit adds the top's scan shift test and its broken-copy cases to CI and changes no
RTL, constraint or layout script, so the flow gave the figures of run ``ci-0d23bd8`` again:
124,707 synthesized top cells, placed at -170.5 ps and -60.4 ns, -241.2 ps after the global
route.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - step
     - result
   * - ``scan_shift_top`` (30 s)
     - all 41 chains shift with no wrong bit: 32 slice chains of 2,241 or 2,242 flops, 8
       core chains of 4,647 or 4,648, the APB chain of 72
   * - ``scan_shift_case_top`` (65 s)
     - the scan enable left open on a flop of chain 32, and the scan inputs of chains 32 and
       33 swapped, are both caught
   * - ``scan_shift_case_slice``
     - both broken copies caught on chains 0 and 1, as before

Nothing failed. The top's X check, detailed route and whole sign-off are not in CI.
