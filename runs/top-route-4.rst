top-route-4
===========

The top from the clock tree to the final stage (``make top-final``, 5 threads), on the RTL
of commit 29e1c7d and the placement of top-route-3. We looked for the causes of three gaps
that top-route-3 left: the global route's estimate of the clock, the hold cells that repair
put in on it, and the buffers that design repair put in on the global routes. Against the
reference B, four runs followed (C to F), all from the clock tree stage on:

- B: the scripts of top-route-3. This is the build that the folder held when we began,
  read from its logs and databases before the other runs.
- C: the router's noise cures off, and no hold repair on the global routes.
- D: no hold repair on the global routes, with the noise cures left on.
- E: C with design repair on the extracted wires in the route stage.
- F: E with a slew margin of 10% for that repair. This is the run that we kept.

Cause
-----

**Clock estimate.** We wrote the global route's estimate of run B as SPEF and compared it
net by net with the extraction of run B's final stage. The nets of 5 um or more that both
hold were used: 63,367 signal nets and 4,073 clock nets.

.. list-table::
   :header-rows: 1

   * - nets
     - wire capacitance, estimate over extraction
     - wire resistance, estimate over extraction
   * - signal
     - 1.025
     - 1.029
   * - clock
     - 1.098
     - 1.178

We then fitted each layer's resistance and capacitance per micron to the extraction, from
the lengths of the detailed routes in the final DEF (69,540 nets). Resistance fits exactly,
and the vias agree with the platform within 2%. The platform's values, which the flow uses
for every estimate, differ as follows:

.. list-table::
   :header-rows: 1

   * - layer
     - R, platform (ohm/um)
     - R, extraction (ohm/um)
     - C, platform (fF/um)
     - C, extraction (fF/um)
   * - M2
     - 46.2
     - 29.7
     - 0.185
     - 0.264
   * - M3
     - 36.3
     - 31.3
     - 0.154
     - 0.176
   * - M4
     - 20.3
     - 18.0
     - 0.189
     - 0.216
   * - M5
     - 19.3
     - 19.0
     - 0.172
     - 0.183
   * - M6
     - 11.9
     - 11.9
     - 0.176
     - 0.220
   * - M7
     - 12.5
     - 12.5
     - 0.147
     - 0.133

The capacitance fit scatters by 13% over the nets, and its values move by about 10% with
the weighting, since coupling depends on the neighbours. On the detailed routes' own
lengths the platform's values give 14% more resistance and 19% less capacitance than the
extraction for signal nets (8.5% and 11% for clock nets). The estimate still ends near the
extraction for signal nets, so the global routes are likely about a quarter longer than
the detailed ones. The per-layer values are therefore not what makes the clock late. We timed
run B's global-route database with three sets of values (mean slow arrival at 37,195
register clock pins of ``clk``):

.. list-table::
   :header-rows: 1

   * - layer values
     - mean clock arrival
     - setup WNS
     - fast hold WNS
   * - platform
     - 673.3 ps
     - -150.2 ps
     - -1.3 ps
   * - fitted R and C
     - 709.8 ps
     - -194.4 ps
     - -13.6 ps
   * - fitted R, platform C
     - 668.6 ps
     - -149.1 ps
     - +3.1 ps

The fitted values take the estimate further from the extraction (601.4 ps in top-route-3),
so we did not calibrate the layers. The router's other estimate model, on gcell centers,
gave 625.3 ps, but 15% less capacitance than the extraction on signal nets, and it was not
used either. What stays is a global-route clock about 70 ps late, whose spread over the
registers (-13 to +154 ps against the tree) makes hold repair on it pad paths that meet
hold once extracted.

**West lag.** In run B the clock nets at x < 300 um had 39% of their capacitance to
neighbours, against 18% at x > 400 um, and 0.215 against 0.173 fF per micron. The west's
clock nets run 41% of their length on M6, against 20% in the east, next to the
dematcher's buses on M4 and M6. The estimates price each layer at one value, so the
tree is level on them and late in the west once extracted.

**Design repair on global routes.** Run B's repair put 9,194 buffers on 8,583 nets, most of
them into or over the slices, where the router sharpens edges against crosstalk. No limit
of the project asks for that. With the cures off the same repair put in 1,142 (run C).

Fixes
-----

- The global route stage repairs design and setup, but not hold (runs C to F). Past the
  tree, hold is repaired once, on the extracted wires in the route stage.
- The noise cures are turned off by a setting in a hook file under ``tools/`` that the make
  include names, and that the clock tree, global route and route stages source after
  reading their database (runs C, E and F).
- The route stage runs design repair on the extracted wires before its timing repair, with
  a slew margin of 10% (runs E and F). Run C's final stage had left one slew violation, a
  BUFx3 driving 142 um of M2 and M3 wire in the west at 354.5 ps against 320 ps. Without
  the margin, run E's repair left 322.6 ps on the buffer that it put in.

Results
-------

Slack is at the slow corner and hold at the fast one. Cell counts are the cells that each
repair put in, as buffers for design and setup and hold cells for hold. Setup repair also
puts in hold cells where it breaks hold, and these are counted with hold.

