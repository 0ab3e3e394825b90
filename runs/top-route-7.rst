top-route-7
===========

The top from synthesis to its GDS on the RTL of commit 06e695b (port-free clock gate
enables, the slices' assertions waiting for a reset, the rate matcher's check fixed), with
the repairs told to keep every port's buffer (commit ba15a23) and the north branch brought to
the mean clock arrival in the route stage (commit 514b949). The slice is that of run
slice-route-3, rebuilt from the same scripts to the same DEF. Built with 4 to 8 threads in a
scratch folder; its whole sign-off is run top-signoff-3.

North branch
------------

The route stage measured the link registers above the slices on the first extraction and
put three BUFx4 ahead of their branch buffer:

.. code-block:: text

   route: north branch of 521 registers 79.7 ps ahead of the mean arrival
   route: north branch 56.1 ps ahead after 1 delay buffers
   route: north branch 32.2 ps ahead after 2 delay buffers
   route: north branch 8.4 ps ahead after 3 delay buffers

At the final stage the core's port registers stand within -21.9 and +27.5 ps of the mean
arrival at the slow corner, and -19.3 to +25.6 ps at the fast one, where run top-route-5 had
the link's registers 92 ps early. The flow's report now leaves the APB registers out of the
core clock's figure (75 on pclk), which had shown them as 529 ps early.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-5
     - top-route-7
   * - synthesized cells
     - 119,610
     - 120,417
   * - placed setup, slow
     - -97.4 ps, TNS -1.2 ns
     - -109.3 ps, TNS -2.1 ns
   * - setup after the clock tree, slow
     - -141.9 ps, TNS -16.3 ns
     - -145.1 ps, TNS -12.6 ns
   * - global route overflow
     - 2,640
     - 4,117
   * - setup on global routes, slow
     - -206.4 ps, TNS -80.8 ns
     - -214.8 ps, TNS -147.6 ns
   * - detailed route
     - 0 violations
     - 0 violations
   * - final setup, slow
     - -120.3 ps, TNS -31.0 ns
     - -162.2 ps, TNS -117.2 ns
   * - final hold, fast
     - +0.6 ps
     - +1.3 ps
   * - worst clock pin slew, slow
     - 65.1 ps
     - 114.5 ps
   * - hold cells of the route stage
     - 17,295
     - 15,732

Setup is worse. The worst final paths:

.. code-block:: text

   -162.2 g_slice[0].u_port.cmb_credits[0] -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -160.2 g_slice[0].u_port.cmb_credits[3] -> u_rx_dematch.u_input.u_out_gate.u_gate
   -156.1 dm_tdata[161] -> u_rx_dematch.u_input.spare_data[131]
   -153.7 u_link.spill_data_inverted[78] -> spill_data[78]

No input port drives a gate enable any more. The dematcher's accept decision from the slice
ports' credits now leads into the skid's gates, and was reworked after this run (commit
7858de2). The demapper data and the spill outputs carry seven and eight hold cells (about
320 ps at the slow corner) in front of their ports' budgets. A global route of the same
clock tree without the kept port buffers (a scratch run) read -195.2 ps and TNS -116.9 ns
against -214.8 ps and -147.6 ns, so keeping the buffers costs about 30 ns of TNS on global
routes, and the rest of the loss against top-route-5 comes with the new netlist and its
placement. The clock pin slew rose with the new tree at the rate matcher's landing registers
(a BUFx4 leaf driving 12 of them), already at the tree stage in both runs.

Flat timing of both routed levels (``make flat-timing`` on this database and the slice's)
reads -184.2 ps of setup at the slow corner, on the top's own paths, and -6.6 ps (slow) and
-11.8 ps (fast) of hold on demapper inputs into the dematcher's input skid, whose budgets
count from the mean clock arrival over every register, the slices' included. Inside the
slices hold is +9.6 ps at the fast corner and +18.5 ps at the slow one, and through their pins
+15.9 ps at the fast corner.
