ci-a338ada
==========

The landing checks on a clean clone of commit a338ada, with an empty home folder, at the
default 8 threads a flow step. The run took 36 minutes and ended with ``ci: 38 passed, 3
listed in signoff/pending, 0 failed``. The listed steps are ``slack_top``, ``lint_top`` and
``unit_rx``.

This is the first CI run that takes the top through its detailed route. From the clean
clone the top's final DEF came out the same byte for byte as that of run top-route-5, with
119,610 synthesized cells, -120.3 ps of setup at the slow corner and +0.6 ps of hold at the
fast one.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - ``route_top`` (263 s)
     - clock tree, global and detailed route and final stage, no router violation, GDS
       with the slices drawn
   * - ``equiv_top`` (63 s)
     - the routed netlist proved equal to the RTL
   * - ``xcheck_top``, ``xcheck_case_top``
     - no control output unknown after reset; the broken reset caught
   * - ``function_top`` (891 s)
     - lock, design, bench, coverage and mutants pass; 26 of 30 mutants caught
   * - ``route_slice_revb``, ``floorplan_top_revb``, ``floorplan_revb_case``
     - revision B of the slice routed and held to revision A's pins; the top's revision B
       placed with its pins held; a moved pin and swapped north pins caught
   * - ``unit_top_smoke`` (4 s)
     - the smoke bench passes at seeds 1 and 2

The later commits of this landing change documents and the open list only.
