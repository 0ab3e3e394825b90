Top equivalence
===============

``make top-equiv`` proves the top's placed netlist equal to its RTL, as ``make slice-equiv``
does for the slice. The reference is written from the RTL with ``harq_slice`` as a black box
and the scan outputs removed. The placed netlist is copied from the placement database
without scan outputs, taps and end caps. The four slices and the two context macros are
compared at their pins. The proof holds ``scan_en`` at 0, lets registers map freely, and
takes the gated build's hints. CI runs it as ``equiv_top`` right after the top's flow, with a
wall-time budget of 1,800 s; only exit 0 passes.

Three settings differ from the slice's job. Both clocks are named, and with two clocks the
guard against new pulses on clocks and resets is off (``control_rule: off``), so crossings
are left to the sign-off's crossing check. The inferred clock gates need ``clock_gates:
as_enables``, which lets a gate of the library stand for the enable of its flops; the hints
ask for it and the hook adds it. The reference's findings name x values (reads past the end
of the rate matcher's row arrays and of a slice port's merge queue), so an x of the RTL may
take any value in the netlist (``golden_x: dont_care``), as at the slice.

.. list-table::
   :header-rows: 1
   :widths: 44 16 20 20

   * - netlist
     - RTL commit
     - verdict
     - time
   * - placed netlist of top-place-3
     - ``b8ca5ff``
     - equivalent, exit 0
     - 70 s, with the netlist copy
   * - the same, one AND2 made an OR2
     - ``b8ca5ff``
     - no answer, exit 2
     - 1,344 s
   * - placed netlist of top-place-6
     - ``0616091``
     - equivalent, exit 0
     - 108 s
   * - placed netlist of top-place-7
     - ``0616091``
     - equivalent, exit 0
     - 71 s

The whole top was proved at once: 831 outputs and 1,610 box pins compared, 42,715 stores of
the RTL against 48,629 of the netlist (its scan flops and the clock gates' latches), at a
peak of 5.9 GB. It did not need to be taken unit by unit.

The changed netlist (``_156174_``, an AND2 of the top-place-3 netlist, made an OR2) did not
pass. The checker found paired registers that differ but no output that showed it within
its search, and ended with no answer after 1,344 s of wall time (about 9 minutes of it with
the run paused while placements ran). A step that ends so fails in CI, so the check is seen
to fail on this bad input, though not with a counterexample.

What the proof leaves out: the slices' insides (each has its own proof), the scan path
(``scan_en`` is held at 0, so shifting is not covered), glitches on clocks and resets and
the clock crossings between ``clk`` and ``pclk``, and the form of the clock gates' controls.
Registers are not paired one to one by name.
