top-signoff-4
=============

The top's fourth whole sign-off, ``signoff run -j 3 signoff/harq_top.toml``, on a new
machine whose build folder began empty. Both levels were rebuilt from commit dd1f787 with 8
threads, and the top's final DEF gave the figures of run top-route-7 again (setup -162.2 ps,
TNS -117.2 ns, hold +1.3 ps at the fast corner, no router violation). It started right after
the slice's whole run slice-signoff-7 (SIGNOFF PASS), which the level check reads. The two
flow runs top-route-9 and top-route-10 ran beside it with 4 threads each.

It was stopped after 188 minutes, before its verdict, so it wrote no report.json. These
lines come from its console:

.. code-block:: text

   PASS  lock, structure, design, equiv, crossings, placement, lvs, grid, coverage, power,
         parasitics, corners, bench, macros, ir, gatesim, routing
   OPEN  size         fail cells: 1.2006e+05 cells (at most 1.05e+05), buffers and ties aside
   OPEN  rtl          error run: read_slang: yosys exited with -9: no output
   OPEN  electrical   fail slew/func/SS: 5 pins over; worst rebuffer11491/A 0.3859 ns (at most 0.32)
                      fail slew/func/TT: 1 pins over; worst rebuffer11491/A 0.331 ns
                      fail port_buffers: 87 ports meet logic with no buffer or pad between:
                      apb_pready, apb_pslverr, dec_tdata[110], ... and 82 more
   OPEN  slack        fail setup/func/SS: -0.15965 ns, g_slice[0].u_port.cmb_credits[0]$_SDFF_PP0_/QN
                      to u_rx_dematch.u_input.u_spare_gate.u_gate/ENA; 1969 of 81331 endpoints
                      miss, by 79.64 ns in all
                      fail output_setup/func/SS: -0.085205 ns, u_link.spill_data_inverted[78]
                      to spill_data[78]; 260 of 831 endpoints miss, by 11.06 ns in all
                      fail hold/func/FF: -0.005327 ns, dm_tdata[219] to
                      u_rx_dematch.u_input.out_data_n[183]; 24 of 81329 endpoints miss

Each OPEN item is on the open list. The bench's ``workload`` run gave 64.000 combined LLRs
and 128.000 sent bits a cycle.

Not finished
------------

- **DRC.** The deck cuts the top into 437 windows. With three jobs it finished 73 windows in
  108 minutes, about 1.5 minutes a window of wall time, so the whole deck needs about eleven
  hours, longer than a working session. Every finished window holds items of the classes
  that the check compares with a stock block's (via enclosures such as ``V5.M6.AUX.2``,
  metal spacing ``M4.S.5``, ``GATE.S.1`` and others), which only the check's verdict judges.
  When the run was stopped, 131 of the 437 windows had finished.
- **RTL check.** The elaborator was killed by the kernel for lack of memory at 28.8 GB,
  beside the rest of this run (14 GB) and a flow run (about 6 GB). It has still not been run
  alone.
- **Clock, constraint and exception audits.** The audit of the functional mode at the slow
  corner ran for 114 minutes and was still writing its table (86,968 lines) when the run
  was stopped. The other modes' audits had not started.
- **Mutants.** The mutation check had built its mutated netlist and started its runs. CI's
  mutation check on the RTL passes (run ci-9b451e6).
- **Level and record checks.** Not reached.

Next
----

The next whole run has to start first in a session, with nothing beside it while the RTL
check elaborates, and with more jobs for the DRC windows once that check is done.
