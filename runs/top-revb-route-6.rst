top-revb-route-6
================

Revision B of the top, rebuilt by make from revision A's final routed database of run
top-route-18 (its frozen netlist, with the buffers removed and the pin order kept), in the
die 19 rows lower, at 8 threads and normal repair effort. Revision B of the slice is the
layout of run slice-revb-signoff-4, rebuilt on this machine from the committed files.

The first try stopped at the floorplan::

   Error: floorplan.tcl, 80 clock gates: the test enable of clockgate$_6 is neither scan_en nor tied low

Revision A's routed scan enable tree now reaches that clock gate through 16 inverters, and
the floorplan script's trace from a test enable back to ``scan_en`` stopped after 16. The
trace now follows up to 64 (commit 96f73f7). Revision A's own floorplan, whose clock gates
all have a tied test enable, is unchanged by it (run top-route-18).

The floorplan check holds revision B to revision A's final layout::

   FIGURE channels_um [11.376, 11.376, 11.52, 11.376, 11.376]
   FIGURE slvt_pct 12.6
   FIGURE fixed_pins_compared 1370
   FIGURE north_pins_compared 520
   FLOORPLAN PASS top build/top_revb/final.def

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-revb-route-5
     - top-revb-route-6
   * - placed setup, slow (TNS)
     - -343.6 ps
     - -179.2 ps (-4.46 ns)
   * - tree stage setup (TNS)
     - not recorded
     - -102.6 ps (-11.1 ns)
   * - global route setup (TNS)
     - -159.4 ps
     - -168.1 ps (-45.7 ns)
   * - global route hold, slow and fast
     - not recorded
     - -38.6, -32.7 ps
   * - tracks over capacity
     - 2,868
     - 3,491
   * - final setup, slow (TNS)
     - -106.3 ps (-31.1 ns)
     - -120.0 ps (-21.35 ns)
   * - final hold, slow and fast
     - +2.2 ps (fast)
     - +20.5, +1.7 ps
   * - port registers' mean arrival and spread, slow
     - not recorded
     - 588.1 ps, -33.0 to +54.4 ps
   * - cell area
     - 170,907 um2
     - 170,762 um2

The detailed route ended with no violation. The worst routed paths are the dematcher's row
queue flags into the clock gates of its request entries, its input stage and its pass stage
(-120.0 to -113.3 ps), and into the request registers (-114.3 ps), the same class as in
revision A but missed by more, since revision B's repairs keep normal effort.

.. code-block:: text

   -120.0 u_rx_dematch.g_queue[1].u_queue.slice[1]$_DFF_P_ -> u_rx_dematch.g_request[1].g_entry[0].u_gate.u_gate
   -117.1 u_rx_dematch.g_queue[1].u_queue.valid[0]$_SDFF_PP0_ -> u_rx_dematch.u_input.u_out_gate.u_gate
   -116.8 u_rx_dematch.g_queue[3].u_queue.valid[0]$_SDFF_PP0_ -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -114.3 u_rx_dematch.g_queue[5].u_queue.slice[1]$_DFF_P_ -> u_rx_dematch.g_request[1].request_n[144]$_DFF_P_
   -89.5 u_rx_deliver.took[0]$_SDFF_PP0_ -> u_rx_deliver.g_head[2].u_gate.u_gate

Sign-off
--------

Sign-off ran on this layout (top-revb-partial-5, 6 jobs, with ``--record``) without the
constraint audits and the mutants, as for revision A (run top-route-18), after both slices'
whole runs on the same RTL (runs slice-signoff-11 and slice-revb-signoff-5). A first try at
4 jobs beside the landing checks (run ci-030f840) was stopped by our memory guard with 1 GB
left, after its bench check.

.. code-block:: text

   OPEN  size         1 of 2 items passed
         fail cells: 1.1967e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
   FAIL  electrical   9 of 13 items passed
         fail slew/func/SS: 1 pins over; worst u_link.spill_data_inverted[233]$_DFF_P_/D 0.3364 ns (at most 0.32)
         fail slew/func/TT: 1 pins over; worst u_link.spill_data_inverted[233]$_DFF_P_/D 0.3205 ns (at most 0.32)
   OPEN  slack        38 of 42 items passed
         fail setup/func/SS: -0.12627 ns (at least 0), u_rx_dematch.g_queue[4].u_queue.slice[1]$_DFF_P_/QN
              to u_rx_dematch.g_request[1].g_entry[0].u_gate.u_gate/ENA; 721 of 80543 endpoints miss, by 14.13 ns in all
         fail output_setup/func/SS: -0.029686 ns (at least 0), u_rx_deliver.out_soft_n[204]$_DFFE_PP_/QN to dec_tdata[306];
              24 of 831 endpoints miss
         fail hold/func/FF: -0.006429 ns (at least 0), dm_tdata[166] to u_rx_dematch.u_input.out_data_n[138]$_DFF_P_/D;
              15 of 80541 endpoints miss
   PASS  lock, design, bench, coverage, gatesim, equiv, rtl, structure, crossings, frozen,
         placement, macros, grid, power, ir (1.25%), lvs, corners, parasitics, routing
   PASS  drc          3 of 3 items passed, 4564 s
   PASS  levels       1 of 1 items passed
   PASS  goals        3 of 3 items passed
   SIGNOFF FAIL harq_top_revb (not signed off): 22 passed; failed: electrical; open: size, slack; ...

The electrical check failed rather than stayed open, because revision B's row had been taken
out after run top-revb-route-5, which had no pin over the limit. The row is back with this
pin (``harq_top_revb:electrical``).
