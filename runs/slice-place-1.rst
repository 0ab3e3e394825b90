slice-place-1
=============

The slice's first run from committed files on an empty build folder: synthesis, floorplan,
power grid and placement, then the abstract, the layout picture and a global route in a
scratch session for congestion. Six threads. The macro rows stood on a south strip of 96
rows, as the floorplan settings then gave.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - synthesized cells (registers)
     - 39,512 (17,931), 18,408 um2
   * - placed instances (taps and end caps)
     - 48,378 (3,693)
   * - worst setup slack before timing repair
     - -135.7 ps, 32 endpoints, TNS -617.8 ps
   * - worst setup slack, placed
     - +20.8 ps, TNS 0
   * - worst hold slack, ideal clocks
     - -5.7 ps (``cmb_data`` to its port register)
   * - utilization, SLVT share
     - 62.62%, 3.96%
   * - global route
     - 0 overflow after five rounds; demand above the comfortable capacity on 10.7% of the
       die, 122% of it at the worst spot (93.5, 79.8) um

The slack is the flow's own report at the slow corner with the SDC as committed: scan flops
in place of every plain flop, the 194 clock gates with their enables timed against the
coming tree, 5% derates early and late (the worst slack is +44.1 ps without them) and 21 ps
of setup uncertainty. Wires are estimated from placement, so the figures are estimates.
The bar for this stage, within 5% of the 689.6 ps period (-35 ps), is met without any
change of the RTL or the flow. An earlier placement of the same RTL reported about -142 ps;
that run was not repeated here, and this run's -135.7 ps before repair suggests it was read
before timing repair, but we did not check that.

The two worst placed paths::

  g_bank[2].u_bank.write_done_slot[1] -> done_wr[10]         +20.8 ps  (slot count adder)
  g_bank[0].u_bank.stage2_near -> stage3_sum[124]             +23.0 ps  (forwarding mux, adder)

Timing repair resized 9,612 cells and inserted 270 buffers for slew.

What it decided
---------------

The floorplan check passed, with the north macro row ending at 194.19 um, under the
north strip that starts at 194.28 um. The macros' 1 um halo and the core's 0.27 um margin
were not counted, however. Cut at the strip, revision B's die keeps 717 rows, whose last
ends at 193.86 um, so the north row must end at 192.86 um at the most. With the check
counting both, this run fails it::

  FAIL keep-out: macros reach 194.190 um, above 192.860 um, where their halo would pass the last row of the die cut at 194.278 um

The macro rows were lowered by 5 rows in ``slice-place-2``.

Not checked
-----------

Hold is before the clock tree, and the congestion figures come from a global route of a
scratch copy. Nothing was routed in detail.