.. list-table::
   :header-rows: 1

   * - figure
     - B
     - C
     - D
     - E
     - F
   * - tree, after repair: WNS / TNS
     - -124.0 ps / -96.7 ns
     - -101.4 ps / -56.3 ns
     - -124.0 ps / -96.7 ns
     - -101.4 ps / -56.3 ns
     - -101.4 ps / -56.3 ns
   * - tree repair: design / setup / hold
     - 118 / 902 / 9,262
     - 117 / 7,709 / 9,170
     - 118 / 902 / 9,262
     - 117 / 7,709 / 9,170
     - 117 / 7,709 / 9,170
   * - first global route: WNS
     - -179.6 ps
     - -228.2 ps
     - -179.6 ps
     - -228.2 ps
     - -228.2 ps
   * - global-route repair: design / setup / hold
     - 9,194 / 186 / 20,045
     - 1,142 / 45 / 649
     - 9,194 / 186 / 774
     - 1,142 / 45 / 649
     - 1,142 / 45 / 649
   * - global route: WNS / TNS / hold
     - -136.0 ps / -218.9 ns / +4.2 ps
     - -107.3 ps / -124.6 ns / -51.0 ps
     - -145.5 ps / -219.8 ns / -56.3 ps
     - -107.3 ps / -124.6 ns / -51.0 ps
     - -107.3 ps / -124.6 ns / -51.0 ps
   * - edges over the reduced capacity (all with free tracks)
     - 9,036
     - 10,347
     - 9,713
     - 10,347
     - 10,347
   * - extracted before repair: WNS / hold
     - -139.3 ps / +5.0 ps
     - -97.6 ps / -22.0 ps
     - -138.5 ps / -26.7 ps
     - -97.6 ps / -22.0 ps
     - -97.6 ps / -22.0 ps
   * - route repair: design / setup / hold
     - 0 / 3,162 / 2,637
     - 0 / 0 / 9,332
     - 0 / 2,951 / 11,892
     - 8 / 0 / 9,340
     - 42 / 0 / 9,340
   * - cells put in, all repairs
     - 45,506
     - 28,164
     - 35,279
     - 28,180
     - 28,214
   * - router violations
     - 0
     - 0
     - 0
     - 0
     - 0
   * - final: WNS / TNS / hold
     - -136.2 ps / -122.8 ns / +4.7 ps
     - -89.1 ps / -74.7 ns / +6.3 ps
     - -106.5 ps / -128.2 ns / +5.4 ps
     - -88.4 ps / -73.2 ns / +6.0 ps
     - -88.4 ps / -75.5 ns / +6.0 ps
   * - final: worst slew against the limit of 320 ps
     - 535.0 ps
     - 354.5 ps
     - 402.4 ps
     - 322.6 ps
     - 287.6 ps
   * - cell area, macros excluded
     - 29,675 um2
     - 28,351 um2
     - 29,048 um2
     - 28,352 um2
     - 28,354 um2
   * - wall time, tree to GDS
     - 10.0 min
     - 11.3 min
     - 9.0 min
     - 6.6 min
     - 6.7 min

Run B's figures are those of top-route-3. Wall times vary with the load of the shared
machine: runs C and E did the same work in 11.3 and 6.6 minutes. A repeat of run F from the
global route, with the scripts as they now stand (a comment had changed), gave the same
figures in 5.0 minutes.

Leaving hold to the route stage alone (run D) takes the final from -136.2 to -106.5 ps,
and turning the cures off as well (run C) takes it to -89.1 ps. We did not run the cures
off with hold repair kept on the global routes. Without the cures the tree's setup repair
reaches -101.4 ps instead of -124.0 ps, with 7,709 buffers against 902, and the global
route's design repair puts in 1,142 buffers instead of 9,194. The worst final path of run F is no longer a hold artifact: it runs
through 27 cells of the dematcher, from a queue's full flag in the west to a register
whose clock passes a clock gate, with 116 ps of skew against it:

.. code-block:: text

    1.8  627.2 ^ u_rx_dematch.g_queue[1].u_queue.full$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_SL)
        1254.8   data arrival time
    0.5 1200.4 ^ u_rx_dematch.reach_after[78]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
   23.0 1202.5   clock reconvergence pessimism
  -36.1 1166.4   library setup time
         -88.4   slack (VIOLATED)

No path of run F's ten worst goes through a hold cell, where run B's named seven. Run F
meets the slew limit, with 287.6 ps at worst. Its TNS is 2.3 ns worse than run E's, for
34 more buffers.

Open points
-----------

- Setup still misses by 88.4 ps at the final stage, with -75.5 ns of TNS. The route stage
  found 3,348 endpoints under its setup margin before its repair, which resized cells but
  put in no buffer, because further steps gained less than they cost in area.
- The west lag stays. Run C's final stage had a mean slow arrival of 597.0 ps, 616.0 ps at
  x < 300 um and 584.3 ps at x > 400 um. Double spacing on the west's clock nets would cut
  their coupling, but it crowded the dematcher's tracks in top-route-3.
- More than half of the route stage's hold cells pad scan paths. Of the last 9,000 hold
  cells of run C, 4,864 drive scan inputs and 2,650 drive other hold cells. Chains stitched
  in the order of the tree's leaves might need fewer, which was not tried.
- The hold repair is not bounded by wire length. Run C's final DEF has 37 hold cells that
  drive more than 25 um of wire and 7 that drive more than 40 um (at most 60 um, an
  HB1xp67). None of them lies on the ten worst setup paths, and the bound was not tried.
- The estimate's clock stays about 70 ps late at the global route, since neither per-layer
  value set corrects it. Setup repair on the global routes still works on that clock.
- No sign-off check was run on these layouts.
