Slice port and APB cuts
=======================

The top synthesizes to 120,417 cells in the flow's flat build of commit 58157db. Two changes
in the slice ports and the APB registers take cells out without changing what any port does.

- Delivery and spill responses arrive on the slice's one ``rsp0_`` port, and each had its own
  first register at the slice edge. They now share one, which the valid bits of the two
  return chains tell apart (commit 09b729c). That is 131 registers fewer in each of slices 1
  to 3, where synthesis keeps 131 of the 133 bits. Slice 0 has no delivery return stage, so it
  had one register and keeps it.
- The flops have an inverted output only, so whether a wire between two registers needs an
  inverter depends on which polarity each stage holds. The write merge built every bit from
  two cells, and in slices 2 and 3 it took the two chains in opposite polarities. Each write
  chain's last stage now holds the complement, and the merge is one cell a bit, but for the
  address and slot bits of slices 2 and 3, whose engine register holds them true (commit
  09b729c).
- Synthesis infers no clock gate where the enable comes from an APB input or a synchronizer,
  so the held access, the read data on both sides and the scratch register, 132 bits, each
  had a multiplexer and an inverter. They now take explicit clock gates (commit 6395d88).
- The APB read data register now holds its complement, so ``apb_prdata`` takes the flops'
  inverted outputs without 32 inverters (commit 2e14179).

How it was measured
-------------------

Each figure is the flow's flat synthesis (``make top-synth``, 4 threads) of the commit named.
The flat netlist names its registers only, so we counted the other cells to units by hand
from the netlist: each register to the unit in its name and each other cell to the unit of
the registers that its output reaches first. That count is not in the project. It puts the
link's fill read multiplexer under the slice port registers that it feeds, about 550 cells a
slice.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - figure
     - commit 58157db
     - top-cut-port-1
     - top-cut-port-2
     - top-cut-port-3, not kept
     - top-cut-port-4
   * - RTL commit
     - 58157db
     - 09b729c
     - 6395d88
     - 6395d88 and a trial
     - 2e14179
   * - cells
     - 120,417
     - 120,657
     - 119,184
     - 120,568
     - 120,489
   * - registers
     - 39,618
     - 39,225
     - 39,225
     - 39,225
     - 39,225
   * - standard cell area (um2)
     - 21,909.2
     - 21,884.0
     - 21,762.5
     - not read
     - 21,834.8
   * - WNS and TNS, synthesis's own timing
     - -176.9 ps, -98.4 ns
     - -172.0 ps, -191.7 ns
     - -249.4 ps, -142.9 ns
     - not read
     - -182.5 ps, -241.3 ns
   * - estimated miss of the clock (synthesis's layout estimate)
     - 17 ps
     - 36 ps
     - 14 ps
     - 46 ps
     - 49 ps
   * - cells counted to the four slice ports
     - 10,594
     - 9,669
     - 9,707
     - 9,660
     - 9,684
   * - cells counted to the APB registers and the top's outputs
     - 1,186
     - 1,180
     - 996
     - 999
     - 955
   * - cells counted to the rate dematcher
     - 41,448
     - 42,052
     - 41,342
     - 42,346
     - 41,960
   * - cells counted to the rate matcher
     - 34,967
     - 35,532
     - 35,027
     - 35,469
     - 35,750

Run top-cut-port-3 gated each return chain's outputs with its settled bit at the unit's end,
so that only the settled bits needed a reset. It took 47 cells from the ports, and we did not
keep it.

The flat total moves by several hundred cells with changes elsewhere. Neither the rate
dematcher nor the rate matcher changed between these builds, yet their counts moved by up
to 1,000 and 560 cells with synthesis's estimated miss on the dematcher's clock gate enable
path (``u_rx_dematch.second`` to ``u_pass_gate``). A cut of less than about 1,000 cells
therefore shows only in the count by unit. Against commit 58157db the ports lose 910 cells,
the APB registers and the top's outputs 231 and the link 81, where the responses' inverters
now feed both units from one register, about 1,200 cells in all (run top-cut-port-4).

What is left
------------

The port's own logic is now small beside its band registers, which the stage table sets
(plan, Band register stages). About 1,300 inverters stand on the wires between the ports
and the units, each where a chain has an odd number of flops between a unit register and
the slice pin, or between the slice pin and a unit register, for the polarity that the unit
holds. Top-cut-port-2 has them on these pairs:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - from, to
     - slices
     - inverters
   * - ``u_rx_dematch.g_request[].request_n`` to the combine chain
     - 0, 1, 3
     - 519
   * - a delivery return register to ``u_rx_deliver.g_ring[].g_entry[].held``
     - 1, 3
     - 256
   * - a spill return register to ``u_link.g_reorder[].entry_held``
     - 1, 2
     - 256, one set shared with delivery in slice 1
   * - ``u_tx_write.g_slice[].data_inverted`` to the encoder write chain
     - 1
     - 128
   * - a rate-matcher return register to the rate matcher's response multiplexer
     - 0, 2
     - 222
   * - the spill chain to the port's spill queue
     - 0 to 3
     - 64

These go only where the unit's register holds the other polarity in those slices, which
each unit would take from the slice's stage count.

Not run: placement and routing of the new RTL, and its equivalence check.
