Integration notes
=================

Burlap-HARQ is delivered as one hardened top, ``harq_top``, which holds four placed copies
of the hardened slice ``harq_slice``. Chip integration sees only the top's ports, which
*Burlap-HARQ interface* specifies. This note lists what the surrounding design must provide.

Outline and revisions
---------------------

Both revisions ship. Revision B is revision A's frozen netlist laid out again in a die 19 rows
(5.13 um) lower, because the north neighbour grew. The origin of every level is its die's
south-west corner, and the slices stand unrotated (N) at the same places in both revisions.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - revision A
     - revision B
   * - top die (um)
     - 775.872 x 276.210
     - 775.872 x 271.080
   * - slice die (um)
     - 179.712 x 199.260
     - 179.712 x 194.130
   * - slice origins at the top (um), y = 71.280
     - x = 11.376, 202.464, 393.696, 584.784
     - the same
   * - west, east and south pins
     - as in the pin-order files
     - the same coordinates, no moves
   * - north pins (spill and fill)
     - on M7 along the north edge
     - the same order, 5.13 um lower

Clocks
------

- ``clk`` is the core clock, 689.6 ps (1.45 GHz). Every stream, the descriptor port and both
  credit links are on it, with the budgets of the specification's limits: demapper 310 ps,
  decoder 275 ps, encoder 245 ps, modulator 310 ps, descriptors 245 ps, spill and fill
  345 ps, each for inputs and outputs alike, counted from the mean clock arrival at the
  block's port registers.
- ``pclk`` is the APB clock, 10 ns, asynchronous to ``clk``. APB signals have 4 ns each way.
- In scan shift both clocks run at 100 MHz with ``scan_en`` at 1.
- Every port is characterised with a ``BUFx2_ASAP7_75t_R`` driver and a 10 fF load.
- ``clk`` enters on the south edge near x = 400 um. Its tree gives the slices' clock pins a
  branch of their own and balances every register of the top to the slices' registers
  behind them. The port registers' mean clock arrival, from which the budgets count, is
  574.5 ps at the slow corner and 349.3 ps at the fast one in revision A (run top-route-20)
  and 603.5 ps and 366.2 ps in revision B (run top-revb-route-8). These figures rest on the
  slices' timing views and are estimates.

Port budgets
------------

Each budget is the time outside the block, counted from the mean clock arrival at the
block's port registers. The block keeps the rest of the 689.6 ps cycle, less 21 ps of setup
uncertainty, for its own wire and logic between the pin and the port register.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - interface
     - direction
     - budget (ps)
     - left inside (ps)
   * - demapper ``dm_``
     - in
     - 310
     - 358.6
   * - decoder ``dec_``
     - out
     - 275
     - 393.6
   * - encoder ``enc_``
     - in
     - 245
     - 423.6
   * - modulator ``mod_``
     - out
     - 310
     - 358.6
   * - descriptors ``desc_``
     - in
     - 245
     - 423.6
   * - spill and fill
     - out and in
     - 345
     - 323.6
   * - APB (on ``pclk``)
     - both
     - 4,000
     - 5,979

A ready or credit output keeps its interface's budget. Every input of the table ends in a
register next to its pin, and every output comes from one.

Scan
----

Scan runs with ``scan_en`` at 1 and both clocks at 100 MHz. There are 41 chains, each of one
clock domain: ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 31 run through the slices, 8 a
slice, chains 32 to 39 are the top's core chains and chain 40 is its APB chain. The kit's scan
flop has an inverting output, so each chain inverts at every stage; a chain of an odd length
delivers the complement of what was shifted in. Reset synchronizers are off the chains.

Resets
------

- ``rst_n`` and ``presetn`` may be asserted asynchronously at any time. Each is released
  inside the block through its own synchronizer, so the release need not be timed.
- Hold ``rst_n`` low for at least 4 ``clk`` cycles. The descriptor port stays not ready
  for up to 300 cycles after the release while the context table is initialised.
- A core reset alone loses every codeblock. The scheduler must reopen or refill them.
- An APB reset alone leaves the core running and its configuration unchanged.

Bring-up
--------

1. Release ``presetn`` and ``rst_n`` in either order.
2. Optionally write ``FILL_DEPTH`` (1 to 8 beats, 8 after reset) before the fill link comes
   up. A new value is taken at the next link-up.
3. Raise the memory subsystem's ``spill_peer_up`` and ``fill_peer_up``. Each link grants
   credits once both sides are up; ``STATUS`` shows the links' state.
4. Wait for ``desc_ready`` and issue descriptors.

Memory subsystem
----------------

The spill receiver must grant its whole depth (1 to 255 beats) in consecutive cycles, one
credit a cycle, as soon as both sides of the spill link are up. The block takes the length
of that first run of credits as the depth and sends nothing until the run has ended. A gap
in the run ends it early, so the block learns too small a depth. It then counts a SPILL as
finished while the memory still holds some of its beats, and a link-down at that point
loses them. The receiver returns one credit for each beat that it takes out of its buffer.

