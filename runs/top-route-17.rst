top-route-17
============

The top on the RTL of this session's merges (commit cdd9916 and after: the decoder's ready and
the combine credits taken from registers, the dematcher's constant tables, the smaller slice
ports, APB registers, descriptor queues and link counts) and the clock tree stage of run
top-clock-1, at 8 threads. Three layouts were taken to the global route before one was chosen
for detailed routing:

- top-route-15: the new RTL with the flow of commit 0c6a5d4 (old clock tree). It was stopped
  at detailed routing to take the new tree.
- top-route-16: the new RTL, the new tree, and a relay search that looks through up to four
  inverters or buffers (not merged).
- top-route-17: the new RTL and the new tree with the committed relay search.

Synthesis gives 120,887 cells against 120,417 for run top-route-14, so the top stays over its
budget of 100,000 (plan, Levels). The cuts of the units (records top-cut-rx-1, top-cut-tx-1,
top-cut-port) removed about 2,500 cells by count of unit, and the two timing fixes added
about 2,600 in the dematcher.

Placement
---------

The placement reads -299.2 ps in runs 15 and 17. The worst path runs from slice 3's second
west request relay to its edge register (500 um in one hop), and the next from slice 3's
shared first response register to the first relays of its west and middle return chains,
which the placer left at the band's west end beside the delivery engine. That register now
feeds two chains, the timed placement gives it a buffer tree, and the relay search, which
looks through one inverter or buffer, no longer finds the relays behind it: 1,202 relays are
held against 1,477 in run top-route-14. The deeper search of run 16 holds 1,560 and places at
-204.0 ps, but loses at the global route (below), as the same search did in run top-clock-1.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure
     - top-route-14
     - top-route-15
     - top-route-16
     - top-route-17
   * - relay registers held
     - 1,477
     - 1,202
     - 1,560
     - 1,202
   * - placed setup, slow
     - +3.1 ps
     - -299.2 ps
     - -204.0 ps
     - -299.2 ps
   * - tree stage setup (TNS)
     - -52.5 ps (-0.32 ns)
     - -80.6 ps (-1.50 ns)
     - -61.4 ps (-1.40 ns)
     - -42.1 ps (-0.50 ns)
   * - port registers' mean arrival, slow
     - 627.3 ps (final)
     - 577.4 ps
     - 522.0 ps
     - 548.0 ps
   * - global route setup (TNS)
     - -355.8 ps (-55.3 ns)
     - -107.4 ps (-3.1 ns)
     - -129.2 ps (-6.4 ns)
     - -69.0 ps (-3.9 ns)
   * - global route hold, slow and fast
     - -71.4, -63.8 ps
     - -59.2, -34.1 ps
     - +1.3, -1.5 ps
     - -3.6, -10.3 ps
   * - tracks over capacity
     - 6,442
     - 1,818
     - 2,457
     - 2,173

Run 17 goes on to detailed routing. Its worst paths at the global route are no longer the
return wires but clock gate enables inside the receive units: the dematcher's queue valid
and job order into its input stage's gates (-69.0 ps) and slice 3's west return register into
the delivery engine's ring entry gates (-68.4 ps).

Detailed route and final stage
------------------------------

The detailed route ended with no violation, and the ECO stage found no slow driver to resize.

.. code-block:: text

   final slow setup: worst slack -59.2 ps
   final slow hold: worst slack 20.4 ps
   final fast hold: worst slack 9.5 ps
   final setup: tns max -756.8 ps
   port registers slow: 1948 on clk (75 on other clocks), mean arrival 573.5 ps, from -32.7 to +39.9 ps of it

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - top-route-14
     - top-route-17
   * - synthesized cells
     - 120,417
     - 120,887
   * - final setup, slow (TNS)
     - -169.7 ps (-14.6 ns)
     - -59.2 ps (-0.76 ns)
   * - final hold, slow and fast
     - +9.5, +1.1 ps
     - +20.4, +9.5 ps
   * - port registers' mean arrival, slow
     - 627.3 ps
     - 573.5 ps
   * - port registers' spread about it, slow
     - -15.6 to +24.1 ps
     - -32.7 to +39.9 ps

The worst routed paths are the dematcher's clock gate enables: its row queues' valid flags
into the gates of its input stage and of the other queues. The return wires, the worst class
of run top-route-14, now meet. The port registers spread twice as far about their mean as
before; the cause was not looked into in this run.

Sign-off
--------

Sign-off ran on this layout without the constraint audits, the DRC deck, the bench, coverage
and mutation checks (run in CI, ``ci-4f53f03``) and the checks that passed unchanged on the
same netlist in an earlier try of the same run, which the memory guard stopped when three
jobs shared the machine (top-partial-3: structure, design, placement, grid, crossings and
equivalence passed). The second try, top-partial-4, ran with 4 jobs in 47 minutes::

   FAIL  rtl          7 of 8 items passed, 1512 s
         fail pending/*: nothing fails under the pending row harq_top:rtl: remove the row
   OPEN  electrical   7 of 13 items passed, 1794 s
         fail slew/func/SS: 1 pins over; worst rebuffer123524/A 0.3483 ns (at most 0.32)
   OPEN  slack        39 of 42 items passed, 1810 s
         fail setup/func/SS: -0.061899 ns (at least 0), u_rx_dematch.u_input.out_data_n[329]$_DFF_P_/QN
              to u_rx_dematch.u_pass_gate.u_gate/ENA; 42 of 80508 endpoints miss, by 0.6997 ns in all
         fail hold/func/FF: -0.003868 ns (at least 0), u_rx_dematch.g_request[1].request_n[329]$_DFF_P_/QN
              to u_rx_deliver.out_soft_n[253]$_DFFE_PP_/SI; 6 of 80506 endpoints miss
   PASS  lvs, gatesim, macros, power, parasitics, corners, ir, routing
   FAIL  levels       0 of 1 items passed, 0 s
         fail harq_slice: build/signoff/harq_slice/report.json says PASS, but changed since:
              rtl/harq_desc_order.sv, rtl/harq_desc.sv, rtl/harq_slice_port.sv, ...

The RTL check now elaborates and passes: its only failing item is the open row, which
expected it to run out of memory. 232 of its 120,324 compare points rest on 20,000 random
cycles rather than a proof. The slice's sign-off run reads the whole RTL for its bench, so
the RTL changes of this round made it stale, and the levels check failed on that; a new
whole run of the slice followed (run slice-signoff-10). The ``goals`` check had no bench
figures, since the bench was left out.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - sign-off figure
     - top-route-14
     - top-route-17
   * - setup, slow corner
     - -163.9 ps, 461 endpoints, 9.7 ns
     - -61.9 ps, 42 endpoints, 0.70 ns
   * - hold, fast corner
     - -6.8 ps, 28 demapper inputs
     - -3.9 ps, 6 scan inputs of the decoder's output register
   * - pins over the slew limit
     - 19 (worst 607 ps)
     - 1 (348 ps)
   * - RTL check
     - killed for memory (run top-rtl-1)
     - passes
   * - sign-off's cell count
     - 120,060
     - 120,260

The six hold misses at the fast corner run from the dematcher's request registers into the
scan inputs of the delivery engine's output register, so they are shift paths that the
functional mode also times. The DRC deck and the constraint audits were not run on this
layout.
