top-revb-route-7
================

Revision B of the top, rebuilt by make from revision A's final routed database of run
top-route-19 (its frozen netlist, with the buffers removed and the pin order kept), in the
die 19 rows lower, at 8 threads and normal repair effort, on the slice layout of run
slice-revb-signoff-5. The whole run took 18 minutes.

The floorplan check holds revision B to revision A's final layout::

   FIGURE channels_um [11.376, 11.376, 11.52, 11.376, 11.376]
   FIGURE slvt_pct 12.95
   FIGURE scan_chains 41
   FIGURE fixed_pins_compared 1370
   FIGURE north_pins_compared 520
   FLOORPLAN PASS top build/top_revb/final.def

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-revb-route-6
     - top-revb-route-7
   * - placed setup, slow (TNS)
     - -179.2 ps (-4.46 ns)
     - -204.0 ps (-15.04 ns)
   * - tree stage setup (TNS)
     - -102.6 ps (-11.1 ns)
     - -100.0 ps (-13.10 ns)
   * - global route setup (TNS)
     - -168.1 ps (-45.7 ns)
     - -149.2 ps (-71.5 ns)
   * - global route hold, slow and fast
     - -38.6, -32.7 ps
     - -34.0, -70.6 ps
   * - tracks over capacity (after repair)
     - 3,491
     - 5,825
   * - final setup, slow (TNS)
     - -120.0 ps (-21.35 ns)
     - -109.7 ps (-24.16 ns)
   * - final hold, slow and fast
     - +20.5, +1.7 ps
     - +10.6, +4.7 ps
   * - port registers' mean arrival and spread, slow
     - 588.1 ps, -33.0 to +54.4 ps
     - 623.7 ps, -23.4 to +33.7 ps
   * - cell area
     - 170,762 um2
     - 171,060 um2

The detailed route ended with no violation. The worst routed paths are again the dematcher's
row queue flags and pass plan into the clock gates of its input stage, its request entries
and its pass stage.

.. code-block:: text

   -109.7 u_rx_dematch.plan[19]$_DFF_P_ -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -100.5 u_rx_dematch.g_queue[2].u_queue.back_slice_n[1]$_DFF_P_ -> u_rx_dematch.g_request[1].g_entry[0].u_gate.u_gate
   -96.7 u_rx_dematch.u_input.out_data_n[329]$_DFF_P_ -> u_rx_dematch.u_pass_gate.u_gate
   -92.8 u_rx_dematch.ahead[7]$_SDFF_PP0_ -> u_rx_dematch.g_queue[9].u_queue.u_back_gate.u_gate
   -90.4 u_rx_dematch.g_queue[8].u_queue.full$_SDFF_PP0_ -> u_rx_dematch.g_request[3].g_entry[0].u_gate.u_gate

Sign-off
--------

Sign-off ran on this layout (top-revb-partial-6, 6 jobs, with ``--record``, 74 minutes) without the
constraint audits and the mutants, as for revision A (run top-route-19), after both slices'
whole runs on the same RTL (runs slice-signoff-12 and slice-revb-signoff-6). A first try at
3 jobs beside revision A's sign-off was stopped by our memory guard with 1 GB left, nine
minutes in.

.. code-block:: text

   OPEN  size         1 of 2 items passed
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_link.spill_data_inverted[50]$_DFF_P_/D 0.3466 ns (at most 0.32)
         fail slew/func/FF: 1 pins over; worst u_link.spill_data_inverted[50]$_DFF_P_/D 0.3228 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.10841 ns (at least 0), u_rx_dematch.plan[19]$_DFF_P_/QN
              to u_rx_dematch.u_input.u_spare_gate.u_gate/ENA; 949 of 80545 endpoints miss, by 16.76 ns in all
         fail output_setup/func/SS: -0.005557 ns (at least 0), u_rx_deliver.out_soft_n[192]$_DFFE_PP_/QN to dec_tdata[288];
              1 of 831 endpoints miss
         fail hold/func/FF: -0.00787 ns (at least 0), g_slice[2].u_slice/rsp1_tag[2]
              to g_slice[2].u_port.g_east_return[0].g_first.edge_rsp[130]$_DFF_P_/D; 15 of 80543 endpoints miss
   PASS  lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, frozen,
         placement, macros, grid, power, ir (1.25%), lvs, corners, parasitics, routing
   PASS  drc          3 of 3 items passed, 4422 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PARTIAL harq_top_revb (not signed off): 22 passed; open: size, slack, electrical; ...

The hold misses moved from demapper inputs (run top-revb-route-6) to slice outputs into the
top's registers, the worst into slice 2's first response registers, which sign-off times
through the slice's timing views. Flat timing of both levels (``make flat-timing-revb``)
reads -141.6 ps of setup at the slow corner and -42.5 ps (slow) and -30.7 ps (fast) of hold
on demapper inputs into the dematcher's input register, whose budgets there count from the
mean arrival over every register, the slices' included; hold through the slices' pins is
+5.3 ps or more and inside them +12.4 ps at the fast corner, and setup through their pins
+11.6 ps or more at the slow one.
