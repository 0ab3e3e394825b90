top-route-11
============

Three builds of the top from its committed synthesis and floorplan (commit 29fa110) with a
higher effort of the placement's repair, on a branch, 4 threads each, beside revision B's
sign-off. They are not merged.

Cause
-----

The placement's repair of run top-route-7, rebuilt here as the reference, stops at -109.3 ps
and reports why:

.. code-block:: text

   Room was not short (28594 um^2 free, 110.1 % of the cells): further steps gained less
   than they cost (rows marked x). At this slack 1 % of the period is worth 1.3 % of area.
   The target was taken to be out of reach: at the pace of the first steps over 10 % of the
   period would stay missed. Fewer steps were taken, ...

The band's rows are 47% full, so area is cheap there. The placement stage was given the
router's high effort, 20% of area for each 1% of period, and the setting that closes the
ends within reach when the worst cannot meet.

Builds
------

- **A**: the three settings in the placement and every later stage.
- **B**: high effort in the placement alone. The two option settings stay in the database for
  the later stages, which run at normal effort.
- **C**: as B, with the north branch's clock buffer held from the repairs and every output
  port buffered at the clock tree stage.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - figure (slow corner)
     - reference
     - A
     - B
     - C
   * - placed setup
     - -109.3 ps
     - +3.1 ps, TNS 0
     - +3.1 ps, TNS 0
     - +3.1 ps, TNS 0
   * - after the clock tree
     - -145.1 ps
     - -67.3 ps, TNS -0.2 ns
     - -111.4 ps, TNS -0.9 ns
     - -132.3 ps, TNS -1.0 ns
   * - first global route, before its repair
     - -398.8 ps
     - -564.0 ps
     - -489.2 ps
     - -600.8 ps
   * - global route, after its repair
     - -214.8 ps
     - -287.5 ps, TNS -36.7 ns
     - -679.6 ps, TNS -114.6 ns
     - -542.8 ps, TNS -73.2 ns
   * - tracks over the reduced capacity
     - 4,481
     - 5,974
     - 5,280
     - 5,726
   * - final setup
     - -162.2 ps, TNS -117.2 ns
     - -170.0 ps, TNS -14.0 ns
     - stopped
     - stopped
   * - final hold (fast)
     - +1.3 ps
     - +5.0 ps
     -
     -

The placement meets the specification's placed timing bar of -35 ps with room to spare,
and the band's area does not grow (47.1% of its rows). The gain does not survive global
routing. The first global route reads 90 to 200 ps worse than the reference's, on the slice
ports' return paths from the slice edge registers down to the band, and the band's west end
overflows more. Build A ends 8 ps worse in the worst path and 100 ns better in TNS. Build B's
repair on global routes made the worst path worse.

In builds A and B the clock tree stage copied the north branch's buffer onto about twelve of
the band's leaf buffers for its fanout, so the link registers above the slices took their
clock from 200 um away, and the route stage's delay buffers found only 23 of the 521
registers behind the original buffer. The port registers then spread from -89.9 to +34.2 ps
of the mean arrival in build A's final layout, and the worst pin slew was 594 ps. Build C
held the buffer with ``set_dont_touch``, which kept all 521 registers on it, but the route
stage then could not insert its delay buffers ahead of it (RSZ-3017) and stopped.

Not done: detailed routing of builds B and C, and any sign-off check of these layouts. The
placement settings stay off the main flow until the global route keeps their gain.
