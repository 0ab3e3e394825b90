slice-route-1
=============

The first run of the slice through clock tree, global routing, detailed routing and the final
stage, in a build folder of its own (``make slice-final BUILD=... FLOW_THREADS=4``). It started
from the floorplan and placement of ``slice-place-2``.

Pin access
----------

Detailed routing stopped before its first pass, because 1,068 pins of the bank macros had no
access point: every signal pin of the four south-row macros (R0 and MY). The fakeram's signal
pins are 24 nm M4 stubs on its pin edge, 78.396 um above the macro's origin, and the router
reaches them only along an M4 track (12 nm plus a multiple of 48 nm). At y = 24.84 um the
south row put every pin half a track off. The north row is flipped, so its pins at
y = 108.84 um lie on the tracks.

``flow/slice/macros.tcl`` now lowers each row to the nearest place that puts its pins on the
tracks. Lowering the south row by half a track left 24 nm between the rows, and the router
then reported 8 spacing violations on M4 between the facing obstructions of the two rows,
since wide M4 needs 72 nm. The rows must abut or stand 72 nm apart, so the south row came
down a whole track more, to y = 24.768 um. The north row did not move, so revision B's
keep-out holds as before (top of the north row 192.84 um against 192.86 um).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - south row
     - y (um)
     - pins without access
     - router violations
   * - ``slice-place-2``
     - 24.840
     - 1,068
     - not routed
   * - half a track down
     - 24.816
     - 0
     - 8
   * - a track and a half down
     - 24.768
     - 0
     - 0

Placement of the lowered floorplan: +27.3 ps worst slack, TNS 0, 62.5% utilization. The
floorplan check passes (``FLOORPLAN PASS``, SLVT 5.25%, 8 chains), and the placed netlist is
proved equal to the RTL (``make slice-equiv``, exit 0).

Results
-------

The detailed route ended with no violations, and the flow's extraction gave +7.0 ps of setup
slack at the slow corner and +1.6 ps of hold slack at the fast one. Global routing cut 25%
of the capacity of every layer and ended with 1,418 gcell edges over that reduced capacity,
all on layers with free tracks (mostly M6, where the straps lie).

``signoff run ... --only slack,electrical`` on its DEF gave SIGNOFF FAIL:

.. code-block:: text

   fail hold/func/FF: -0.000391 ns (at least 0), ...stored[66]$_DFF_P_/QN to ...stage2_addends[149]$_DFF_P_/SI
   fail hold/shift/SS: -0.072136 ns (at least 0), scan_in[4] to u_wr_steer.u_queue.g_entry[7].stored[63]$_DFF_P_/SI
   fail slew/func/SS: 30 pins over; worst rsp1_data[102]$_DFF_P_/SE 0.4567 ns (at most 0.32)
   fail port_buffers: 12 ports meet logic with no buffer or pad between: cmb_valid, rd_valid, scan_in[0], ...

Setup passed in both modes at SS, TT and FF (+14.7 ps at SS).

Diagnosis
---------

- The functional constraints false-path the scan ports, so the flow never timed the hold of
  ``scan_in`` into the first flop of each chain. Shift mode times it, and hold does not depend
  on the period. With the hold side of those exceptions taken back, the flow's own timer read
  -71.6 ps on the same path.
- The scan enable is a constant in both modes, and the repair leaves the nets of a constant
  port alone, so the scan enable tree was never repaired after the clock tree and routing.
- The placement left 12 inputs that drive logic directly. Hold buffers happened to cover
  the others.
- Fast-corner hold lost up to 12 ps between global and detailed routes, more than the 10 ps
  margin, on a path from a port. The port budgets count from a register that the constraints
  pick by its arrival when they are read, and the flow had read them before any parasitics
  were estimated.

The fixes and their figures are in ``slice-route-2``.

Not checked
-----------

Only the slack and electrical groups of sign-off ran. The fakeram timing views are typical
only, so paths through the macros are estimates.
