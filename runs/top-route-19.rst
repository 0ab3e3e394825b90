top-route-19
============

The top on the descriptor unit's change of commit 3c6be14 (a COMBINE starts without a free
combine slot only while no TRANSMIT is eligible), with the flow of run top-route-18 and no
other change, at 8 threads. Revision B followed from this run's final netlist (run
top-revb-route-7). The whole run, synthesis to GDS, took 32 minutes.

Synthesis gives 119,762 cells against 120,236 in run top-route-18. The change adds one
register and a few gates; the rest of the difference is synthesis choosing other structures.
The top stays over the specification's 70,000 cells, the size check's 105,000 and the plan's
budget of 100,000.

Stages
------

.. code-block:: text

   Design area 170329 um^2 80% utilization.
   worst slack max -220.9
   cts slow setup: worst slack -107.7 ps
   cts fast hold: worst slack 1.0 ps
   [INFO GRT-9010] 6600 gcell edges exceed the adjusted capacity by 6831 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (669.2, 23.9) (671.5, 26.2) um: 123% of what detailed routing can fill; 8.1% of the die is above 100%.
   [INFO GRT-9010] 6035 gcell edges exceed the adjusted capacity by 6040 tracks; all have free tracks.
   grt slow setup: worst slack -158.2 ps
   grt slow hold: worst slack -35.1 ps
   grt fast hold: worst slack -28.2 ps
   route violations: 0
   eco: 3 slow drivers
   eco violations: 0
   final slow setup: worst slack -127.0 ps
   final slow hold: worst slack 12.7 ps
   final fast hold: worst slack 4.6 ps
   final setup: tns max -4073.5 ps
   port registers slow: 1946 on clk (76 on other clocks), mean arrival 529.3 ps, from -17.7 to +32.4 ps of it

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-18
     - top-route-19
   * - synthesized cells
     - 120,236
     - 119,762
   * - placed setup, slow
     - -244.3 ps
     - -220.9 ps
   * - tree stage setup (TNS)
     - -61.9 ps (-1.98 ns)
     - -107.7 ps (-2.50 ns)
   * - global route setup (TNS)
     - -93.7 ps (-5.65 ns)
     - -158.2 ps (-7.72 ns)
   * - tracks over capacity (first pass, after repair)
     - 1,317, 2,020
     - 6,831, 6,040
   * - final setup, slow (TNS)
     - -75.6 ps (-2.04 ns)
     - -127.0 ps (-4.07 ns)
   * - final hold, slow and fast
     - +18.4, +5.3 ps
     - +12.7, +4.6 ps
   * - port registers' mean arrival, slow
     - 611.2 ps
     - 529.3 ps
   * - port registers' spread about it, slow
     - -13.8 to +28.9 ps
     - -17.7 to +32.4 ps
   * - cell area
     - 175,255 um2
     - 174,733 um2
   * - SLVT share of cells (floorplan check)
     - 31.53%
     - 29.27%

The floorplan check passes on the final DEF (channels 11.376 to 11.52 um, 41 scan chains).

The netlist changed by a register and a few gates, yet placement came out otherwise: global
routing found three times the tracks over capacity, tightest again at the east end of the
band's south edge, and the tree's insertion delay at the port registers fell by 82 ps. The
worst paths are the same class as in run top-route-18, the dematcher's row queue flags and
pass plan into the clock gates of its input and pass stages, missed by 51 ps more. Why this
placement crowds more was not looked into; no setting was changed to try another.

.. code-block:: text

   -127.0 u_rx_dematch.g_queue[4].u_queue.slice[0]$_DFF_P_ -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -105.0 u_rx_dematch.g_queue[1].u_queue.valid[0]$_SDFF_PP0_ -> u_rx_dematch.u_input.u_out_gate.u_gate
   -97.5 u_rx_dematch.g_queue[4].u_queue.slice[0]$_DFF_P_ -> u_rx_dematch.u_pass_gate.u_gate
   -77.0 u_rx_dematch.g_queue[1].u_queue.valid[0]$_SDFF_PP0_ -> u_rx_dematch.g_row[6].u_open_gate.u_gate
   -71.3 u_rx_dematch.g_queue[5].u_queue.valid[0]$_SDFF_PP0_ -> u_rx_dematch.g_queue[7].u_queue.u_back_gate.u_gate
   -59.0 u_rx_dematch.u_input.out_data_n[163]$_DFF_P_ -> u_rx_dematch.g_queue[0].u_queue.front_data[128]$_DFF_P_

Sign-off
--------

Sign-off ran on this layout (top-partial-6, 4 jobs, with ``--record``, 107 minutes) without the
constraint audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``), which need hours
more than a session at this size (run top-size-1), and without the mutants, which CI runs;
``make signoff-function LEVEL=harq_top`` ran them on the same commit and passed with the
three known survivors (8, 12 and 14, the review's M2, M6 and M3). The slice's whole run on
the same RTL (run slice-signoff-12) came first, for the levels check.

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 1.1929e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 6 pins over; worst u_rx_dematch.g_row[5].u_open_gate.u_gate/SE 0.4885 ns (at most 0.32),
              u_rx_dematch.cut[449]$_DFF_P_/SE 0.4813 ns (at most 0.32)
         fail slew/func/FF: 5 pins over; worst u_link.spill_data_inverted[28]$_DFF_P_/D 0.3605 ns (at most 0.32), ...
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.12833 ns (at least 0), u_rx_dematch.g_queue[1].u_queue.valid[0]$_SDFF_PP0_/QN
              to u_rx_dematch.u_input.u_spare_gate.u_gate/ENA; 161 of 80545 endpoints miss, by 3.024 ns in all
         fail hold/func/FF: -0.020776 ns (at least 0), fill_data[57] to u_link.fill_data_port[57]$_DFF_P_/D;
              141 of 80543 endpoints miss, by 0.9561 ns in all
   PASS  lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, placement,
         macros, grid, routing, power, ir (1.21%), lvs, corners, parasitics
   PASS  drc          3 of 3 items passed, 6365 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF PARTIAL harq_top (not signed off): 21 passed; open: size, slack, electrical; ...

Sign-off counts 119,291 logic cells, buffers and ties aside, and 399.4 mW.

The hold misses are new. The fill link's port registers hang on the tree's north branch, at
397.6 ps at the fast corner against the reference register's 306.4 ps, from which the fill
inputs' budgets count. The flow's final stage timed the same path at +4.6 ps (capture clock
at 361.1 ps, reference at 294.5 ps): sign-off's clock wires on that branch come out slower
at the fast corner, where it uses the same RC rules as at the slow one. The flow's own
hold margin does not cover that difference on this branch. Two of the six slew pins are
scan enables in the dematcher, whose nets the flow's own limit report at the final stage did
not list.

Flat timing of both levels (``make flat-timing``) reads -127.0 ps of setup at the slow
corner, -5.4 ps of hold at the slow corner (``enc_tdata[64]`` into the encoder write engine's
skid register) and -2.2 ps at the fast one (``fill_data[57]`` into its port register);
inside the slices +18.5 ps (slow) and +9.6 ps (fast) of hold, through their pins +12.9 ps
or more of hold and +26.1 ps or more of setup.
