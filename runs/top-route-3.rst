top-route-3
===========

The top's first clean detailed route, and its final stage with the GDS merge (``make
top-route`` and ``make top-final``, 5 threads), on the RTL of commit 29e1c7d and its outline
of 775.9 x 276.2 um. Three runs led to it: the scripts of that commit through the global
route (base), a run with the clock tree's spacing rule cut back and padded clock gates (A),
and the run that closed (B), which adds the strap ends under the slices and repeated router
calls. Run B took 13 minutes from the power grid to the end of the detailed route, and the
final stage 1.5 minutes. A repeat with the scripts as they now stand, whose comments had
changed since, gave the same figures and took 12 minutes from the power grid to the GDS.

Cause
-----

The base run repeated top-route-2 in the new outline. The global route left 37,405 gcell
edges over the reduced capacity (45,120 tracks, all with free tracks), nearly all of them
horizontal and between x = 80 and 180 um, over the whole height of the band:

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:26 usage:33 congestion:7
       bbox = (132.2400, 62.7000) - (132.8100, 63.2700) on Layer -

This is the middle of the dematcher, whose flops spread from x = 0 to 300 um. Of the 2,831
signal nets that cross x = 130 um in the band, 1,527 run from dematcher registers to
dematcher registers, against about 3,600 horizontal tracks across the band at the reduced
capacity, as we count them from the track pitches. That load alone is high but was not the
cause. The router's estimate of a detailed route, taken on copies of the stage databases
outside the flow, found no crowded area after placement and 74,618 expected violations after
the clock tree, about 46,000 of them between x = 80 and 160 um. The tree builder gives
double spacing to the upper half of the tree's levels by default, 3,096 nets here, and the
trunks to the west end cross the dematcher on M4 and M6, the same horizontal layers that its
buses need. With the rule taken off those nets on a copy of the tree's database, the
estimate fell to 10,341, with its worst place at the context macros rather than in the west
band.

The clock gates under the worst places of top-route-2 were most likely a sign of the
crowding rather than its cause. The gates still get a free site on each side in legal
placement: their enable and test enable pins lie within 0.15 um of the left edge and their
output on the right edge, so two gates side by side put pins of different nets 0.09 um apart
on M1.

Fixes
-----

- The clock tree keeps double spacing on its root nets alone (run A and after).
- Clock gates get one site of padding on each side at every legal placement, but not in
  global placement, where it had cost 600 ps of slack in top-route-2 (run A and after).
- The band's M5 and M6 straps end a macro halo below the slices (run B). Run A's detailed
  route left 75 spacing faults on M5 at y = 71.13 um, one under each slice pin that stands
  over a band VSS strap. Those straps ran up to the M6 strap at y = 70.84 to 71.13 um, 0.15
  um below the slice edge, which left the router no room to step round them. Top-route-2
  listed 66 spacing faults on M5, probably the same ones. The VSS straps now end at y =
  69.95 um and the VDD straps at 70.22 um, and the grid check still finds every shape of
  both nets connected.
- The detailed route is called again while a call still lowers the count of violations, up
  to four calls, because a call that stops goes on from its own wires in the next (run B).
  If violations are left, the stage now writes its database before it fails, so that they
  can be looked at. Run B closed in its first call, so the repetition was not needed there.

Results
-------

