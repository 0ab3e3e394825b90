Top cell count by unit
======================

The first synthesis of the whole top (RTL of commit ``99611af``, slices as black boxes)
gave 198,975 cells, 42,937 of them registers, and 28,582 um2 of standard cells. The
specification's figure for the top is 70,000 cells, and the sign-off size check allows 1.5
times that, 105,000. Sign-off also fits only about 110,000 synthesized cells a level on
this machine. The top is therefore 2.8 times the specification and 1.9 times what the size
check passes.

We counted the cells unit by unit to see where they go, and tried inferred clock gating,
which replaces each register's hold multiplexer by a shared clock gate. The runs are
top-synth-1 (the flow's build), top-cells-units and top-cells-units-gated (units kept) and
top-cells-gated (flat, with gates).

How it was run
--------------

The flow's synthesis writes a flat netlist whose logic cells carry no unit name, so the
units were counted in separate builds of the same RTL with the units kept as modules and
built in place (the unit count script in ``tools/``, with the flow's libraries,
constraints and settings). Kept borders stop a little optimization, so these builds give
214,525 cells against the flat build's 198,975. The flat build with clock gating was made
by the same script with no units kept.

Clock gating used ``ICGx1_ASAP7_75t_R`` with that cell taken out of the cells that the
flow bars. Synthesis ties the inferred gates' test enable low, and the top's floorplan
now joins it to ``scan_en``.

Results
-------

Cells of each unit, RTL of commit ``99611af``, units kept:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12

   * - unit
     - registers
     - cells
     - cells, gated
     - clock gates
     - change
   * - ``harq_rx_dematch``
     - 8,427
     - 68,898
     - 56,229
     - 1,345
     - -18%
   * - ``harq_tx_match``
     - 9,112
     - 47,558
     - 40,153
     - 999
     - -16%
   * - ``harq_link``
     - 7,337
     - 31,396
     - 19,981
     - 1,204
     - -36%
   * - ``harq_rx_deliver``
     - 4,931
     - 19,118
     - 11,166
     - 785
     - -42%
   * - ``harq_desc``
     - 2,943
     - 12,939
     - 10,246
     - 484
     - -21%
   * - ``harq_slice_port``, slices 0 and 3 (two stages on one side)
     - 2,412 and 2,374
     - 7,979 and 7,855
     - 5,380 and 5,311
     - 318 and 313
     - -33%
   * - ``harq_slice_port``, slices 1 and 2
     - 2,069 each
     - 6,984 and 6,981
     - 4,640 and 4,637
     - 263 each
     - -34%
   * - ``harq_tx_write``
     - 1,124
     - 3,977
     - 2,765
     - 170
     - -30%
   * - ``harq_apb``
     - 195
     - 803
     - 816
     - 6
     - +2%
   * - reset synchronizers and glue
     - 8
     - 37
     - 47
     - 0
     -
   * - top, units kept
     - 43,001
     - 214,525
     - 161,371
     - 6,150
     - -25%
   * - top, flat as in the flow
     - 42,937
     - 198,975
     - 156,932
     - 6,144
     - -21%

The flat build's standard cell area falls from 28,582 to 25,480 um2 with clock gating
(-11%). The same trial on the slice (its own build, banks kept) gave 42,159 cells without
and 41,423 with inferred gates (-1.7%), and the same area, because the slice already
instantiates its clock gates where they pay.

A register costs about three cells without gating (the flop, its hold multiplexer and an
inverter or buffer) and about two with it. Most of the registers are storage written a
word at a time:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - array
     - bits
   * - ``u_rx_deliver.ring_data``
     - 4,096
   * - ``u_link.fill_buffer``
     - 4,096
   * - ``u_rx_dematch`` request queues' data
     - 3,806
   * - ``u_tx_match.u_pool.data``
     - 3,584
   * - ``u_tx_match`` row rings
     - 2,560
   * - slice ports' merge queues (all four)
     - 4,076
   * - ``u_link.reorder``
     - 2,048
   * - ``u_rx_dematch`` rows' open words
     - 1,600

These eight arrays hold 25,866 bits, 60% of the top's registers.

What we concluded
-----------------

- Clock gating is worth 42,000 cells (21%) at the top and almost nothing in the slice.
  We propose it for the top only. It was not turned on in ``tools/synth.tcl``, since that
  script serves the slice too and a change to it reruns the slice. The top's floorplan
  already joins the inferred gates' test enable to ``scan_en``, which a trial placement
  confirmed (6,144 gates joined).
- Even with gating the top is 156,932 cells, 52,000 over the size check's 105,000 and
  87,000 over the specification's 70,000. Gating cannot close that. The storage arrays
  above must shrink or move into memories, and the two largest units (rate dematcher and
  rate matcher, 96,000 cells with gating) need their own cuts.
- The plan's estimate for the top (Levels, 35,000 instances) is about a sixth of the flat
  build without gating and under a quarter of the one with it.

Not run: equivalence of the gated netlist, and synthesis of any later RTL. The units'
RTL was being changed by others while these builds ran, so the figures belong to commit
``99611af`` only.
