slice-signoff-1
===============

The first whole sign-off of the routed slice. ``make slice-final`` ran again at eight threads
(``FLOW_THREADS=8``) in ``build/slice``, from the floorplan through the clock tree, routes and
final stage, and gave the same figures as ``slice-route-2``. Sign-off then ran every check once
on its synthesized netlist, final DEF and GDS:

.. code-block:: text

   signoff run signoff/harq_slice.toml --out build/signoff/harq_slice_full

The run took 18.6 minutes (signoff 1.6d). A CI run shared the machine, and the lowest free
memory that we sampled was 8.9 GB of 47 GB.

Verdict
-------

``SIGNOFF FAIL``. Of the 28 checks that had something to judge, 27 passed. The one miss is
``record``, which has no recorded figures to compare with. Every other check of function,
logic, timing, layout and the decks passed or had nothing to judge.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 267 s
   PASS  lvs          7 of 7 items passed, 282 s
   PASS  bench        15 of 15 items passed, 497 s
   PASS  gatesim      24 of 24 items passed, 868 s
   PASS  drc          3 of 3 items passed, 874 s
   PASS  clocks       10 of 10 items passed, 887 s
   PASS  routing      6 of 6 items passed, 888 s
   PASS  mutants      2 of 2 items passed, 954 s
   PASS  power        3 of 3 items passed, 1027 s
   PASS  ir           2 of 2 items passed, 1117 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for harq_slice: run once with --record, and commit it
   figures: ... synth_cells=39504 die_area_um2=32926 core_area_um2=32751 cell_area_um2=10867
     wire_length_um=5.8319e+05 power_mw=74.397 period_ns=0.6896 setup_slack_ns=0.028919
     hold_slack_ns=0.00999 timed_endpoints=74934 exceptions=3 excepted_endpoints=16
   SIGNOFF FAIL harq_slice (not signed off): 27 passed; failed: record; not applicable: frozen,
     antenna, rebuilt, levels, goals, faults

The other passing checks were lock, placement, size, grid, structure, macros, design,
crossings, electrical, parasitics, corners, rtl, equiv, coverage, sdc, constrained and
exceptions. Frozen, rebuilt, levels, goals and faults had nothing to judge, and the kit has
no antenna rules.

The record miss
---------------

The record check holds the main figures of each run within 2% of the row in
``runs/signoff.csv`` (a slack within 2% of the period). The repository has no such file, so
the check stopped at its one item, ``run``, with status error and no figure. The design and
the configuration play no part in it. The fix is to run the next whole sign-off with
``--record`` and commit the file that it writes, since CI can't record. Until then the miss
stands in ``signoff/pending`` as ``harq_slice:record``. With that row in place, a run of
``--only record`` (an output folder of its own) printed the check as OPEN, so the key
matches. A whole run with the row was not made.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - ``slice-route-2``, slack, electrical and clocks only
     - this run, every check
   * - setup, SS / TT / FF (ps)
     - +28.9 / +112.1 / +156.4
     - +28.9 / +112.0 / +156.3
   * - hold, SS / TT / FF (ps)
     - +24.5 / +17.9 / +10.0
     - +24.5 / +17.9 / +10.0
   * - shift mode setup, SS (ps)
     - over 7,100
     - +7,083.9
   * - clock skew, latency (ps)
     - 47.9, 300
     - 47.9, 300.3
   * - port registers from their mean, func SS / TT / FF (ps)
     - 12.0 / 9.5 / 7.9
     - 12.0 / 9.5 / 7.9
   * - clock pin slew at TT (ps)
     - 29.3
     - 29.3
   * - utilization (%)
     - 67.8
     - 67.8
   * - cell area, no fill or taps (um2)
     - not read
     - 10,867
   * - wire length (um), vias
     - not read
     - 583,188, 659,337
   * - router violations, DRC markers judged
     - not read
     - 0, 0
   * - power, of which the macros (mW)
     - not read
     - 74.4, 60.5
   * - static IR drop (limit 1.5%)
     - not read
     - 0.78% (5.5 mV)
   * - mutants caught, all / control
     - not read
     - 28 of 30, 20 of 20

The flow's own final report read +24.5 ps setup and +11.0 ps hold (``scripts/check_slack.py
--stage final``: SLACK PASS). The port registers' limit is 34.5 ps in func mode. Shift mode
gives the run's ``port_skew_ns`` figure of 15.4 ps, against 500 ps.

In the table of runs, TNS is 0.0 because no endpoint has negative slack (sign-off gives no
TNS), hold is the fast corner's, and area is sign-off's cell area without fill, decap or
taps (the flow's final stage reports 10,975 um2).

What was not checked
--------------------

The checks passed with these notes, each of which leaves something unjudged:

- DRC ran on 68 of the die's 340 windows, and 43,384 markers in 11 rules that stock blocks
  also break were not judged.
- The kit has no LVS deck, so the GDS's metal and vias were traced to the cells' pins and no
  device was extracted. The fakeram has no layout. It stays empty in the GDS and both decks
  take it as its LEF pins.
- Paths through the fakeram are estimates, because its timing views are typical only. The
  macros' power (60.5 of the 74.4 mW) is only what their Liberty and the limits' 3.5 mW a
  macro state, so power and drop are estimates too.
- The drop (VDD 0.78%, VSS 0.70%) was computed with ideal supplies fed over the 111 pin
  shapes of each net on M6, not from the top's straps or bumps.
- Equivalence, both from the netlist and from the RTL, held ``scan_en`` at 0 and left the
  scan outputs out. Crossings did not search shift mode. Neither Liberty nor the SDC limits
  fanout, so fanout was not judged.
- The bench reached the slice through the top's testbench only.
- Two mutants survived (17 and 31 in the run's list). One holds ``reset_n`` at 0 in the
  condition that loads ``room[b]`` in the write steering. The other inverts the one-entry
  test that picks the fast head of a read queue. Each still needs a test that catches it.
- Utilization is 67.8% against the specification's 63%, which the placement check does not
  judge. It stays open as ``slice_utilization``.
