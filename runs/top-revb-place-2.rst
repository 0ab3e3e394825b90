top-revb-place-2
================

The top's revision B as far as placement from revision A's final layout of run
top-route-5 (``make top-revb-place``, 4 threads), the default source of its frozen netlist.
The slices are revision B's, rebuilt from revision A's final slice in the same make.

The first attempt stopped in the floorplan: revision A's layout drives the clock gates' test
enables from ``scan_en`` through a tree of inverter pairs that repair built, which the
floorplan's check took for a foreign driver. The check now follows inverters and buffers
back to ``scan_en`` and accepts an even number of inversions (commit 075c29e).

.. list-table::
   :header-rows: 1

   * - figure
     - top-revb-place-1 (from revision A's placement)
     - top-revb-place-2 (from revision A's final layout)
   * - placed setup, slow
     - -105.7 ps, TNS -39.2 ns
     - -123.5 ps, TNS -2.9 ns
   * - floorplan check against revision A
     - pass
     - pass: 1,370 west, east and south pins at their coordinates, 520 north pins in order,
       41 chains

Revision B's top has not been routed. Its relays keep revision A's places, since the relay
boxes are a step of revision A's first placement.
