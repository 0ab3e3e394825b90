slice-signoff-11
================

A whole sign-off of revision A's slice, whose layout did not change, because its bench
reads the whole RTL and the RTL repairs of this round (run top-route-18) changed it. The
slice was rebuilt from the committed files on a new machine of the same kind before it.

The first try failed on two points of our own making. It started before the GDS stage had
run (``make slice-abstract`` does not stream the GDS), so the DRC and LVS decks had no file::

   ERROR drc          0 of 1 items passed, 78 s
           error run: files.gds: there is no file build/slice/final.gds

and the bench's new figure was not yet in the record::

   FAIL  record       30 of 31 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_slots_llrs_per_cycle

The second try ran after the GDS stage, with ``--record``, at 4 jobs in 31 minutes::

   PASS  bench        15 of 15 items passed
   PASS  drc          3 of 3 items passed, 1752 s
   PASS  mutants      2 of 2 items passed, 1822 s
   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +22.4 ps at the slow corner and hold +8.1 ps at the fast one, 39,504 synthesized
cells and 74.5 mW, as in run slice-signoff-10.
