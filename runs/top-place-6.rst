Top placement on the RTL of 0616091
===================================

We took the top through synthesis, floorplan, power grid and placement on the flow of the
record "Top regions sized from their contents", with the RTL of commit ``0616091`` (which
registers the slices' combine reports and shortens the rate dematcher's plan and the
descriptor unit's row start). The slice's abstract is that of ``slice-place-2``. Six threads.

Run top-place-6 is the committed flow of that record. Its repair ended at -497.7 ps, and the
legal placement stood at -801.3 ps: legalizing cost the paths that cross the slices about
300 ps. Run top-place-7 repairs once more after legalizing and legalizes again, which is now
in the flow.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top-place-6
     - top-place-7
   * - cells after synthesis (top-synth-3)
     - 153,221
     - 153,221
   * - cells after placement, with repair buffers
     - not counted
     - 181,466
   * - band's fill at the floorplan
     - 67.6%
     - 67.6%
   * - band's fill after placement
     - not read
     - 73.7% (30,504 of 41,368 um2)
   * - slice port regions' fill (29 rows each)
     - 66 to 69%
     - 67 to 70%
   * - WNS, slow corner (ps)
     - -801.3
     - -679.9
   * - TNS (ns)
     - -906.8
     - -844.7
   * - worst hold, ideal clocks (ps)
     - -5.7
     - -5.7
   * - final overflow
     - 0.099
     - 0.099
   * - standard cells (um2)
     - 30,912
     - 31,012

The worst hold is on the fill inputs, whose registers now sit right behind their pins with
no multiplexer; hold is not repaired at placement.

Worst paths by unit
-------------------

From ``make top-units`` on top-place-7. An end belongs to its register's unit; the clock
gates that synthesis inferred count under the unit of the flops they clock. Times are logic,
buffers and wire along the worst path.

.. list-table::
   :header-rows: 1
   :widths: 16 9 8 9 58

   * - unit
     - worst (ps)
     - ends
     - TNS (ns)
     - worst path
   * - ``u_link``
     - -679.9
     - 535
     - -137.2
     - ``spill_next[0]`` to ``spill_data[135]`` in the north strip: 386 ps of logic in the band,
       then the 367 um way across the slices (519 ps of buffers, 254 ps of wire)
   * - ``spill_up`` and other outputs held low in reset
     - -671.0
     - 8
     - -1.6
     - the core reset synchronizer to ``spill_up`` (-671), ``spill_valid`` (-227),
       ``fill_credit`` (-227), ``mod_tvalid`` (-174), ``fill_up``, ``dm_tready``,
       ``dec_tvalid``, ``enc_tready``: the gate after the last register, 340 to 440 um from
       the synchronizer
   * - ``u_link`` gates
     - -525.6
     - 47
     - -13.9
     - ``spill_next[0]`` to the enable of a spill register's clock gate, 397 um
   * - ``u_rx_dematch``
     - -468.8
     - 4,629
     - -467.5
     - ``pending[169]`` to ``plan[22]``: 835 ps of logic inside the unit
   * - ``u_rx_deliver``
     - -415.6
     - 509
     - -63.8
     - slice 2's ``u_port.dl_rsp_pipe[12]`` to ``out_soft[12]``, 413 um along the band
   * - ``u_desc``
     - -361.8
     - 338
     - -25.2
     - ``u_calc.product[1]`` to ``u_calc.product[16]``: 828 ps of logic, the product in one
       cycle
   * - ``u_tx_match``
     - -321.7
     - 1,483
     - -98.5
     - ``g_cursor[2].u_cursor.issued_low[0]`` to ``lead[1]``: 801 ps of logic
   * - ``u_desc`` gates
     - -297.1
     - 10
     - -2.7
     - ``u_calc.divisor_shifted[0]`` to a gate's enable: 812 ps of logic
   * - ``u_rx_dematch`` gates
     - -235.3
     - 446
     - -23.0
     - slice 1's ``u_port.settled`` to a gate's enable, 300 um
   * - ``u_rx_deliver`` gates
     - -227.2
     - 47
     - -4.9
     - ``out_ptr[1]`` to a gate's enable, 478 ps of logic
   * - ``u_tx_write`` and its gates
     - -157.4
     - 41
     - -1.6
     - ``skid_read_index`` to a gate's enable (328 um) and to ``enc_tready`` (-95.6)
   * - ``u_tx_match`` gates
     - -128.0
     - 58
     - -3.5
     - ``g_cursor[7].u_cursor.left[1]`` to a gate's enable
   * - slice ports 0 to 3
     - -103.5
     - 26
     - -1.2
     - ``u_link.read_cursor`` and ``spill_words`` to ``sp_credits[3]``: 550 to 580 ps of logic
   * - ``dec_tdata``
     - -41.1
     - 14
     - -0.2
     - ``u_rx_deliver.out_soft`` to the west pins, 290 um

The slices' own input pins all met. Against the RTL of ``b8ca5ff`` (top-place-5), the
delivery engine's worst went from -593 to -416 ps once the combine reports were registered,
and the rate dematcher's TNS from -822.5 to -467.5 ns. In all, 8,191 ends miss.

Checks
------

- Floorplan check: pass (41 chains, SLVT 17.35% of cells, channels 7.78 to 7.85 um).
- Equivalence (``make top-equiv``): equivalent, exit 0 (record "Top equivalence").
- Early sign-off (``make signoff-early LEVEL=harq_top``): SIGNOFF PARTIAL, the early run's
  best verdict, on the DEFs of both runs, with lock, placement (taps), exceptions,
  constrained and sdc passed, in 8 to 11 minutes. For a while the repository held two lists
  of open items (``tb/pending`` beside ``signoff/pending``), and the run then stopped at once
  with SIGNOFF ERROR; we ran it on a copy of the checkout without the empty ``tb/pending``
  until ``7ef25ba`` removed that list, and then in the checkout itself.

Congestion
----------

The placer's own routing estimate put the top 1% of the band at 1.81 times its target.
The router's routability check, which routes a copy globally, found that top-place-7 will not
route: 22% of the die (nearly all of the band) asks for more than 100% of its tracks, 305,527
tracks over 115% in all, and the worst spot asks for 732% at (368, 65) um, just inside slice
2's south edge. The same check gave 22% on top-place-5, 22% with port regions twice as tall
(a trial, which also lost 164 ns of TNS), and 12% with no slice port regions (top-place-4-free,
whose slice pins fail). The worst spot stays at x 368 um in every case, where the link's
crossing nets come down from M7 towards the link unit in the middle of the band.

The layout picture and a map of cell area over the rows show the band full at its west and
east ends and along its south rows, and a sparser belt in the middle under the slices.

What we concluded
-----------------

- The band as planned holds the top's cells (73.7% after placement) but not its wires. The
  top needs fewer cells, nearer the size check's 105,000; no region setting fixes a band that
  is over-asked almost everywhere.
- For the owners of the RTL: the spill path needs a register between the link's logic and
  the crossing, and the outputs held low in reset need a register after their gate (or a
  reset copy near their edge). The rate dematcher (4,629 failing ends), the rate matcher
  (1,483) and the descriptor unit miss inside the unit by 320 to 470 ps. The delivery engine
  still reads slice port responses 413 um away in one cycle.
- The paths across the slices have no rows to buffer in for 200 um, and the estimate prices
  their wire at the average of the layers, not M7's. A routed timing is needed before the
  crossing figures are taken as final.

Not run: clock tree, routing, hold repair, and a whole sign-off. Slack is estimated from
placement with ideal clocks.
