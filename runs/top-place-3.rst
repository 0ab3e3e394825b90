Top regions sized from their contents
=====================================

Run top-place-2 placed the top in the planned 64 um band only at 98% of its open rows. Its
regions closed rows that their cells did not use: the four slice port regions took 10,397 um2
of rows (58 rows under each slice) for about 3,200 um2 of registers, while the registers'
logic, which carries no unit name in the flat netlist, stood outside them. The north strip
took the link registers but not the buffers that repair put beside them, and the placer's
density was a stock 0.55, which it raised to what the cells needed. We kept the band and
changed the regions and the density. All runs here use the gated netlist of top-synth-2 (RTL
``b8ca5ff``, 153,101 cells) and six threads.

What changed
------------

- The band's fill is measured at the floorplan: its movable cells over its free rows, the
  rows below the slices less taps and end caps. It was 67.5% (27,904 of 41,368 um2).
- A slice port region now holds the port's registers with the logic and clock gates that
  serve them, or the slice, alone (traced back through cells whose every load is in the
  region). It spans the slice and takes as many rows as those cells need at the band's fill.
- The placer's target density is the band's fill plus 0.05.
- The north strip also takes the clock gates of the link registers and any hold multiplexer
  that reads them: 855 cells and 220 um2, 43 of them gates or hold logic. With gating the fill registers
  lose their multiplexers, so they are now in the strip too.
- Cells that placement and repair add join a region when every cell and pin around them is
  in it, a cluster of new buffers at a time (buffers between a port's registers, or between
  the link registers and their pins). Up to 178 cells joined in a placement pass.

Runs
----

top-place-3 is the old flow on the gated netlist. top-place-4 sized the regions with every
port register in them (34 to 39 rows each). top-place-4-free was a trial with no slice port
regions at all, only the north strip. top-place-5 puts in a port's region only the registers
that meet the slice's pins through logic (1,722 of the 2,062 to 2,403 of each port), and leaves
the rest, such as the credit counts that the band's units read, to the placer (29 rows each).
Slack is at the slow corner with wires estimated from placement and ideal clocks.

.. list-table::
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - top-place-3
     - top-place-4
     - 4-free, trial
     - top-place-5
   * - rows of each slice port region
     - 58
     - 34 to 39
     - none
     - 29
   * - WNS (ps)
     - -850.7
     - -817.5
     - -608.6
     - -672.6
   * - TNS (ns)
     - -2,499.3
     - -1,982.0
     - -1,370.0
     - -1,298.9
   * - worst at the slices' input pins (ps)
     - -15.4 (1 end)
     - met
     - -316.5 (263 ends)
     - met
   * - worst hold, ideal clocks (ps)
     - not read
     - not read
     - -5.8
     - -5.6
   * - final overflow
     - 0.098, first pass
     - 0.098
     - 0.098
     - 0.098
   * - routing estimate, top 1% of the target
     - 1.65
     - 1.81
     - 1.47
     - 1.83
   * - standard cells (um2)
     - 30,849
     - 30,920
     - 30,719
     - 30,931

Cell area is the design area less the four slices and the two context macros. The regions'
own fill came out at 66 to 70% in every pass of top-place-4 and -5, against 31 to 36% before.

Without slice port regions the port registers drift towards the units at the band's ends,
and the slices' input pins fail (slice 0 ``merge_ew_queued`` to ``wr_data`` -316.5 ps over
403 um). With every port register fenced, the credit counts stay under their slice, far from
the rate dematcher (slice 3 ``cmb_credits`` to ``u_rx_dematch.count_after`` -694 ps over
270 um in top-place-4). Fencing only the registers at the pins keeps the pins met and cuts TNS
by 48% against top-place-3. The trial without regions has a lower routing estimate, since
the fenced registers stretch the band's horizontal wires, and that is the cost of this choice.

The layout picture of top-place-4 (``make top-picture``) and a map of cell area over the
rows showed the west and east ends of the band and its south rows full, and a sparser wedge
in the middle under the slices, beside the context macros: the units crowd towards their
own pins.

What we concluded
-----------------

- The committed flow fences the port registers at the slices' pins, sized from their cells
  at the band's fill, and sets the placer's density from that fill (top-place-5).
- The band of 64 um holds the top at 67.5% fill, where it stood at 98% of its open rows
  before. Its height stays as planned.
- The remaining misses are inside the units and on the paths that run the band's length or
  cross the slices; the record "Top placement on the RTL of 0616091" lists them by unit.

Not run: clock tree, routing and hold repair. The trial without regions was not committed.
