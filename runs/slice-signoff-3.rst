slice-signoff-3
===============

A whole sign-off of the routed slice, run as ``signoff run -j 4 signoff/harq_slice.toml``
on a new machine after the slice was rebuilt from an empty build folder (``make slice-final
slice-abstract``, 8 threads, 1 minute 42 seconds). The slice's RTL and scripts are those of
commit 365ef87, and the rebuild gave the figures of run slice-route-2 again: 39,512
synthesized cells, placed slack +27.3 ps and no router violation. The run took 30 minutes
beside top placements.

It ended::

   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

The figures that it compared with runs/signoff.csv were equal, so the record is unchanged.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-2
     - slice-signoff-3
   * - setup slack
     - +28.9 ps
     - +28.9 ps
   * - hold slack (fast)
     - +10.0 ps
     - +10.0 ps
   * - mutants
     - survivors 17 and 31
     - survivors 17 and 31
   * - record
     - 31 of 32, the open-list row
     - 31 of 31

This is the slice's first SIGNOFF PASS. What the pass does not cover: mutant survivors 17
(the reset of the write steering's room count) and 31 (the bank read queue's one-entry
bypass) still need better tests; the drc check ran its deck on 68 of the die's 340 windows;
and the SRAM has no layout, so LVS and DRC take it as its LEF pins.