.. list-table::
   :header-rows: 1

   * - figure
     - base
     - A
     - B
   * - placed WNS / TNS
     - -135.4 ps / -37.4 ns
     - -135.4 ps / -37.4 ns
     - -113.4 ps / -38.0 ns
   * - WNS after the tree
     - -109.9 ps
     - -137.4 ps
     - -124.0 ps
   * - global route: edges over the reduced capacity
     - 37,405 (45,120 tracks)
     - 12,842 (13,068 tracks)
     - 9,036 (9,215 tracks)
   * - edges short of free tracks
     - 0
     - 0
     - 0
   * - tightest place of the global route
     - (123.1, 70.7) um, west band
     - (672.6, 44.5) um, context macros
     - (671.5, 35.3) um, context macros
   * - WNS / TNS / fast hold after the global route
     - -202.8 ps / -268.0 ns / +3.5 ps
     - -211.3 ps / -485.7 ns / -2.9 ps
     - -136.0 ps / -218.9 ns / +4.2 ps
   * - detailed route
     - not run
     - 394 violations after 6 rounds, one call, 146 s
     - 0 after 16 rounds, one call, 193 s
   * - final WNS / TNS / fast hold
     - -
     - extraction failed on 163 faults
     - -136.2 ps / -122.8 ns / +4.7 ps
   * - cell area, macros excluded
     - 28,870 um2 (global route)
     - 28,627 um2 (global route)
     - 29,675 um2 (final)

Run B's first router call went 33,562, 14,180, 9,177, 5,955, 3,391, 219, 71 and 43 over its
first eight rounds, then 33 to 51 over three new starts, and 28, 0, 0 and 0 in a fourth.
Repair on the extracted wires then added 3,162 buffers and 2,637 hold buffers, and the route
after it went from 15,670 to 0 in 79 s. The closing check counts 0 violations. The final
stage extracted the layout without faults and streamed ``final.gds`` with 264 cells, the
context macro being the one allowed empty cell.

A copy of run B with the placer's seed at 2 instead of 1, run outside the flow, also closed
in its first router call, from 29,126 to 0 in 14 rounds, after a global route with 9,723
edges over the reduced capacity and -130.2 ps of slack.

Of run A's 394 violations, 75 were the M5 faults at the slice edges, 247 lay at x = 80 to
160 um (end-of-line keep-out, end-of-line spacing and shorts on M2 and M4) and 62 at x = 200
to 240 um. The router counted more nets than tracks at its worst places, such as x = 134.9
um, y = 7.6 um.

Timing from placement to global route
-------------------------------------

The slack lost between the tree and the global route comes from the clock. We read the
slow-corner clock arrival at all 37,273 register clock pins of run B at three stages:

.. list-table::
   :header-rows: 1

   * - stage
     - mean arrival
     - standard deviation
     - latest
   * - clock tree, placement estimate
     - 580.2 ps
     - 22.4 ps
     - 607.3 ps
   * - global route estimate
     - 672.2 ps
     - 32.1 ps
     - 744.1 ps
   * - extracted, final
     - 601.4 ps
     - 31.0 ps
     - 676.6 ps

On the global routes each register's clock comes 91.9 ps later than after the tree on
average, unevenly (standard deviation 19.9 ps, from -12.9 to +153.5 ps). That is where the
first timing after the global route falls (-124.0 to -179.6 ps in run B, with hold missed by
66.7 ps at the slow corner and 51.5 ps at the fast one), and hold repair at that stage added
20,045 hold buffers. Extraction puts the clock back to 21.1 ps later than the tree's
estimate, so the global route's estimate of the clock wires is about 70 ps too slow. What
stays after extraction is a spread along the band: the registers at x = 0 to 300 um are
clocked about 40 ps after those at x = 400 to 775 um, where the tree's estimate had them
level. The routed tree is slower toward the west end than the tree builder planned it.

Open points
-----------

- Run B meets neither setup (-136.2 ps) nor the slew limit at one pin. The worst path runs
  from a register in ``g_slice[1].u_port`` back to its own input, where hold repair left an
  HB1xp67 delay cell driving 25 um of wire (244 ps, and a 535 ps slew at the next buffer
  against the limit of 320 ps). The next worst path, in the dematcher's queues, misses by
  105.1 ps.
- Design repair on the global routes added 9,194 buffers in run B, most of them for 8,199
  nets into or over the slices on which the router wants sharper edges than any limit of the
  project asks for. The setting that would turn this off is one of the router's own
  commands, which the layout scripts do not use.
- The padding of the clock gates was not measured on its own: runs A and B both have it.
- No sign-off check was run on this layout.
