top-route-1
===========

The first runs of the top past placement: the clock tree (``make top-cts``) and the global
route with its repairs (``make top-grt``), 8 threads. They decided where the context macros
stand, the top's outline and the placer's density margin.

Clock tree
----------

A first tree on the placement of commit 365ef87 gave the link registers above the slices
leaf buffers that were legalized into the band, 200 um below them, with clock slews of up to
648 ps and a latency spread of 172 to 677 ps. The placement regions keep other cells
out of their rows, the tree's buffers included. With the regions taken off before the tree
and the 516 link registers on one buffer of their own in the north rows, the largest slew at
a register fell to 33 ps and the tree's own skew to 33 ps. The slices' clock pins reach
about 215 ps, and their views add about 330 ps inside, so the slices' flops sit near the
band's mean arrival (513 ps).

Global route
------------

The first global route (RTL as in commit 5030f5b, outline 700.06 x 269.46 um) stopped with
congestion: 5,417 nets had to cross the edges of the middle of the die (x = 221.7 to 360.2 um),
where the router counted 4,345 tracks, beside slices 1 and 2 and the context macros. The
router's own lines are among the log excerpts in ``tools/logs``.

Summing the congestion report by 25 x 10 um tiles put nearly all of its overflow (up to 6,113
tracks a tile) in the 75 um around the two context macros in the middle of the band. They
block M2 to M4 over 42 of the band's 64.5 um, just where the slices' buses cross. Three
placements with a quick global route on each showed the cause:

.. list-table::
   :header-rows: 1

   * - context macros
     - outline
     - result
   * - middle, 20 um apart
     - 700 x 269.5
     - overflow follows the macros, 17.8% of the die over capacity
   * - middle, 160 um apart
     - 720 x 276
     - overflow moves with the macros to x = 250 and 425 um
   * - 80 um from the east edge
     - 700 x 269.5
     - routes, all edges with free tracks

With the macros at the east end the full stage (clock tree and repairs, RTL of commit
cb5cc78) still overflowed in the west half, where the receive units sit (2,768 nets across
2,781 tracks at the edge of the west third, 54,055 tracks over in all). Three more changes closed it:

- The channels grew from 7.82 um to 11.40 um, within the specification's 12 um, and the
  height grew with the width, which keeps the outline at 2.60:1 (717.98 x 276.21 um) and the
  band at 71.3 um.
- The placer's margin over the band's fill went from 0.05 to 0.10. In a quick route on the
  same netlist that left 28,126 tracks over instead of 31,039, and the placed slack rose from
  -174.1 to -118.0 ps.
- The inferred clock gates are ICGx2 instead of ICGx1: 2,449 gates instead of 4,636 and
  2,300 fewer cells (133,232 against 135,576 on the same RTL).

.. list-table::
   :header-rows: 1

   * - figure
     - first route
     - east macros
     - east macros, new outline
   * - synthesized cells
     - 135,576
     - 129,265
     - 128,103
   * - placed WNS / TNS
     - -401.8 ps / -539 ns
     - -174.1 ps / -108.0 ns
     - -78.7 ps / -17.3 ns
   * - global route
     - failed, congestion
     - failed, congestion
     - routed, 27,104 tracks over the reduced capacity, all with free tracks
   * - slow setup after the global route
     - -
     - -
     - -193.9 ps, TNS -303.8 ns
   * - fast hold after the global route
     - -
     - -
     - -15.1 ps

What is still wrong
-------------------

The global route's slack is far below the placed one. Its worst paths have 150 ps of clock
skew between neighbouring band registers: the tree is 12 to 13 buffers deep, with a latency of
about 680 ps, and the tree builder reported that its skew limit of 25 ps was smaller than the
71 ps that it keeps back for legalizing and routing. Detailed routing has not been
started, since timing is far from met. The figures with the corner groups were read by a
separate timing session on the stage's database, because the stage's own corner lines took
the last path group (pclk) rather than the worst; that report is fixed.
