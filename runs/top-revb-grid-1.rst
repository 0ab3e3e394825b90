top-revb-grid-1
===============

Trials on revision B's top power grid, after the VSS drop of 4.76% at the north edge in run
top-revb-signoff-1, each on a branch from revision A's final layout of commit b3df723, with
sign-off's IR check alone (``signoff run --only ir signoff/harq_top_revb.toml``).

Cause
-----

The drop map of the first trial shows a bowl in the rows above the slices, 0 mV outside the
north pins' span and up to 34.1 mV at x = 305 um inside it. The DEF explains it:

- Revision B's rows above the slices run from 265.68 to 271.08 um. The M6 pair of the grid's
  pitch that falls there is VSS at 270.78 um and VDD at 271.17 um (outside the die), right
  under the north pins on M7 (270.70 to 271.08 um).
- Within the pins' span the power grid generator ends the M7 straps short of the pins, at
  their last connection below: VSS at the M8 strap at 262.27 um, VDD at the M6 strap at
  265.77 um. No M7 VSS strap reaches the M6 VSS strap at 270.78 um there.
- The rows' VSS then reaches the grid only along the rails and M6 to the M7 straps beyond
  the pins' span, about 200 um away.

Revision A passes because its rows above the slices also get an M6 VSS strap at 273.49 um,
below its pins, which its M7 straps reach.

Trials
------

.. list-table::
   :header-rows: 1
   :widths: 46 16 20 18

   * - grid change (revision B only)
     - build
     - detailed route
     - VSS drop
   * - M8 pairs moved down by the cut (revision A's pattern at the north edge, run
       top-revb-signoff-1)
     - 4 threads
     - 49 violations at the north pins
     - not run
   * - one more VSS strap on M8 over the north rows (a second ``add_pdn_stripe`` on M8)
     - no strap drawn
     - -
     - -
   * - M8 pairs reversed to start with VDD and moved so that the last VSS strap lies from
       265.91 to 267.51 um
     - 4 threads
     - 0 violations
     - 4.87% (34.1 mV), unchanged
   * - M6 pairs moved up by 0.8 um: VSS at 266.18 um and VDD at 266.57 um over the north
       rows, none under the pins
     - 8 threads
     - 0 violations
     - 0.85% (5.95 mV); VDD 0.82%

The second trial's strap was not drawn: the generator drew no shapes for a second stripe
pattern on a layer that already has one in the grid, whatever its offset. The third moved
the M7 straps' ends up to 267.51 um, which still does not reach an M6 VSS strap, so the
drop stayed the same to the tenth of a millivolt. The fourth puts an M6 pair where the M7
straps end, and the drop falls within the top's 1.5% share:

.. code-block:: text

   FAIL  ir           2 of 3 items passed, 1626 s
         pass drop/VDD: 0.82457 % (at most 1.5), 5.77 mV at clkbuf_1_0__f_clk (288.252, 70.2)
         pass drop/VSS: 0.84943 % (at most 1.5), 5.95 mV at clkbuf_1_0__f_clk (288.252, 69.93)
         fail pending/*: nothing fails under the pending row harq_top_revb:ir: remove the row

The worst points are now in the band, as in revision A. The fourth trial's layout reached
-133.4 ps of setup and +1.3 ps of hold (fast) in the flow's final stage, against -148.1 ps
and +0.3 ps in run top-revb-route-3. Its change (``flow/top/pdn.tcl``, revision B only) is
merged, the row is removed, and revision B is rebuilt on it with the flow of run
top-route-13 (run top-revb-route-4).

A first IR run on the fourth trial was started while its final stage still wrote the DEF,
read the third trial's layout and gave the same figures as it. It was discarded and run again.
