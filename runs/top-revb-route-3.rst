top-revb-route-3
================

Revision B of the top rebuilt from the placement of run top-revb-route-2 on (``make
top-revb-final``, 8 threads, commit 5f73d73), with the layout hook file now given to its clock
tree, global route and detailed route stages.

Cause
-----

Revision A's late stages source ``tools/pnr_hooks.tcl``, which turns off the repairs'
buffering against crosstalk and keeps every port's buffer. Revision B's stages ran without
it, because its make variables left the file out. Its global route stage then inserted
10,305 buffers in 9,841 nets, where revision A's inserted 2,833, and the extra buffers took
the band's tracks.

The stage keys did not see the change, since the file is named in the environment of the
command and not in the key, so the clock tree stage's key now also names the hook file.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - top-revb-route-2
     - top-revb-route-3
   * - placed setup
     - -226.7 ps
     - -226.7 ps (same placement)
   * - after the clock tree
     - -138.7 ps
     - -121.3 ps, TNS -12.4 ns
   * - global route, after its repair
     - -246.9 ps, TNS -255.5 ns
     - -211.0 ps, TNS -147.7 ns
   * - global route, tracks over the reduced capacity
     - 5,588
     - 4,491
   * - buffers of the global route's design repair
     - 10,305
     - 1,219
   * - detailed route
     - 0 violations
     - 0 violations
   * - final setup
     - -169.6 ps, TNS -181.0 ns
     - -148.1 ps, TNS -87.4 ns
   * - final hold
     - +1.2 ps (fast)
     - +0.3 ps (fast)
   * - core port registers against the mean arrival
     - -25.1 to +44.3 ps (slow)
     - -21.2 to +35.1 ps (slow), -17.5 to +29.7 ps (fast)

``make top-revb-check-final`` passes (channels 11.38 to 11.52 um, 13.59% SLVT cells, 41
chains, 1,370 fixed pins and 520 north pins at revision A's coordinates and order).

Sign-off's slack and electrical checks alone (run top-revb-se-1) read this layout
differently from the flow at the fast corner: -36.2 ps of hold on fill data inputs, whose
capture registers on the north branch arrive about 100 ps after the input budgets' reference
register there, against +0.3 ps in the flow's own report. The cause is not yet found.
``make flat-timing-revb`` on this layout fails on hold as before, with better setup
through the slices' pins:

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - flat timing (functional mode)
     - top-revb-route-2
     - top-revb-route-3
   * - setup, slow corner
     - -169.6 ps
     - -148.1 ps
   * - setup through slice pins, slow corner (worst slice)
     - -19.6 ps
     - +36.7 ps
   * - hold, slow / fast corner
     - -2.8 / -15.6 ps
     - -4.1 / -14.4 ps
   * - hold inside the slices, fast corner
     - +12.4 ps
     - +12.4 ps
   * - hold through the slices' pins, fast corner
     - +9.0 ps
     - +8.8 ps
