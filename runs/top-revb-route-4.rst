top-revb-route-4
================

Revision B's top rebuilt on main, 8 threads, from revision A's final layout of run
top-route-14 and with the M6 pairs of run top-revb-grid-1: the frozen netlist, floorplan,
grid, placement, clock tree with buffered outputs and the held north buffer, routes, the ECO
stage and the final stage. Revision B's repairs keep normal effort and swap no pins, so that
its logic stays revision A's. Sign-off's checks followed without the four constraint audits
and the RTL check, and without the bench, coverage and mutation checks, whose RTL has not
changed (``signoff run -j 6 --only lock,design,gatesim,size,equiv,structure,crossings,frozen,
placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,
rebuilt,levels,goals,faults signoff/harq_top_revb.toml``, folder
``build/signoff/top-revb-partial-2``).

The first frozen netlist of this flow kept revision A's north clock buffer, which the flow
now holds from the repairs and the buffer removal then skipped, so the clock tree stage
found no link register on ``clk`` and stopped. The frozen netlist's script now releases held
buffers before it takes buffers out. Revision B of the slice, whose frozen netlist has no held
cells, came out the same.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - run top-revb-route-3
     - this run
   * - placed setup
     - -226.7 ps, TNS -29.6 ns
     - -119.0 ps, TNS -2.3 ns
   * - after the clock tree
     - -
     - -81.5 ps, TNS -1.6 ns
   * - global route, after its repair
     - 4,491 tracks over
     - -155.0 ps, 4,289 tracks over
   * - first detailed route
     - -
     - -102.6 ps, TNS -14.1 ns
   * - route stage
     - 0 violations
     - 17,257 hold buffers, 0 violations
   * - ECO stage
     - none
     - 7 drivers given the strongest cell, 0 violations
   * - final setup
     - -148.1 ps, TNS -87.4 ns
     - -85.6 ps, TNS -14.6 ns
   * - final hold
     - +0.3 ps (fast)
     - +1.6 ps (fast), +9.8 ps (slow)
   * - core port registers against the mean arrival (slow)
     -
     - -25.3 to +23.2 ps

The floorplan check passes on the placed and the final DEF, with 1,370 fixed pins and
revision A's macros at their coordinates and 520 north pins in order.

Sign-off
--------

.. code-block:: text

   PASS  lock, placement, structure, grid, design, crossings, equiv, frozen, gatesim, macros,
         lvs, power, parasitics, corners, ir, routing, drc
   FAIL  levels       fail harq_slice: no run of its own has judged this GDS
   ERROR goals        this run measured no figure bench_combined_llrs_per_cycle
   OPEN  size         fail cells: 1.2006e+05 cells (at most 1.05e+05)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 7 pins over; worst g_slice[1].u_port.g_west_return[0].g_first.edge_rsp[55]/D
              0.4193 ns (at most 0.32)
         fail slew/func/TT and FF: 1 pin over; u_link.spill_data_inverted[29]/D 0.3359 ns
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.089757 ns, dec_tready to u_rx_deliver.last_taken;
              600 of 81331 endpoints miss, by 10.15 ns in all
         fail hold/func/FF: -0.005073 ns, fill_data[36] to u_link.fill_data_port[36];
              25 endpoints miss
   N/A   rebuilt, antenna

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off item
     - top-revb-signoff-1
     - this run
   * - setup, slow corner
     - -144.4 ps, 1,855 ends, 76.8 ns
     - -89.8 ps, 600 ends, 10.15 ns
   * - hold, fast corner
     - -36.2 ps, 251 fill data inputs
     - -5.1 ps, 25 fill data inputs
   * - port buffers
     - 196 ports fail
     - pass
   * - pins over the slew limit, slow corner
     - 1 (348.5 ps)
     - 7 (419.3 ps)
   * - IR drop
     - VSS 4.76%
     - VSS 0.85%, VDD 0.82%

The ``goals`` error follows from leaving the bench out. ``levels`` fails because the slice's
final stage ran again for the change of its script, and the GDS writer stamps the file with
its time, so the slice's GDS, equal in every shape, is not the one that run
slice-revb-signoff-3 judged. A whole run of the slice on it is needed (Known weaknesses in
the plan).
