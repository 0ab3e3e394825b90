top-signoff-3
=============

The top's third whole sign-off, ``signoff run -j 3 signoff/harq_top.toml``, on the routed
database of run top-route-7 (RTL of commit 06e695b), from a separate checkout of that commit
so that later work could not change its inputs. The slice's whole sign-off of run
slice-signoff-6 stood beside it. The machine was shut down while it ran, with the DRC deck
at 239 of its 437 windows, and its output folder was lost with the machine, so it gave no
verdict and no report.json. The lines below were read off the run's console before that.

.. code-block:: text

   PASS  lock, design, structure, placement, equiv, grid, crossings, lvs, coverage, bench,
         macros, power, parasitics, corners, ir, routing
   OPEN  size         120,060 cells by the check's count (at most 105,000)
   ERROR rtl          read_slang: yosys exited with -9: no output
   FAIL  electrical   slew/func/SS: 5 pins over; worst rebuffer11491/A 0.386 ns (at most 0.32)
                      port_buffers: 87 ports meet logic with no buffer or pad between
   OPEN  slack        setup/func/SS: -0.1597 ns; 1,969 of 81,331 endpoints miss, by 79.6 ns in all
                      output_setup/func/SS: -0.0852 ns at 260 of 831 outputs
                      hold/func/FF: -0.0053 ns, 24 endpoints, dm_tdata to u_rx_dematch.u_input.out_data_n
   FAIL  gatesim      the checkout's open list still held a row for the gate-level runs,
                      which now pass, so the check failed on the row that had nothing to hold

DRC, the clock, constraint and exception audits, the mutation check, the level check and
the record were not reached.

Diagnosis
---------

- **RTL check.** The elaborator was killed for lack of memory again, this time beside the
  slice's sign-off and two top placements.
- **Electrical.** The 87 bare ports are outputs. The clock tree stage buffers every bare
  input, and since run top-route-6 the repairs keep those buffers, so no input is left bare.
  Outputs such as ``apb_pready`` and ``apb_pslverr`` are driven straight from a NOR2, and
  the flow has no step that buffers outputs.
- **Slack.** The worst setup paths run from the slice ports' combine credits through the
  dematcher's accept decision into its input skid's clock gates. The output misses are the
  spill data bits, which leave their registers through hold cells, and the hold misses are
  demapper data inputs into the dematcher's input skid at the fast corner.
- **Gate-level runs.** The row for them is gone from the open list on main.

The next whole run is top-signoff-4.
