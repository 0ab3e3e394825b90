slice-route-3
=============

The slice rebuilt from an empty build folder on a core 268 sites wider (``make
slice-abstract slice-check-final``, 8 threads, 2 minutes 11 seconds), on the RTL of commit
eb068cb and the settings of commit 29e1c7d.

The routed slice of run slice-route-2 filled 67.8% of its core, over the specification's
63%. Its height is set by the two macro rows, the south strip of port registers and revision
B's north strip, so the width was the free dimension. The core went from 3,052 to 3,320 sites
(164.81 to 179.28 um), which widens the two logic channels between the macro pairs from 48.96
to 56.20 um. The top grows by four times the same amount, to 775.87 x 276.21 um (2.81:1),
and its south and north pin spans move with the die's middle.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-route-2
     - slice-route-3
   * - core (um)
     - 164.81 x 198.72
     - 179.28 x 198.72
   * - synthesized cells
     - 39,512
     - 39,504
   * - setup after the clock tree, slow
     - 0.0 ps
     - 0.0 ps
   * - setup after the global route, slow
     - -6.7 ps
     - -3.3 ps
   * - setup, routed and repaired, slow
     - +24.5 ps
     - +13.0 ps
   * - hold, routed and repaired, fast
     - +11.0 ps
     - +9.6 ps
   * - router violations at the end
     - 0
     - 0
   * - utilization, routed
     - 67.8%
     - 62.0%

The floorplan check of the routed slice (``make slice-check-final``) ended::

   FIGURE utilization_pct 62.02
   FIGURE macro_top_um 192.84
   FIGURE keepout_limit_um 192.86
   FLOORPLAN PASS slice build/slice/final.def

The hold buffers are as many as before, since they pad scan inputs and macro inputs whatever
the width. Cutting their number was not tried. The whole sign-off of this database is run
slice-signoff-4.
