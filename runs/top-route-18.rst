top-route-18
============

The top on the RTL repairs of commits 53fe6ab to 8de7937 (the dematcher's deadlock on
repeating COMBINEs with a short last word, its STATUS alignment after a one-beat packet, its
row queue's assertion), d0b5468 (a COMBINE's calculation no longer waits for a free combine
slot) and 88b757d (the APB unit's reset crossings), with the flow of run top-route-17 and no
other change, at 8 threads on a new machine of the same kind. Revision B followed from this
run's final netlist (run top-revb-route-6).

Synthesis gives 120,236 cells against 120,887 in run top-route-17. The repairs add a few
registers (about 65 cells in the descriptor unit and 10 registers in the dematcher by unit
synthesis, 4 synchronizer flops in the APB unit); the rest of the difference is synthesis
choosing other structures for the changed logic. The top stays over the specification's
70,000 cells, the size check's 105,000 and the plan's budget of 100,000.

The same stages were run twice from the same synthesized netlist, the second time after
the floorplan script's fix for revision B (commit 96f73f7, which does not change what
revision A's floorplan does). Both gave a final DEF and GDS with the same MD5 sums.

Stages
------

.. code-block:: text

   Design area 170316 um^2 80% utilization.
   worst slack max -244.3
   cts slow setup: worst slack -61.9 ps
   cts fast hold: worst slack 2.2 ps
   [INFO GRT-9010] 1994 gcell edges exceed the adjusted capacity by 2020 tracks; all have free tracks.
   grt slow setup: worst slack -93.7 ps
   grt fast hold: worst slack -0.3 ps
   route violations: 0
   eco: 0 slow drivers
   final slow setup: worst slack -75.6 ps
   final slow hold: worst slack 18.4 ps
   final fast hold: worst slack 5.3 ps
   final setup: tns max -2036.0 ps
   port registers slow: 1949 on clk (76 on other clocks), mean arrival 611.2 ps, from -13.8 to +28.9 ps of it

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-17
     - top-route-18
   * - synthesized cells
     - 120,887
     - 120,236
   * - placed setup, slow (TNS)
     - -299.2 ps
     - -244.3 ps (-0.72 ns)
   * - tree stage setup (TNS)
     - -42.1 ps (-0.50 ns)
     - -61.9 ps (-1.98 ns)
   * - global route setup (TNS)
     - -69.0 ps (-3.9 ns)
     - -93.7 ps (-5.65 ns)
   * - tracks over capacity
     - 2,173
     - 2,020
   * - final setup, slow (TNS)
     - -59.2 ps (-0.76 ns)
     - -75.6 ps (-2.04 ns)
   * - final hold, slow and fast
     - +20.4, +9.5 ps
     - +18.4, +5.3 ps
   * - port registers' mean arrival, slow
     - 573.5 ps
     - 611.2 ps
   * - port registers' spread about it, slow
     - -32.7 to +39.9 ps
     - -13.8 to +28.9 ps
   * - cell area
     - 174,878 um2
     - 175,255 um2
   * - SLVT share of cells (floorplan check)
     - 25.4%
     - 31.53%

The placement's worst path is again slice 3's shared first response register to the first
relay of its return chain (-244.3 ps), which the relay search does not hold (plan, Known
weaknesses). The routed worst paths are the dematcher's clock gate enables, as in run
top-route-17, now led by its pass plan and its row queues' slice flags into the gates of its
input stage (-75.6 and -66.0 ps). The deadlock repair adds a term to the logic that decides
each pass, which lies on these paths. Behind them come ``mod_tready`` into the rate matcher's
output count and gate (-65.4 ps) and demapper data inputs into the input stage (-51.9 ps).
The SLVT share rose to 31.53%, just under the specification's 32%. Where the repairs spent
the extra SLVT cells was not looked into.

.. code-block:: text

   -75.6 u_rx_dematch.plan[15]$_DFF_P_ -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -66.0 u_rx_dematch.g_queue[2].u_queue.slice[1]$_DFF_P_ -> u_rx_dematch.u_input.u_out_gate.u_gate
   -65.4 mod_tready -> u_tx_match.out_count[1]$_SDFF_PP0_
   -63.1 mod_tready -> u_tx_match.u_mod_gate.u_gate
   -62.1 u_rx_dematch.g_queue[2].u_queue.slice[1]$_DFF_P_ -> u_rx_dematch.u_pass_gate.u_gate
   -51.9 dm_tdata[334] -> u_rx_dematch.u_input.out_data_n[278]$_DFF_P_

Sign-off
--------

Sign-off ran on this layout (top-partial-5, 4 jobs, with ``--record``) without the
constraint audits (``clocks``, ``sdc``, ``constrained``, ``exceptions``), which need hours
more than a session at this size (run top-size-1), and without the mutants, which CI runs.
The slice's whole run on the same RTL (run slice-signoff-11) came first, for the levels
check.

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 1.1967e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 1 pins over; worst rebuffer50400/A 0.3515 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed
         fail setup/func/SS: -0.076297 ns (at least 0), u_rx_dematch.g_queue[0].u_queue.valid[0]$_SDFF_PP0_/QN
              to u_rx_dematch.u_input.u_spare_gate.u_gate/ENA; 176 of 80543 endpoints miss, by 2.157 ns in all
         fail hold/func/FF: -0.000227 ns (at least 0), dm_tdata[360] to u_rx_dematch.u_input.out_data_n[300]$_DFF_P_/D;
              1 of 80541 endpoints miss
   PASS  lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, placement,
         macros, grid, routing, power, ir (1.21%), lvs, corners, parasitics
   PASS  drc          3 of 3 items passed, 5630 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   N/A   antenna      the kit has no antenna rules
   SIGNOFF PARTIAL harq_top (not signed off): 21 passed; open: size, slack, electrical; ...
