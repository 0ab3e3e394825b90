slice-signoff-7
===============

A whole sign-off of the slice at commit dd1f787, as ``signoff run -j 4
signoff/harq_slice.toml``, on a new machine whose build folder began empty. The slice was
rebuilt from synthesis to GDS with 8 threads, and its final figures repeat those of run
slice-route-3 (setup +13.0 ps and hold +9.6 ps in the flow's final report). It ran alone
for 51 minutes and ended::

   PASS  record       31 of 31 items passed, 0 s
   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Setup slack is +22.4 ps at the slow corner and hold +8.1 ps at the fast one, with 74,934
timed endpoints, as in run slice-signoff-6. Mutant 17 survives as before (review row M1).
This run is the one that the top's level check reads in run top-signoff-4.
