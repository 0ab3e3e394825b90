top-revb-place-1
================

The top's revision B as far as placement, built with ``make top-revb-place
TOP_REVB_FROZEN_SOURCE=place`` (``FLOW_THREADS=3``). Revision A's top has no final layout yet,
so revision B took its frozen netlist, chains and first places from revision A's placement,
which the same make built from synthesis (124,707 cells) in this build folder. The slices
are revision B's of run slice-revb-1. The whole make took 4 minutes.

Revision B's die is 775.87 x 271.08 um (2.86:1), 19 rows lower than revision A's 276.21 um.
The slices stand at y = 71.28 um in both, with the same channels of 11.38 to 11.52 um, and
the 20 rows above them hold the link registers 5.13 um lower than in revision A.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure, placement
     - revision A
     - revision B
   * - die (um)
     - 775.87 x 276.21
     - 775.87 x 271.08
   * - worst setup slack, estimated wires (ps)
     - -135.4
     - -105.7
   * - TNS (ns)
     - -37.4
     - -39.2
   * - cell area, slices and context macros excluded (um2)
     - 25,565
     - 25,486

``scripts/check_floorplan.py --revision B`` passed on revision B's placed DEF against revision
A's floorplan DEF. It compared 1,370 west, east and south pins, which kept their
coordinates and layers, and 520 north pins, which kept their order, and found the slices and
context macros in their places and 41 chains. ``signoff run --only frozen`` with revision A's
placed DEF as the start, in a copy of ``signoff/harq_top_revb.toml`` that names the placed
DEFs, passed ports, logic and pin order with 0 changes. ``signoff run
signoff/harq_top_revb.toml --early build/top_revb/place.def`` passed placement, sdc,
constrained and exceptions in 13 minutes (``SIGNOFF PARTIAL``, with lock not applicable in
this working tree).

What this run does not show: the top's revision B has no clock tree, route or sign-off,
and revision A's top does not meet timing or route yet (run top-route-2). Revision B built
on revision A's placement lacks the logic that revision A's later repairs will rebuild, so
the real revision B must start from revision A's final layout, which is the make's default.
