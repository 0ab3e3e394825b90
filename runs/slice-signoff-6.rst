slice-signoff-6
===============

A whole sign-off of the slice at commit 8ed6fa0, as ``signoff run -j 3
signoff/harq_slice.toml``, in a checkout of its own that did not change while it ran. The
slice's layout is that of run slice-route-3, rebuilt from the same scripts to the same final
DEF. The top's RTL, which the slice's bench runs around the slice, has the rate matcher's
fixed check (commit ada8e32), and the record holds the renewed bench figures (commit
06e695b). It took 45 minutes beside two top placements and the top's sign-off, and peaked at
8 GB.

It ended::

   PASS  mutants      2 of 2 items passed, 2681 s
   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS harq_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults

The lock check had nothing to compare in that checkout, and CI compares the lock on every
landing. The gate-level runs, which failed in run slice-signoff-5, pass in all 24 items.

.. list-table::
   :header-rows: 1

   * - figure
     - slice-signoff-4
     - slice-signoff-6
   * - setup slack
     - +22.4 ps
     - +22.4 ps
   * - hold slack (fast)
     - +8.1 ps
     - +8.1 ps
   * - cell area
     - 10,733 um2
     - 10,733 um2
   * - mutants
     - survivor 17
     - survivor 17 (M1)
   * - record
     - 29 of 31, the outline's two areas
     - 31 of 31

The layout figures repeat those of slice-signoff-4, since the layout is the same. Mutant 17
(``reset_n`` stuck at 0 in the write steering's room count) survives as before and is caught
by the slice's unit bench (review row M1).
