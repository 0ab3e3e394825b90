top-revb-route-5
================

Revision B of both levels against revision A, on this session's layouts. Revision B of the
top was rebuilt by make from revision A's final routed database of run top-route-17 (its
frozen netlist, with the buffers removed and the pin order kept), in a die 19 rows lower, at
8 threads and normal repair effort. Revision B of the slice is the layout of run
slice-revb-signoff-3, signed off again on its GDS without time stamps (run
slice-revb-signoff-4). No RTL or script of revision A was changed for revision B, and no
patch in ``eco/`` was needed.

The project's floorplan check holds revision B's top to revision A's final layout: 1,370
west, east and south pins at revision A's coordinates, the 520 north pins in revision A's
order, and every channel at most 11.52 um::

   FIGURE fixed_pins_compared 1370
   FIGURE north_pins_compared 520
   FLOORPLAN PASS top final.def

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - figure
     - revision A
     - revision B
     - what the cut cost
   * - slice die
     - 179.71 x 199.26 um
     - 179.71 x 194.13 um
     - 2.6% of the area
   * - slice utilization, routed
     - 62.0% (run slice-route-3)
     - 63.2% (run slice-revb-1)
     - 1.2 points, limit 66%
   * - slice setup and hold at sign-off
     - +22.4 ps, +8.1 ps (fast)
     - +15.8 ps, +10.7 ps (fast)
     - 6.6 ps of setup
   * - slice sign-off
     - SIGNOFF PASS (slice-signoff-9)
     - SIGNOFF PASS (slice-revb-signoff-4)
     - none
   * - top die
     - 775.87 x 276.21 um
     - 775.87 x 271.08 um
     - 1.9% of the area
   * - top cell area at the final stage
     - 174,878 um2 (82%)
     - 170,907 um2 (81%)
     - 
   * - top setup, slow corner (TNS)
     - -59.2 ps (-0.76 ns)
     - -106.3 ps (-31.1 ns)
     - 47.1 ps, 30.3 ns
   * - top setup, fast corner
     - +136.2 ps
     - +81.8 ps
     - 
   * - top hold, slow and fast
     - +20.4 ps, +9.5 ps
     - +11.6 ps, +2.2 ps
     - 7.3 ps at the fast corner
   * - port registers' mean arrival, slow and fast
     - 573.5 ps, 348.0 ps
     - 549.6 ps, 328.2 ps
     - 
   * - SLVT share of the top's cells
     - 25.4%
     - 12.5%
     - 
   * - router violations
     - 0
     - 0
     - 
   * - pin moves on the fixed edges
     - -
     - 0 of 1,370
     - 
   * - top IR drop at sign-off
     - 1.21%
     - 1.25%
     - 0.04 points
   * - top LVS at sign-off
     - passes (this layout)
     - not run on this layout; passed on run top-revb-route-4's
     - 
   * - top DRC deck
     - not run on this layout; passed on run top-route-14's
     - not run on this layout; passed on run top-revb-route-4's
     - 

Revision B's top places at -343.6 ps, reads -101.2 ps after its clock tree and -159.4 ps at
the global route (2,868 tracks over the reduced capacity). Its repairs run at normal effort,
because the high effort of revision A's stages rebuilds logic, which the frozen netlist does
not allow, so revision B misses by more than revision A. Its worst paths are the decoder's
data outputs from the delivery engine's output register, and the dematcher's clock gate
enables as in revision A.

Sign-off
--------

Sign-off ran on revision B's top without the constraint audits, the DRC deck, LVS, routing
and the function checks, with 3 jobs beside the slice's whole run (top-revb-partial-3). An
earlier try was stopped by the memory guard when two sign-off runs and CI shared the
machine. It reads::

   PASS  frozen       3 of 3 items passed, 456 s
   FAIL  electrical   13 of 14 items passed, 2116 s
         fail pending/*: nothing fails under the pending row harq_top_revb:electrical: remove the row
   OPEN  slack        38 of 42 items passed, 2132 s
         fail setup/func/SS: -0.11006 ns (at least 0), u_rx_dematch.g_queue[7].u_queue.slice[1]$_DFF_P_/QN
              to u_rx_dematch.g_request[1].request_n[198]$_DFF_P_/D; 1143 of 80508 endpoints miss, by 20.11 ns in all
         fail output_setup/func/SS: -0.036924 ns (at least 0), u_rx_deliver.out_soft_n[242]$_DFFE_PP_/QN to dec_tdata[362]
         fail hold/func/FF: -0.005484 ns (at least 0), dm_tdata[143] to u_rx_dematch.u_input.out_data_n[118]$_DFF_P_/D
   FAIL  rtl          7 of 8 items passed, 2137 s
         fail pending/*: nothing fails under the pending row harq_top_revb:rtl: remove the row

The IR check passes with 1.25% of drop (1.21% in revision A, run top-route-17), and the
levels check passes on the slice's revision B signed off in run slice-revb-signoff-4.
Revision B now has no pin over the slew limit, and its RTL check passes as revision A's does,
so both open rows go. Its setup miss is larger than revision A's (-110.1 against -61.9 ps)
and its hold miss is on demapper inputs (-5.5 ps on 17).
