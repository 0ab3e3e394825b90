top-revb-route-2
================

Revision B of both levels rebuilt on this machine from revision A's final layouts of commit
dd1f787 (``make top-revb-final``, 4 threads, beside the top's whole sign-off run
top-signoff-5), since the build folder of run top-revb-route-1 went with the previous
machine. Revision A's layouts were those of run top-route-7 again.

Every figure of the top's stage reports equals run top-revb-route-1's, which ran with 6
threads:

.. list-table::
   :header-rows: 1

   * - figure (slow corner unless named)
     - top-revb-route-2
   * - placed setup
     - -226.7 ps, TNS -29.6 ns
   * - after the clock tree
     - -138.7 ps, hold +1.7 ps (fast)
   * - global route
     - -246.9 ps, hold -42.8 ps (fast) before the route stage's repair
   * - detailed route
     - 0 violations
   * - final setup
     - -169.6 ps, TNS -181.0 ns
   * - final hold
     - +5.5 ps (slow), +1.2 ps (fast)
   * - core port registers against the mean arrival
     - -25.1 to +44.3 ps (slow), -20.5 to +34.9 ps (fast)

The slice's revision B gives +14.4 ps of setup and +12.4 ps of hold at the fast corner in
its final stage, with no router violation.

Floorplan checks
----------------

``make slice-revb-check-final`` and the new ``make top-revb-check-final`` both pass. The
top's check compares the final DEF with revision A's final DEF:

.. code-block:: text

   FIGURE channels_um [11.376, 11.376, 11.52, 11.376, 11.376]
   FIGURE slvt_pct 14.19
   FIGURE scan_chains 41
   FIGURE fixed_pins_compared 1370
   FIGURE north_pins_compared 520
   FLOORPLAN PASS top build/top_revb/final.def

The slice's check reads 63.17% utilization, 5.58% SLVT cells, 8 chains and 680 fixed pins
at their coordinates.

Flat timing
-----------

``make flat-timing-revb`` is new in this run. It times revision B's top with the slice's
revision B netlist and SPEF in each of the four copies, one session a mode and corner, as
``make flat-timing`` does for revision A. It fails on negative slack:

.. list-table::
   :header-rows: 1

   * - figure
     - revision A (same run, ``make flat-timing``)
     - revision B
   * - setup, func, slow
     - -184.2 ps
     - -169.6 ps
   * - hold, slow
     - -6.6 ps
     - -2.8 ps
   * - hold, fast
     - -11.8 ps
     - -15.6 ps
   * - setup through a slice's pins, slow, worst copy
     - -5.1 ps (slice 3)
     - -19.6 ps (slice 0)
   * - hold inside a slice, fast
     - +9.6 ps
     - +12.4 ps
   * - hold through a slice's pins, fast, worst copy
     - +16.0 ps
     - +9.0 ps

The setup misses are the top's own paths, which its stage reports show as well. The hold
misses are on demapper input ports, as in revision A. Both are on the open list.
