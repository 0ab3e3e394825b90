slice-signoff-2
===============

A whole sign-off of the routed slice on commit eb9488c, run as ``signoff run -j 4
signoff/harq_slice.toml`` after the slice was rebuilt from a clean build folder
(``make slice-final slice-abstract``, 8 threads). The rebuilt slice gave the same figures as
run slice-route-2: 39,512 synthesized cells, routed slow setup +24.5 ps and hold +25.0 ps,
fast hold +11.0 ps, no router violation. The run took 30 minutes beside a top placement.

It ended ``SIGNOFF FAIL harq_slice (not signed off): 27 passed; failed: record``. The
figures of runs/signoff.csv, written by the run before it with ``--record``, now compare
equal, and the only failing item of ``record`` was the open-list row for the missing
figures::

   FAIL  record       31 of 32 items passed, 0 s
           fail pending/*: nothing fails under the pending row harq_slice:record: remove the row

We removed that row from signoff/pending. The next whole run should pass at this level.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-1
     - slice-signoff-2
   * - setup slack
     - +28.9 ps
     - +28.9 ps
   * - hold slack (fast)
     - +10.0 ps
     - +10.0 ps
   * - mutants
     - 28 of 30 caught
     - survivors 17 and 31 as before
   * - record
     - no rows
     - 31 of 32, the open-list row

What stays open at this level: survivors 17 (reset of the write steering's room count) and
31 (the bank read queue's one-entry bypass) still need better tests, the drc check judged
68 of 340 windows, and the SRAM has no layout, so LVS and DRC take it as its LEF pins.
