top-revb-se-1
=============

``signoff run -j 8 --only slack,electrical signoff/harq_top_revb.toml`` on the layout of run
top-revb-route-3, alone on the machine, in 21 minutes, to give the open rows of revision B's
top their figures before its whole run.

.. code-block:: text

   OPEN  electrical   10 of 13 items passed
         fail slew/func/SS: 1 pins over; worst load_slew22697/A 0.3485 ns (at most 0.32)
         fail port_buffers: 196 ports meet logic with no buffer or pad between: apb_pready,
              apb_pslverr, dec_tdata[100], dec_tdata[101], dec_tdata[104] and 191 more
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.14442 ns, u_rx_dematch.pending[228]$_DFFE_PP_/QN to
              u_rx_dematch.pending_remaining[12]$_DFF_P_/D; 1855 of 81331 endpoints miss,
              by 76.75 ns in all
         fail hold/func/TT: -0.01565 ns, fill_data[246] to u_link.fill_data_port[246]$_DFF_P_/D
         fail hold/func/FF: -0.036203 ns, fill_data[246] to u_link.fill_data_port[246]$_DFF_P_/D;
              251 of 81329 endpoints miss, by 2.687 ns in all
   SIGNOFF PARTIAL harq_top_revb (not signed off): open: slack, electrical

The worst hold path at the fast corner counts the fill port's input budget from
``u_tx_match.u_pool.g_entry[9].data_held[68]$_DFF_P_/CLK`` at 340 ps, the register that the
constraints pick as nearest the mean arrival, and captures at 440 ps behind the north branch's
delay buffer and three levels of its tree. Two hold cells give 77 ps of the 113 ps needed.

Revision B's port buffer count (196) is over revision A's (87). Revision A's outputs have
the same cause, logic that drives a port directly, and neither level's flow buffers outputs.
