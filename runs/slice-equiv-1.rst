slice-equiv-1
=============

``make slice-equiv`` proves the netlist of ``slice-place-2`` equal to the slice's RTL. The
reference is written from the RTL with the scan outputs removed, and the placed netlist is
copied from the placement database without scan outputs, taps and end caps. The proof holds
``scan_en`` at 0, lets registers map freely, and takes synthesis's inner stages as hints.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - netlist
     - verdict
     - time
   * - placed netlist of ``slice-place-2``
     - equivalent, exit 0
     - 18 s, with the netlist copy
   * - the same, one AND2 made an OR2
     - not equivalent, exit 1
     - 84 s
   * - the placed netlist of ``slice-place-1``, without hints
     - no answer after 5 minutes
     - stopped

The changed netlist failed at ``g_bank[6].u_bank.u_macro.u_macro.addr_in[7]``, which that
gate feeds, so the check is seen to fail on a bad input.

The reference has one x, from ``harq_slice_fifo``, whose three-entry queue is read through
a 2-bit pointer that never reaches 3. The proof therefore lets an x of the RTL take any
value in the netlist, and its verdict says so.

What the proof leaves out: the scan path (``scan_en`` is held at 0, so shifting is not
covered), the form of the clock gates' controls, and clock crossings, which the slice has
none of. Registers are not paired one to one by name, which the x above rules out.
