slice-route-2
=============

The slice from its placement (macro rows at y = 24.768 and 108.84 um, see ``slice-route-1``)
through clock tree, global route, detailed route and the final stage, with the misses of
``slice-route-1`` mended. Four threads, in a build folder of its own
(``make slice-final SLICE_ABSTRACT_SOURCE=final slice-abstract BUILD=... FLOW_THREADS=4``).

Changes
-------

- The flow takes back the hold side of the exceptions on the scan ports after reading the
  functional constraints, so that the hold of ``scan_in`` and ``scan_out`` paths is repaired
  with the rest (``flow/common/constraints.tcl``).
- The scan enable's case analysis is lifted while ``repair_design`` runs, so that its tree
  is repaired for slew after the clock tree and on global routes.
- Every input that meets logic gets a buffer before the clock tree (360 inputs).
- The constraints are read again after each change of parasitics (placement estimate,
  global routes, extraction), so that the port budgets count from a register near the mean
  arrival of the parasitics at hand.
- The route stage extracts the routed design, repairs setup and hold with 5 ps margins,
  places fillers again and routes the touched nets. This adds about 2,260 hold buffers,
  most of them the repair's padding of endpoints that meet hold by only a few ps.
- Global routing cuts 20% of the capacity of M2 to M5 and 10% of M6, where the power straps
  already take their tracks.
- The tree builder's sink clusters are held to 45 um across. Sign-off's clock group on the
  run before this change failed clock slew at TT (60.95 ps against 60 ps) on two flops of
  bank 1 that sat west of the macros in a cluster whose other ten flops and leaf buffer lay
  40 um east of them. Their slew at the slow corner was 67.4 ps, and the next worst 52.9 ps.
  With the bound the tree has 1,970 clock buffers rather than 1,376, and the worst clock pin
  slew at the slow corner is 40.3 ps after extraction.

Global routing capacity
-----------------------

Each row is a full run from the clock tree on, with the first five changes above and the
tree builder's own cluster size. Edges are gcell edges over the reduced capacity, after the
first global route and at the end of the stage. Every one of them had free tracks.

.. list-table::
   :header-rows: 1
   :widths: 18 20 22 14 13 13

   * - cut M2-M5 / M6
     - edges over
     - first detailed pass, wall
     - die over 100%
     - setup, slow
     - hold, fast
   * - 25% / 25%
     - 1,550 / 1,212
     - 5,564 violations, 16 s
     - 2.7%
     - +11.2 ps
     - +11.0 ps
   * - 25% / 10%
     - 26 / 15
     - 6,219 violations, 18 s
     - 11.2%
     - +12.5 ps
     - +10.6 ps
   * - 25% / 0%
     - 1 / 1
     - 8,465 violations, 189 s
     - 11.6%
     - +17.6 ps
     - +10.9 ps
   * - 20% / 10% (kept)
     - 22 / 9
     - 5,987 violations, 13 s
     - 11.2%
     - +20.0 ps
     - +11.0 ps
   * - 20% / 0%
     - 3 / 2
     - 8,237 violations, 164 s
     - 12.2%
     - +13.9 ps
     - +11.0 ps

Without a cut on M6 the global route nearly clears, but detailed routing then starts from
about 8,300 violations and takes ten times as long. Every run ended with no violations. The
hot spots are the macros' pin edges that face the two channels (x = 66 and 99 um), between
y = 50 and 130 um, where up to 12% of the die asks for more than detailed routing can fill.
A cut of 5% on M6 gave the same route as 10%.

Results
-------

With the clusters bounded, the kept run gave:

.. list-table::
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - stage
     - setup, slow (ps)
     - TNS (ps)
     - hold, slow (ps)
     - hold, fast (ps)
     - area (um2)
     - wall (s)
   * - clock tree
     - 0.0
     - 0
     - +23.3
     - +9.9
     - 10,248
     - 34
   * - first global route
     - -97.8
     - -6,530.5
     - +6.5
     - -17.7
     - -
     - -
   * - global route, repaired
     - -6.7
     - -6.7
     - +23.5
     - +10.2
     - 10,845
     - 43
   * - first detailed route
     - +24.5
     - 0
     - +19.2
     - +7.8
     - -
     - -
   * - detailed route, repaired
     - +24.5
     - 0
     - +25.0
     - +11.0
     - 10,975
     - 28
   * - final (extraction, DEF, GDS)
     - +24.5
     - 0
     - +25.0
     - +11.0
     - 10,975
     - 22

Setup at the fast corner is +148.9 ps. Figures before the detailed route use estimated
parasitics, which read setup 22 to 74 ps worse at the end of the global route stage than
the extraction of the routed design did in these runs. The global route ends with 14 gcell
edges over the reduced capacity, none short of tracks. The 661 port registers lie from -12.1
to +1.7 ps (slow) and -8.2 to +3.2 ps (fast) of their mean arrival after extraction. The
detailed route ends with no violations on M1 to M6, and no signal wire lies above M6.
Writing the views from the routed database takes about 25 s, one session a corner, and the
fast view's clock-to-output at a response port is about 214 ps against 365 ps in the slow
one. The routed netlist is proved equal to the RTL (exit 0), with the settings of ``make
slice-equiv`` run by hand on the final database.

``signoff run ... --only slack,electrical`` on the final DEF:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 348 s
   PASS  slack        36 of 36 items passed, 350 s
   figures: period_ns=0.6896 setup_slack_ns=0.028919 hold_slack_ns=0.00999

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - sign-off item (func mode)
     - SS
     - TT
     - FF
   * - setup
     - +28.9 ps
     - +112.1 ps
     - +156.4 ps
   * - hold
     - +24.5 ps
     - +17.9 ps
     - +10.0 ps
   * - output setup, output hold
     - +78.0, +91.8 ps
     - +137.8, +62.6 ps
     - +172.9, +43.6 ps
   * - worst slew (limit 320 ps)
     - 252.2 ps
     - 224.4 ps
     - 215.5 ps

Shift mode passes with the same hold figures and over 7.1 ns of setup. The worst
capacitance is 8.7 fF against 23.0 fF, and every port that switches has a buffer.

``signoff run ... --only clocks`` on the same DEF passes (10 of 10 items, 721 s). The port
registers lie within 12.0 ps of their mean arrival in func mode at SS (9.5 ps at TT, 7.9 ps
at FF), against a window of 34.5 ps. The worst clock pin slew at TT is 29.3 ps against
60 ps, the mean latency 300 ps and the skew 47.9 ps.

Cell count
----------

The routed slice has 67,715 cells besides fillers and taps: 1,970 clock buffers, 360 port
buffers and 20,617 hold buffers (about 9,700 at the clock tree, 8,700 on global routes and
2,300 on the detailed route). The hold buffers take 1,319 um2, the clock tree 389 um2, and
the logic 9,135 um2 (9,119 um2 placed). SLVT cells are 5.0% of the cells.

Open
----

- Utilization is 67.8% after routing, against 62.5% placed and the specification's 63%. The
  hold buffers alone add 4.0 points. Stitching the chains along the clock gates' groups would
  remove most of the SI hold buffers, and a hold margin just under zero in the last repair
  would drop the repair's padding. Neither was tried.
- The fast-corner hold slack at sign-off is +10.0 ps. Flat timing at the top was 4 to 6 ps
  worse than a block alone on this kit, so the margin is thin.
- The global route ends with 14 gcell edges over the reduced capacity, all with free tracks.
- The fakeram timing views are typical only, so every figure on a path through a macro is an
  estimate.
- Only the slack, electrical and clock groups of sign-off ran; routing, DRC, LVS, power,
  drop and the others did not.
