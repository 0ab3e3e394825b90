ci-9b451e6
==========

The landing checks on a clean clone of commit 9b451e6, with an empty home folder, at the
default 8 threads a flow step, beside the top's sign-off (run top-signoff-3). The run took
29 minutes and ended with ``ci: 40 passed, 2 listed in signoff/pending, 0 failed``. The
listed steps are ``slack_top`` and ``unit_rx``.

The RTL of this commit is that of commit 06e695b, and the top's final DEF from the clean
clone came out the same byte for byte as that of run top-route-7: -162.2 ps of setup at the
slow corner and +1.3 ps of hold at the fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - ``route_top`` (294 s)
     - clock tree, global and detailed route with the north branch's delay buffers, final
       stage, no router violation
   * - ``equiv_top`` (58 s)
     - the routed netlist proved equal to the RTL
   * - ``function_top`` (685 s)
     - lock, design, bench, coverage and mutants pass; the survivors are mutants 8, 11 and
       13 (review rows M2, M6 and M3), and mutant 22 (M7) is now caught by the smoke bench
   * - ``link_proof`` (30 s)
     - the fill side's proofs and both broken cases
   * - ``lint_top``
     - the whole top lints clean with every warning on and the waivers' reasons
   * - ``route_slice_revb``, ``floorplan_top_revb``
     - revision B of the slice routed and the top's revision B placed, pins held