A SPILL cut by a link-down before every credit is back is sent again from its header, so
the memory can see a complete transfer twice and must keep the last one. The fill sender
sends a beat only on a credit and starts every transfer with its header. With
``FILL_DEPTH`` at 8, a fill keeps the rate that the store gives it (about 0.8 beats a
cycle) while the memory sends each beat within 4 cycles of seeing its credit.

The demapper and encoder may be running when the core leaves reset: the block drops beats
until the first beat of a packet (``tuser[0]``). Downstream, a decoder or modulator packet
cut by a reset ends without ``tlast``; the next packet starts with ``tuser[0]`` set, so the
partial one can be discarded.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 12 10 48 30

   * - side
     - layer
     - ports
     - place
   * - west
     - M4
     - demapper (``dm_``)
     - within the south band, 1 to 62 um from the south edge
   * - west
     - M6
     - decoder (``dec_``)
     - within the south band, 1 to 62 um from the south edge
   * - east
     - M4
     - encoder (``enc_``)
     - within the south band, 1 to 62 um from the south edge
   * - east
     - M6
     - modulator (``mod_``)
     - within the south band, 1 to 62 um from the south edge
   * - north
     - M7
     - spill and fill links
     - 190 to 510 um from the west edge
   * - south
     - M5
     - ``scan_in[15:0]`` and ``scan_out[15:0]``, descriptors, ``rst_n``, ``clk``,
       ``pclk``, ``presetn``, APB, ``scan_en``, ``scan_in[40:16]`` and ``scan_out[40:16]``,
       in that order from west to east
     - 230 to 470 um from the west edge

The pin-order files of both levels are in ``flow/``; a revision that changes the outline keeps
the west, east and south pins' coordinates and the north pins' order.

Power
-----

The top carries power on M8 and M9 over the whole die. The specification's static IR-drop
limit of 3% is shared as 1.5% within the slices and 1.5% at the top, with each SRAM assumed
to draw 3.5 mW.
Sign-off's static analysis reads, with ideal supplies on the top's M9 pins, 1.21% at the
top of revision A (run top-route-20) and 0.71% (VDD) and 0.82% (VSS) within the slice (run
slice-signoff-4), so the two levels together stay under the 3%. Revision B's top reads 1.25%
(run top-revb-route-8). The SRAMs' power is the assumed figure, so
every drop is an estimate. The chip's grid must reach the top's M9 straps over the whole
die.

Views
-----

``make handoff`` writes the views of both levels and both revisions from their final
databases, in folders ``A/harq_top``, ``A/harq_slice``, ``B/harq_top`` and ``B/harq_slice``.
Revision B is revision A's frozen netlist laid out again 5.13 um lower. Chip integration
needs the top's views. The slice's are the views that the top was built on and that its
sign-off reads, so the top's Liberty views are written on them.

.. list-table::
   :header-rows: 1
   :widths: 30 22 48

   * - file
     - corners or modes
     - contents
   * - ``LEVEL.gds``
     - none
     - final layout (the top's with its slices), in which the SRAMs are empty cells
   * - ``LEVEL.lef``
     - none
     - abstract of the final layout, with the layers in use blocked over the die
   * - ``LEVEL_CORNER.lib``
     - slow, typical, fast
     - timing view of the final layout, each corner written alone
   * - ``LEVEL.v``
     - none
     - routed netlist, without fillers, decaps and taps
   * - ``LEVEL_CORNER.spef``
     - slow, typical, fast
     - the final extraction
   * - ``LEVEL_MODE.sdc``
     - func, shift
     - the constraints as sign-off reads them
   * - ``LEVEL.pins``
     - none
     - pin order
   * - ``signoff/*.toml``
     - none
     - sign-off configuration and the specification's limits

Note the following about these views:

- The SRAMs have a typical Liberty view only. The slow and fast timing views and every
  slack figure at those corners are therefore estimates, with the SRAMs' arcs derated by
  10%. The manifest marks them.
- The kit's extraction rules have one corner, so the three SPEF files of a level are the
  same extraction.
- The timing views are written without the port driver, which would otherwise be counted
  into every arc. They leave out exceptions given with ``-through`` or ``-to``, so the scan
  outputs in functional mode and the paths between ``clk`` and ``pclk`` are timed more
  tightly there than the constraints ask.
- In the SDC the port budgets count from a named register of the layout, which sign-off's
  helper picks as the one nearest the mean clock arrival at the slow and fast corners. The
  port driver names no library, so that it is taken from the corner being timed.

Open items
----------

The design is not signed off. The top misses setup at the slow corner and, by a few
picoseconds, hold on scan inputs at the fast one, is over its cell budget, and has not had
its constraint audits or DRC deck on the present layout. ``signoff/pending`` lists each miss
with its figure, and the README's status gives the runs.
