top-route-20
============

The top on the descriptor unit's start rule of commit e533e81 (a COMBINE also starts without
a free combine slot while the TRANSMIT job register is full and three TRANSMIT jobs are
loaded), with the flow of run top-route-19 and no other change, at 8 threads. Revision B
followed from this run's final netlist (run top-revb-route-8). The whole run, synthesis to
GDS, took 30 minutes.

Synthesis gives 119,986 cells against 119,762 in run top-route-19. The change adds a 4-bit
count and a registered compare; the rest of the difference is synthesis choosing other
structures. The top stays over the specification's 70,000 cells, the size check's 105,000
and the plan's budget of 100,000.

Stages
------

.. code-block:: text

   Design area 170225 um^2 80% utilization.
   worst slack max -139.5
   cts slow setup: worst slack -89.6 ps
   cts fast hold: worst slack 3.6 ps
   [INFO GRT-9010] 1193 gcell edges exceed the adjusted capacity by 1198 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (669.2, 39.9) (671.5, 42.2) um: 117% of what detailed routing can fill; 5.6% of the die is above 100%.
   [INFO GRT-9010] 1888 gcell edges exceed the adjusted capacity by 1890 tracks; all have free tracks.
   grt slow setup: worst slack -134.5 ps
   grt slow hold: worst slack 2.4 ps
   grt fast hold: worst slack -2.6 ps
   route violations: 0
   eco: 0 slow drivers
   eco violations: 0
   final slow setup: worst slack -101.5 ps
   final slow hold: worst slack 25.5 ps
   final fast hold: worst slack 0.2 ps
   final setup: tns max -9227.8 ps
   port registers slow: 1947 on clk (76 on other clocks), mean arrival 574.5 ps, from -33.4 to +49.6 ps of it

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-19
     - top-route-20
   * - synthesized cells
     - 119,762
     - 119,986
   * - placed setup, slow
     - -220.9 ps
     - -139.5 ps (TNS -3.21 ns)
   * - tree stage setup (TNS)
     - -107.7 ps (-2.50 ns)
     - -89.6 ps (-2.27 ns)
   * - global route setup (TNS)
     - -158.2 ps (-7.72 ns)
     - -134.5 ps (-27.26 ns)
   * - tracks over capacity (first pass, after repair)
     - 6,831, 6,040
     - 1,198, 1,890
   * - final setup, slow (TNS)
     - -127.0 ps (-4.07 ns)
     - -101.5 ps (-9.23 ns)
   * - final hold, slow and fast
     - +12.7, +4.6 ps
     - +25.5, +0.2 ps
   * - port registers' mean arrival, slow
     - 529.3 ps
     - 574.5 ps
   * - port registers' spread about it, slow
     - -17.7 to +32.4 ps
     - -33.4 to +49.6 ps
   * - cell area
     - 174,733 um2
     - 174,905 um2
   * - SLVT share of cells (floorplan check)
     - 29.27%
     - 27.47%

The floorplan check passes on the final DEF (channels 11.376 to 11.52 um, 41 scan chains).

This placement crowds less than run top-route-19's (1,890 tracks over after repair against
6,040) and its worst setup is 25 ps better, but more endpoints miss. Besides the dematcher's
row queue flags into the clock gates of its input and pass stages, demapper inputs into the
dematcher's input register now miss setup. Their budgets count from the flow's reference
register (``u_desc.rx_rows_inverted[124]``), whose clock the final stage puts 63 ps after the
capture register's at the slow corner (618 against 555 ps) but 69 ps before it at the fast
one (327 against 396 ps). The hold repair at the fast corner added up to seven hold buffers
on these inputs, about 280 ps at the slow corner, which the setup window no longer holds.

.. code-block:: text

   -101.5 u_rx_dematch.g_queue[0].u_queue.full$_SDFF_PP0_ -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -97.9 dm_tdata[17] -> u_rx_dematch.u_input.spare_data[12]$_DFF_P_
   -97.6 u_rx_dematch.g_queue[0].u_queue.full$_SDFF_PP0_ -> u_rx_dematch.u_input.u_out_gate.u_gate
   -97.4 dm_tdata[191] -> u_rx_dematch.u_input.out_data_n[157]$_DFF_P_
   -90.2 u_rx_dematch.g_queue[3].u_queue.slice[2]$_DFF_P_ -> u_rx_dematch.u_pass_gate.u_gate

Sign-off
--------

Sign-off ran on this layout (top-partial-7, 6 jobs, with ``--record``, 67 minutes) without
the constraint audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``), which need
hours more than a session at this size (run top-size-1), and without the mutants, which CI
runs. Both slices' whole runs on the same RTL came first (runs slice-signoff-13 and
slice-revb-signoff-7), for the levels check.

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 1.1942e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_link.spill_data_inverted[34]$_DFF_P_/D 0.3641 ns (at most 0.32),
              u_link.spill_data_inverted[170]$_DFF_P_/D 0.3573 ns (at most 0.32)
         (the same two pins at every corner in both modes, 0.343 ns at the fast one)
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.097151 ns (at least 0), u_rx_dematch.g_queue[0].u_queue.full$_SDFF_PP0_/QN
              to u_rx_dematch.u_input.u_spare_gate.u_gate/ENA; 275 of 80555 endpoints miss, by 6.056 ns in all
         fail hold/func/FF: -0.013099 ns (at least 0), dm_tdata[375] to u_rx_dematch.u_input.spare_data[313]$_DFF_P_/D;
              105 of 80553 endpoints miss, by 0.4756 ns in all
   PASS  lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, placement,
         macros, grid, routing, power, ir (1.21%), lvs, corners, parasitics
   PASS  drc          3 of 3 items passed, 3998 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PARTIAL harq_top (not signed off): 21 passed; open: size, slack, electrical; ...

Sign-off counts 119,419 logic cells, buffers and ties aside, and 399.4 mW; IR drop 1.21%.

The hold misses moved from the fill link's inputs (run top-route-19) to demapper inputs into
the dematcher's input register. Sign-off's reference register for the budgets
(``u_rx_dematch.cursor[131]``) has its clock at 333.7 ps at the fast corner and the capture
register at 415.4 ps, so the inputs need more hold than the flow's final stage, whose
reference sits elsewhere, left them (it read +0.2 ps). The two slew pins are spill beat
registers in the rows above the slices; the dematcher's scan enables are no longer over.

Flat timing of both levels (``make flat-timing``) reads -101.5 ps of setup at the slow corner,
-14.2 ps of hold at the slow corner (``enc_tdata[4]`` into the encoder write engine's skid
register) and -21.6 ps at the fast one (``dm_tdata[375]`` into the dematcher's input
register); inside the slices +18.5 ps (slow) and +9.6 ps (fast) of hold, through their pins
+15.2 ps or more of hold at the fast corner and +45.9 ps or more of setup at the slow one.
