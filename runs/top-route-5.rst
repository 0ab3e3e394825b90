top-route-5
===========

The top from synthesis to its GDS (``make top-final``, 12 threads, 7 minutes from synthesis)
on the RTL of commit 4a89c0a, which brings the rate matcher's two landings a cycle, the
delivery engine's registered ring reads, the link's band stage for spill beats, the
dematcher's and slice ports' inverted storage and clock gates, and the reset of the two
``tlast`` outputs. The scripts are those of run top-route-4 with the relay boxes of commit
0c37930. The slice is that of run slice-route-3, rebuilt from the same scripts.

Relay registers
---------------

The first placement of this RTL without the relay boxes (commit 3c373e9) left single hops of
up to 706 um between a slice port's edge register and its next relay, all wire and
buffers:

.. code-block:: text

   g_slice[3].u_port  -157.7 ps  edge_rsp[21] -> band_dl_rsp[287], logic/buffer/wire 0.0/484.0/207.7 ps, 706.66 um
   g_slice[0].u_port  -122.1 ps  edge_rsp[129] -> band_tr_rsp[397], 0.0/398.5/245.3 ps, 442.73 um

The placer had put each chain's relays next to one of its ends. After the first placement,
the flow now holds every relay in a box at its share of the way between the register before
its chain and the loads after it (1,491 relays in 23 boxes 30 um wide). On the same netlist
the placed TNS went from -8.1 to -1.3 ns.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-4 (RTL 29e1c7d)
     - top-route-5
   * - synthesized cells
     - 124,707
     - 119,610
   * - placed setup, slow
     - -135.4 ps
     - -97.4 ps, TNS -1.2 ns
   * - setup after the clock tree, slow
     - -101.4 ps
     - -141.9 ps
   * - detailed route
     - 0 violations
     - 0 violations (24,991 in the first round)
   * - final setup, slow
     - -88.4 ps, TNS -75.5 ns
     - -120.3 ps, TNS -31.0 ns
   * - final hold, fast
     - +6.0 ps
     - +0.6 ps
   * - SLVT share, channels
     - -
     - 14.9%, 11.38 to 11.52 um

The floorplan check of the final DEF passes (41 chains). The worst final paths run from the
demapper pins into the dematcher's input registers:

.. code-block:: text

   -120.3 dm_tvalid -> u_rx_dematch.u_input.u_spare_gate.u_gate
   -111.8 dm_tdata[185] -> u_rx_dematch.u_input.out_data_n[152]
   -104.5 u_rx_dematch.g_queue[8].u_queue.slice[2] -> u_rx_dematch.g_queue[2].u_queue.u_back_gate.u_gate
   -103.9 g_slice[0].u_port.cmb_credits[3] -> u_rx_dematch.u_pass_gate.u_gate

On the worst of the demapper paths, 310 ps of input delay are followed by 136 ps of the
skid's select logic and by seven hold cells (two at the pin and five in front of the
register, 222 ps in all), and the capture register's clock arrives 80 ps before that of the
register from which the input budget counts. The five hold cells in front of the register
serve the short path from the skid copy as well, whose register sits on another clock gate's
branch. The next family is the dematcher's clock gate enables, which must beat the insertion
delay of their own branch. Both are the next work: hold repair that keeps off the port paths
(for example a skid copy on the same gated branch as the output register), and gate enables
computed a cycle earlier. The whole sign-off of this database is run top-signoff-2.
