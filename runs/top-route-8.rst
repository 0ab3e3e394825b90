top-route-8
===========

The top on the RTL of commit 2b2c2a6, which adds three changes to that of run top-route-7:
the dematcher's accept decision with the slices' ready and the hold flags last and its cut
lanes held as a first lane, the delivery engine's beat load from registers only, and the
descriptor register trimmed to bits 59:0. Built with 6 threads in the main build folder. The
detailed route after the repair on routed wires did not close, so the stage failed and no
final database was written.

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-7
     - top-route-8
   * - synthesized cells
     - 120,417
     - 122,950
   * - placed setup, slow
     - -109.3 ps, TNS -2.1 ns
     - -97.6 ps, TNS -4.6 ns
   * - setup after the clock tree, slow
     - -145.1 ps, TNS -12.6 ns
     - -72.2 ps, TNS -3.5 ns
   * - global route overflow
     - 4,117
     - 7,878
   * - setup on global routes, slow
     - -214.8 ps, TNS -147.6 ns
     - -643.8 ps, TNS -183.5 ns
   * - setup on the first extraction, slow
     - -172.3 ps, TNS -95.9 ns
     - -279.3 ps, TNS -101.4 ns
   * - detailed route
     - 0 violations
     - 0 after the first route, 1,623 after the repair's reroute

After the clock tree the new units read half the slack loss of run top-route-7. On global
routes the worst paths were the slice ports' relay hops into and out of slice 0 (-643.8 ps,
``middle_write_held[85] -> edge_wr_inverted[85]``), which detoured round the overflow, and the
violations that were left gathered in the same place, below the east half of slice 0 and the
channel to slice 1 (x = 100 to 200 um, y = 40 to 80 um): 781 end-of-line keep-outs, 336
end-of-line spacings, 269 shorts. The same area had the overflow of run top-route-6. The west
half of the band carries every westbound bus from slices 1 to 3 below slice 0's port
registers, and whether the route closes there swings with the placement.

The three changes were taken back from the main line (commits 7a191c1, ffb7155 and 4880ae8),
so that the RTL stays that of the signed-off layout of run top-signoff-3, and they are kept
on the branch ``timing-next``. They return once a route closes with them; the crowded area
under slice 0 is the next work (*Burlap-HARQ plan*, Known weaknesses).
