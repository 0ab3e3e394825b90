slice-revb-signoff-5
====================

A whole sign-off of revision B's slice, whose layout did not change, because its bench reads
the whole RTL and the RTL repairs of run top-route-18 changed it. The slice was rebuilt from
the committed files on a new machine of the same kind before it.

The first try, at 2 jobs beside the top's sign-off and the flat timing runs, was stopped by
our memory guard after its equivalence check, when 6 GB were left. The second try ran at 4
jobs beside the top's DRC deck, with ``--record``, in about half an hour::

   PASS  frozen       4 of 4 items passed
   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed, 1713 s
   SIGNOFF PASS harq_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup +15.8 ps at the slow corner and hold +10.7 ps at the fast one, as in run
slice-revb-signoff-4.
