top-revb-route-8
================

Revision B of the top, rebuilt by make from revision A's final routed database of run
top-route-20 (its frozen netlist, with the buffers removed and the pin order kept), in the
die 19 rows lower, at 8 threads and normal repair effort, on the slice layout of run
slice-revb-signoff-5 (unchanged since). The whole run took 9 minutes.

The floorplan check holds revision B to revision A's final layout::

   FIGURE channels_um [11.376, 11.376, 11.52, 11.376, 11.376]
   FIGURE slvt_pct 14.06
   FIGURE scan_chains 41
   FIGURE fixed_pins_compared 1370
   FIGURE north_pins_compared 520
   FLOORPLAN PASS top build/top_revb/final.def

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-revb-route-7
     - top-revb-route-8
   * - placed setup, slow (TNS)
     - -204.0 ps (-15.04 ns)
     - -247.7 ps (-9.07 ns)
   * - tree stage setup (TNS)
     - -100.0 ps (-13.10 ns)
     - -151.9 ps (-20.82 ns)
   * - global route setup (TNS)
     - -149.2 ps (-71.5 ns)
     - -194.9 ps (-96.2 ns)
   * - global route hold, slow and fast
     - -34.0, -70.6 ps
     - -56.0, -51.2 ps
   * - tracks over capacity (after repair)
     - 5,825
     - 2,801
   * - final setup, slow (TNS)
     - -109.7 ps (-24.16 ns)
     - -127.2 ps (-30.32 ns)
   * - final hold, slow and fast
     - +10.6, +4.7 ps
     - +18.4, +0.2 ps
   * - port registers' mean arrival and spread, slow
     - 623.7 ps, -23.4 to +33.7 ps
     - 603.5 ps, -34.5 to +43.0 ps
   * - cell area
     - 171,060 um2
     - 170,538 um2

The detailed route ended with no violation. The worst routed paths are again the dematcher's
row queue flags into the clock gates of its input stage, its request entries and its other
queues. The decoder data outputs from the delivery's output register now miss too (worst
-114.2 ps on ``dec_tdata[325]``): that register's clock arrives 118 ps after the mean at
the slow corner, and its nets to the ports pass four repair buffers.

.. code-block:: text

   -127.2 u_rx_dematch.g_queue[1].u_queue.valid[0]$_SDFF_PP0_ -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -126.9 u_rx_dematch.g_queue[1].u_queue.valid[0]$_SDFF_PP0_ -> u_rx_dematch.u_input.u_out_gate.u_gate
   -122.1 u_rx_dematch.g_queue[0].u_queue.slice[1]$_DFF_P_ -> u_rx_dematch.g_request[1].g_entry[1].u_gate.u_gate
   -119.5 u_rx_dematch.g_queue[5].u_queue.full$_SDFF_PP0_ -> u_rx_dematch.g_request[2].g_entry[1].u_gate.u_gate
   -114.2 u_rx_deliver.out_soft_n[217]$_DFFE_PP_ -> dec_tdata[325]

Sign-off
--------

Sign-off ran on this layout (top-revb-partial-7, 6 jobs, with ``--record``, 67 minutes) without the
constraint audits and the mutants, as for revision A (run top-route-20), after both slices'
whole runs on the same RTL (runs slice-signoff-13 and slice-revb-signoff-7) and revision A's
sign-off.

.. code-block:: text

   OPEN  size         1 of 2 items passed
   OPEN  electrical   11 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer38212/A 0.3304 ns (at most 0.32)
         fail slew/shift/SS: 1 pins over; worst rebuffer38212/A 0.3304 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.12085 ns (at least 0), u_rx_dematch.g_queue[4].u_queue.slice[0]$_DFF_P_/QN
              to u_rx_dematch.u_input.u_out_gate.u_gate/ENA; 915 of 80555 endpoints miss, by 22.33 ns in all
         fail output_setup/func/SS: -0.079325 ns (at least 0), u_rx_deliver.out_soft_n[217]$_DFFE_PP_/QN to dec_tdata[325];
              10 of 831 endpoints miss, by 0.23 ns in all
         fail hold/func/FF: -0.004631 ns (at least 0), dm_tdata[136] to u_rx_dematch.u_input.out_data_n[112]$_DFF_P_/D;
              16 of 80553 endpoints miss, by 0.03197 ns in all
   PASS  lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, frozen,
         placement, macros, grid, power, ir (1.25%), lvs, corners, parasitics, routing
   PASS  drc          3 of 3 items passed, 4022 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PARTIAL harq_top_revb (not signed off): 22 passed; open: size, slack, electrical; ...

Sign-off counts 119,419 logic cells and 398.9 mW. The slew pin is the input of a repair
inverter behind slice 1's first response register ``edge_rsp[88]`` (slow corner only). The
hold misses are demapper inputs into the dematcher's input register, as in revision A (run
top-route-20); the output setup misses are the decoder data outputs that the flow's final
stage also read (worst -114.2 ps there).

Flat timing of both levels (``make flat-timing-revb``) reads -197.8 ps of setup at the slow
corner, on decoder data outputs from the delivery's output register (``dec_tdata[325]``),
whose budgets count from the mean arrival over every register, the slices' included, and
-16.4 ps (slow, ``dm_tdata[360]`` into the dematcher's input register) and -29.3 ps (fast,
``fill_data[61]`` into the fill link's port register) of hold. Inside the slices hold is
+28.9 ps (slow) and +12.4 ps (fast); through their pins hold is +0.6 ps or more at the fast
corner (slice 1) and setup +6.2 ps or more at the slow one.
