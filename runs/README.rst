Runs
====

Each run that decided something has a record beside this table. Stage is the last stage
that the run reached. Slack is at the slow corner, in ps, as the stage's own timer reports
it (placement figures use estimated wires, so they are estimates). Area is the cell area
after the stage, macros excluded. A dash means the stage does not measure the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 8 18

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - slice-place-1
     - placement
     - +20.8
     - 0.0
     - -5.7
     - 0
     - -
     - 9,271
   * - slice-place-2
     - placement
     - +30.3
     - 0.0
     - -5.8
     - 0
     - -
     - 9,234
   * - slice-equiv-1
     - equivalence
     - -
     - -
     - -
     - -
     - -
     - -
