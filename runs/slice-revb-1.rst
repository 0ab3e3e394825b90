slice-revb-1
============

The slice's first revision B, built with ``make slice-revb-final slice-revb-abstract``
(``FLOW_THREADS=3``) and signed off with::

   signoff run signoff/harq_slice_revb.toml --out build/signoff/harq_slice_revb -j 4 --record

Revision B's die is 179.71 x 194.13 um, 19 rows lower than revision A's 199.26 um. The run
took 34 minutes on a shared machine and ended::

   SIGNOFF PASS harq_slice_revb: 27 passed; not applicable: lock, antenna, rebuilt, levels,
     goals, faults, record

``record`` had no rows for this configuration yet, so the run wrote its 29 figures to
``runs/signoff.csv`` and compared none. ``lock`` was not applicable, since the
working tree it ran in had no locked limits to compare with. In a copy of the tree that had
them, ``--only lock`` passed for both revision B configurations.

Revision A stays as it was
--------------------------

Every change to the shared scripts leaves revision A's path as it was. Revision A's slice
was rebuilt four times on the way, from its floorplan through its final stage, and each time
gave the final DEF that the build folder held before, byte for byte. Its synthesized netlist
was also the same.

How revision B got there
------------------------

Three builds failed before this one. Each was judged with ``signoff run --only frozen``
against revision A's final DEF.

1. The outline alone, with a new placement and new chains from revision A's synthesized
   netlist. It routed with no violation at +24.3 ps, but the 661 port registers moved
   (4.4 um at the median, 118 um at the most), and ``frozen`` failed::

      fail logic: 17543 changes: clear_count[0] (its cell or an input differs), ...

   Every one of these is a scan flop whose scan input changed, because the chains were
   stitched again on the new places.

2. Revision A's chains and the port registers fixed at revision A's places, on a new
   placement. The chains then ran across the slice, and the global route overflowed by
   81,128 tracks at its first pass. After its repairs the global route read -722.2 ps, and
   extraction after the detailed route stopped with ``48 faults of the layout; no
   parasitics are kept`` (RCX-0577).

3. As 2, but with every cell starting at its place in revision A's final layout. This
   routed clean at +23.2 ps, and ``frozen`` still failed::

      fail logic: 623 changes: g_bank[0].u_bank.clear_busy (its logic differs from remap7702.Y on), ...

   Revision A's timing repairs had rebuilt 320 cones of logic, so its final layout's logic
   differs from its synthesized netlist. Revision B's repairs rebuilt 65 others.

The build that passed takes the frozen netlist from revision A's final layout: the
synthesized netlist with revision A's chains and rebuilt cones, and no buffers. Its cells
start at revision A's places, which all lie inside revision B's core, and the port registers
are fixed there in revision A's sizes. Revision B's timing repairs swap no pins, so they
rebuild no logic. ``frozen`` then passed with 0 changes to ports, logic, pins and pin order.
A check of the port registers in both final databases found all 661 at the same place, in
the same orientation and the same cell.

Figures
-------

Both revisions as the flow's final stage reports them, in the same build folder:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - revision A
     - revision B
   * - die (um)
     - 179.71 x 199.26
     - 179.71 x 194.13
   * - setup, slow (ps)
     - +13.0
     - +14.4
   * - hold, slow / fast (ps)
     - +18.5 / +9.6
     - +28.9 / +12.4
   * - utilization, cells and macros over the core (%)
     - 62.02
     - 63.17
   * - gcell edges over the reduced capacity after the global route
     - 7
     - 3
   * - router violations
     - 0
     - 0

Revision B's sign-off:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - revision B
   * - setup, SS / TT / FF (ps)
     - +15.8 / +110.8 / +160.8
   * - hold, SS / TT / FF (ps)
     - +30.5 / +20.7 / +10.7
   * - port registers from their mean, func SS (ps)
     - 11.3, against 34.5
   * - cell area, no fill or taps (um2)
     - 10,565
   * - wire length (um), vias
     - 577,536, 635,928
   * - DRC markers judged
     - 0
   * - power, of which the macros (mW)
     - 74.7, 60.5
   * - static IR drop, VDD / VSS (limit 1.5%)
     - 0.43% / 0.70%
   * - mutants caught, all / control
     - 29 of 30, 20 of 20

Revision A has no sign-off at this width. Its last one, run slice-signoff-3, was on the
narrower slice of 3,052 sites. ``scripts/check_floorplan.py --revision B`` passed on revision
B's final DEF against revision A's, with 680 fixed pins compared and 8 chains.

What was not checked
--------------------

- DRC ran on 72 of the die's 360 windows, and 43,942 markers in 10 rules that stock blocks
  also break were not judged. The kit has no LVS deck, so the GDS's metal and vias were
  traced to the cells' pins. The fakeram has no layout, and both decks take it as its LEF
  pins.
- Paths through the fakeram, power and drop are estimates, because the macro's views are
  typical only. The drop was computed with ideal supplies on the slice's 108 M6 pin shapes
  of each net.
- Equivalence held ``scan_en`` at 0 and left the scan outputs out. Crossings did not search
  shift mode. Neither Liberty nor the SDC limits fanout.
- Mutant 17 survived, as in revision A (the reset of the write steering's room count).
- The run passed ``--record``, so ``record`` compared nothing. The next run compares with
  the rows that it wrote.
- The top's revision B has not been routed, so ``levels`` at the top has not yet used this
  run.
