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
  inverters or buffers (branch ``relaydepth``, not merged).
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
