top-clock-1
===========

The top's clock tree and global route rebuilt on a branch from the placement of run
top-route-14 (a copy of main's build up to the clock tree stage), 8 threads, in steps. Step 1
runs the clock tree stage of commit 988535e and the global route on the same placement.
Step 2 places again with a wider search for the slice ports' relay registers and then runs
the new tree and the global route. Step 3 does the same with only the scan fix of step 2's
search. No detailed route and no sign-off check was run, so every figure below is an
estimate of the tree stage (placement wires) or of the global route. The machine was shared
with a CI run of 8 threads during steps 2 and 3.

Clock tree
----------

The top's registers sat at 562 to 593 ps at the slow corner, in 15 to 20 levels of buffers,
and the slices' clock pins at 220 to 226 ps in seven. The slices' views carry their own tree
behind the pin (270 to 379 ps at the slow corner), and the tree builder balances every
register to the pin's arrival plus about 340 ps. With every sink on one net the slices hung
on the band's upper levels, and slice 1's branch ran west past its pin to x = 210 um and back.
The registers were then padded to match. On the worst routed path of run top-route-14 the
launch and capture clocks share only their first four buffers (16.7 ps of reconvergence
credit), so the derates act on about 560 ps of tree on each side. Midway between early and
late the two clocks arrive at 637.0 and 630.6 ps on the final SPEF, so 6 ps of the 95 ps
between launch and capture are skew of the tree, and the rest is the spread between the late
launch (+45.8 ps) and the early capture (-43.6 ps). That spread grows with the unshared
latency, which is why the latency matters here more than the tree's own skew.

The clock tree stage now hangs every sink but the four slices on one ``BUFx16f`` at the clock
entry before the tree is built. The slices' pins get a branch of three levels of their own,
and the band's tree, gated branches included, is built and balanced behind the new buffer as
before. The context macros join a leaf net of that tree. The derivation of the latency target
(530 ps at the slow corner on the tree's estimate) is in the plan (Clocking, Top clock tree).

The register figures below come from a script outside the repository that reads each stage's
database, walks every register's clock path and takes the midpoint of early and late arrival
at each corner. "Gated" registers sit behind a clock gate, "slice port" registers are those
of ``g_slice[*].u_port``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - clock tree stage (slow corner unless named)
     - before (run top-route-14's stage)
     - step 1
   * - slices' clock pins, early arrival
     - 219.8 to 226.0 ps
     - 174.1 to 187.1 ps
   * - registers, mean and range
     - 570.9 ps, 561.9 to 592.9 ps
     - 533.4 ps, 520.2 to 552.6 ps
   * - registers at the fast corner
     - 350.3 ps, 336.4 to 366.6 ps
     - 323.5 ps, 313.4 to 353.0 ps
   * - levels of buffers to a register
     - 15 to 20
     - 10 to 13
   * - gated and free registers, means
     - 570.4 and 573.3 ps
     - 533.3 and 533.9 ps
   * - slice port registers, gated and free, means
     - 570.6 and 572.9 ps
     - 533.2 and 534.0 ps
   * - return edge registers (``edge_rsp``), range
     - 565.2 to 573.6 ps
     - 527.5 to 537.3 ps
   * - core port registers against the mean, slow and fast
     - -4.3 to +12.2 ps, -8.2 to +14.0 ps
     - -9.2 to +14.4 ps, -9.6 to +29.5 ps
   * - clock buffers
     - 4,382
     - 3,997
   * - worst clock pin slew
     - 72.0 ps
     - 65.9 ps
   * - setup after the stage's repair
     - -52.5 ps, TNS -0.32 ns
     - -48.2 ps, TNS -0.15 ns
   * - hold after the stage's repair, slow and fast
     - +12.5 ps, +2.7 ps
     - +10.0 ps, +1.0 ps

``report_clock_skew`` reads 391.3 ps before and 422.9 ps after, between a slice's clock pin
and a register. It counts the pin without the slice's own latency, so it measures that latency
and not the registers' skew. The worst setup paths at the stage stay the slice ports' combine
credits into the dematcher's clock gates (-52.5 ps before, -48.2 ps after). The worst hold is
now on fill data inputs (+1.0 ps at the fast corner), whose link registers above the slices
run up to 29.5 ps after the mean there. Their one buffer in the north rows sits behind a long
wire, which is slower against the band's shorter tree at the fast corner than at the slow one.

Global route
------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - global route stage (slow corner unless named)
     - before (run top-route-14)
     - step 1
   * - setup after the stage's repair
     - -355.8 ps, TNS -55.3 ns
     - -261.8 ps, TNS -18.1 ns
   * - hold, not repaired at this stage, slow and fast
     - -71.4 ps, -63.8 ps
     - -46.8 ps, -70.3 ps
   * - demapper inputs, hold at the fast corner and setup at the slow one
     - +6.7 ps, -128.7 ps
     - +2.4 ps, -57.4 ps
   * - registers, mean and range
     - 679.4 ps, 570.9 to 751.4 ps
     - 631.2 ps, 601.9 to 698.5 ps
   * - slice port registers, gated and free, means
     - 692.3 and 686.1 ps
     - 643.0 and 637.9 ps
   * - core port registers against the mean
     - -108.6 to +22.3 ps
     - -28.2 to +32.3 ps
   * - pins over the slew limit
     - 74
     - 41
   * - tracks over the reduced capacity
     - 6,442
     - 8,831
   * - ``edge_rsp[131]`` to ``band_tr_rsp[399]`` of slice 0
     - -337.8 ps
     - +26.6 ps

The global route's estimate prices clock wires high and unevenly, as before. On it the
registers spread over 97 ps, against 180 ps before. The worst paths are still the
slice ports' return wires:

.. code-block:: text

   g_slice[0].u_port.g_east_return[0].g_first.edge_rsp[62] -> g_slice[0].u_port.band_tr_rsp[330]
    671.4 launch clock at the edge register (behind u_rsp_gate), 589.6 capture clock
    263.6  1129.9 ^ rebuffer14580/Y (INVx6_ASAP7_75t_SL)
   -261.8   slack (VIOLATED)
   g_slice[3].u_port.g_west_return[0].g_first.edge_rsp[104] -> g_slice[3].u_port.band_dl_rsp[370]
   -254.8   slack (VIOLATED)

The hold misses of the global route move from the spill outputs to the fill inputs, both on
the link registers above the slices, which run early on the global route's estimate until
the route stage delays their branch. Global route overflow rose by 2,389 tracks with the new
tree. Where it rose was not looked at.

Return wires
------------

The return wires run along the band's top rows, directly under the slices, where every slice
pin comes down into the band and the slice ports' edge registers fill 29 rows. In the routed
layout of run top-route-14 the wire from ``rebuffer195767`` to ``load_slew436326`` on the
worst path spans 24 um between its pins, both at y = 68 to 69 um, but is routed over 479 um,
and the wire before it spans 62 um and is routed over 160 um. Every net of that path is
under 95 um between its pins at the global route and at the end. No return wire runs over a
slice.

The wires are long because whole hops are. In the placement of run top-route-14, 800 of the
3,049 hops between two slice port registers are over 250 um, 242 over 400 um and the longest
719 um. Most of them are the first hop of a return chain, from the edge register under the
slice to the first band stage, which the relay step did not hold (review row P21): the timed
placement puts ten or more repeaters on such a wire, and the relay search looks through one. A
second fault moved chains that it did hold: a chain's end is the mean place of the last
relay's loads, and these included the scan input of the next flop of its chain, which the
stitching by location picks next to wherever the placer left the relay. On one placement of
this branch the end of slice 3's combine requests read 377 um in place of 676 um, and the hops
ran 121, 95 and 301 um.

Step 2 searched through up to 32 repeaters that drive nothing else and left scan inputs out
of a chain's end. It held 2,182 relays against 1,477, and in its placement 102 hops are over
250 um, 7 over 300 um and the longest relay hop is 396 um. The global route, however,
overflowed by 44,311 tracks against 8,831, nearly all of it in the band's west half between
x = 100 and 400 um, and the slack and the clock estimate went with it:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (slow corner unless named)
     - before (run top-route-14)
     - step 1
     - step 2
   * - placed setup
     - +3.1 ps, TNS 0
     - (same placement)
     - -36.3 ps, TNS -0.90 ns
   * - hops over 250 um, 400 um, longest relay hop
     - 800, 242, 719 um
     - (same placement)
     - 102, 1, 396 um
   * - clock tree stage setup, hold at the fast corner
     - -52.5 ps, +2.7 ps
     - -48.2 ps, +1.0 ps
     - -59.1 ps, +2.2 ps
   * - registers' mean arrival at the tree stage
     - 570.9 ps
     - 533.4 ps
     - 564.0 ps
   * - global route setup
     - -355.8 ps, TNS -55.3 ns
     - -261.8 ps, TNS -18.1 ns
     - -280.1 ps, TNS -126.5 ns
   * - tracks over the reduced capacity
     - 6,442
     - 8,831
     - 44,311
   * - pins over the slew limit at the global route
     - 74
     - 41
     - 81
   * - worst slack into ``band_tr_rsp``, ``band_dl_rsp``, ``band_sp_rsp``
     - -337.8, -186.6, -314.3 ps
     - -261.8, -254.8, -157.9 ps
     - -102.0, -202.6, -145.8 ps

So step 2 shortens the hops and mends slice 0's east return, but the crowded west half of
the band cannot take the relays' boxes, which close their rows to other cells. It repeats the
overflow that the search through any run of buffers met before (33,919 tracks), and it is not
committed. On step 2's placement the tree builder also padded the slices' pins to 224 to
237 ps and the registers to a mean of 564 ps. Its band tree reached its farthest registers
no sooner, so the latency target of 530 ps is met on one placement and missed by 34 ps on
the other.

Step 3 kept the flow's relay search and only left scan inputs out of a chain's end. That
held 758 relays against 1,477, most likely because a chain whose last relay reaches its real
loads through more than three buffers then has no end and is left free (not checked). It placed at -180.7 ps
(TNS -0.76 ns), and its global route reads -295.1 ps, TNS -61.9 ns, with 6,669 tracks over.
It is worse than step 1 and is not committed either. The scan inputs bias the chain ends
still, and a fix needs the deeper search of step 2 for the loads but not for the relays.

The tree stage's latency also moved with the placement: the registers' mean arrival was
533.4 ps on step 1's placement, 564.0 ps on step 2's and 593.6 ps on step 3's, where the
slices' pins were padded to 234 to 252 ps (early). A trial of the tree alone, without its
repair, with ``BUFx16f`` and ``BUFx24`` added to the tree's cells gave 582.9, 559.5 and
554.5 ps on the three placements, so it helps on two and loses 49 ps on the first, and the
flow keeps its cells.

What was not checked
--------------------

- No detailed route, no extraction and no sign-off check was run on either step, so the
  routed skew, the hold of the demapper inputs at sign-off and the slew pins of run
  top-route-14 are not known for this flow.
- Revision B was not run. Its placement keeps revision A's places and skips the relay step,
  and its clock tree stage runs the same script, so only the clock change reaches it.
- Only one placement seed was run for each step. The latency target of 530 ps is met on
  step 1's placement only; what sets the band tree's latency on the other two was not found.
- The hold of the demapper inputs at the fast corner reads +2.4 ps at step 1's global route
  against +6.7 ps before, on the global route's estimate, before the route stage's repair.
