top-revb-route-1
================

The top's revision B from revision A's final layout of run top-route-7 to its GDS
(``make top-revb-final``, 6 threads, 12 minutes with the slice's revision B), on the RTL of
commit 06e695b. The slices are revision B's, rebuilt from revision A's final slice in the
same make. Its build folder went with the previous machine before its sign-off ran; run
top-revb-route-2 rebuilt it.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-7 (revision A)
     - top-revb-route-1
   * - placed setup, slow
     - -109.3 ps, TNS -2.1 ns
     - -226.7 ps, TNS -29.6 ns
   * - setup after the clock tree, slow
     - -145.1 ps
     - -138.7 ps
   * - global route overflow
     - 4,117
     - 5,588
   * - detailed route
     - 0 violations
     - 0 violations
   * - final setup, slow
     - -162.2 ps, TNS -117.2 ns
     - -169.6 ps, TNS -181.0 ns
   * - final hold, fast
     - +1.3 ps
     - +1.2 ps
   * - north branch on the first extraction
     - 79.7 ps early, three delay buffers
     - 29.0 ps early, one delay buffer
   * - core port registers against the mean arrival, slow
     - -21.9 to +27.5 ps
     - -25.1 to +44.3 ps

The placement starts from revision A's final cells, which carry revision A's repair and
hold cells, so its placed figures count those. The floorplan check of the final DEF against
revision A's passes: 1,370 west, east and south pins at their coordinates, 520 north pins in
their order, 41 chains, 14.2% SLVT cells.
