top-route-14
============

The top rebuilt on main from its placement to GDS with the flow of run top-route-13 (high
repair effort in revision A, every output buffered, the north clock buffer held, and the ECO
stage), 8 threads, followed by sign-off's checks on the routed layout without the four
constraint audits and the RTL check, which time out or run out of memory at this size, and
without the bench, coverage and mutation checks, whose RTL has not changed since run
top-signoff-5 (``signoff run -j 8 --only lock,design,gatesim,size,equiv,structure,crossings,
placement,macros,grid,routing,antenna,power,ir,drc,lvs,corners,parasitics,slack,electrical,
rebuilt,levels,goals,faults signoff/harq_top.toml``, folder ``build/signoff/top-partial-1``).

The slice's final stage ran again for the change of the final stage's script, and its DEF,
netlist, SPEF, LEF and timing views came out the same byte for byte, as did revision B's.

Flow
----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - run top-route-7
     - this run
   * - placed setup
     - -109.3 ps, TNS -2.1 ns
     - +3.1 ps, TNS 0
   * - after the clock tree
     - -145.1 ps
     - -52.5 ps, TNS -0.3 ns
   * - global route, after its repair
     - -214.8 ps, 4,481 tracks over
     - -355.8 ps, 6,442 tracks over
   * - route stage
     - 15,732 hold buffers
     - 17,112 hold buffers, 0 violations
   * - ECO stage
     - none
     - 48 drivers given the strongest cell, 0 violations
   * - final setup
     - -162.2 ps, TNS -117.2 ns
     - -169.7 ps, TNS -14.6 ns
   * - final hold
     - +1.3 ps (fast)
     - +1.1 ps (fast), +9.5 ps (slow)
   * - core port registers against the mean arrival (slow)
     - -25.1 to +44.3 ps
     - -15.6 to +24.1 ps
   * - cell area after the final stage
     - 174,143 um2
     - 175,036 um2
   * - SLVT share of cells (floorplan check on the final DEF)
     - 14.1%
     - 27.6%

The figures are those of run top-route-13's third ECO, which ran at 6 threads: the ECO
changes cells in place, so the thread count did not change its result.

Sign-off
--------

.. code-block:: text

   PASS  lock, placement, structure, design, grid, equiv, crossings, gatesim, lvs, macros,
         parasitics, power, corners, ir
   OPEN  size         fail cells: 1.2006e+05 cells (at most 1.05e+05)
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 19 pins over; worst load_slew50411/A 0.6073 ns (at most 0.32),
              _137690_/A 0.5578 ns
   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.16394 ns, g_slice[0].u_port.g_east_return[0].g_first.edge_rsp[131]
              to g_slice[0].u_port.band_tr_rsp[399]; 461 of 81331 endpoints miss, by 9.705 ns in all
         fail setup/func/TT: -0.003843 ns, the same path; 1 endpoint misses
         fail hold/func/FF: -0.006791 ns, dm_tdata[180] to u_rx_dematch.u_input.out_data_n[150];
              28 endpoints miss, by 0.06177 ns in all
   N/A   rebuilt, antenna

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off item
     - top-signoff-5
     - this run
   * - setup, slow corner
     - -159.7 ps, 1,969 ends, 79.6 ns
     - -163.9 ps, 461 ends, 9.7 ns
   * - output setup
     - -85.2 ps at 260 of 831 outputs
     - pass
   * - hold, fast corner
     - -5.3 ps, 24 demapper inputs
     - -6.8 ps, 28 demapper inputs
   * - port buffers
     - 87 ports fail
     - pass
   * - pins over the slew limit, slow corner
     - 5 (worst 386 ps)
     - 19 (worst 607 ps)

Most of the slew pins are inputs of the route stage's slew buffers (``load_slew436*``) on the
return wires from the slice edges down to the band. Their drivers are already a ``BUFx12f``
or an ``INVx13`` after the ECO, so the wire itself is too long for one stage, and a buffer
part way along would have to stand in the band beside the slice.

The first sign-off run was stopped at 09:20 by this session's own memory watch, before its
DRC, routing, levels and goals checks ended. Those ran again in their own run (folder
``build/signoff/top-partial-2``): DRC, routing and levels pass (levels after the slice's
whole run on its rebuilt GDS, ``SIGNOFF PASS``, 28 checks passed), and goals reports an error
because the bench was left out. Revision B's slice has not had a whole run on its rebuilt
GDS, so revision B's levels check stays failed.
