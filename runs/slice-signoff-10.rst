slice-signoff-10
================

A whole sign-off of the slice at commit b99fdff, as ``signoff run -j 4
signoff/harq_slice.toml``, on the same routed database and GDS as run slice-signoff-9. The
slice's own RTL did not change, but its bench runs the top-level bench on the whole RTL,
which the closure changed, so the top's levels check took run slice-signoff-9 as stale (run
top-route-17, sign-off). This run shared the machine with revision B's sign-off and took 40
minutes::

   SIGNOFF PASS harq_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Setup +22.4 ps at the slow corner and hold +8.1 ps at the fast one, as before. The bench's
``workload`` run gives 64 combined LLRs and 128 sent bits a cycle on the new RTL. Mutant 17
survives as before (review row M1). Revision B's slice was not run again on the new RTL; the
top's revision B levels check still passed on run slice-revb-signoff-4 (run
top-revb-route-5).
