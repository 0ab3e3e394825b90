ci-0d23bd8
==========

The landing checks (``make ci`` through ``.ci/run``) on a clean clone of commit 0d23bd8,
with an empty home folder, at the default 8 threads a flow step, beside a detailed route of
the top in another folder. The run took 21 minutes and ended with ``ci: 27 passed, 2 listed
in signoff/pending, 0 failed``. The listed steps are the dematcher unit bench's ``qm_all``
case (an 8-cycle stall) and the routed slice's utilization (67.8%). This is the first CI run
that takes the top through its clock tree and global route (step ``grt_top``).

A run on the commit before (d2a2b9f) failed ``function_top``: the mutation check's
elaborator stopped at its unroll limit in the dematcher's lane loops (``unroll limit of
100000 exhausted``). Commit 8e62a50 wrote those loops as a mask, and this run passes.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - bench ``workload``: combined LLRs a cycle, sent bits a cycle
     - 64.000, 124.70
   * - bench ``retx``: combined LLRs a cycle
     - 36.853
   * - mutants, top and slice
     - both pass (716 s and 191 s for the function group of each level)
   * - slice: placed utilization, SLVT
     - 62.48%, 5.25%
   * - top: synthesized cells (ICGx2 clock gates)
     - 124,707
   * - top placed: worst setup slack, TNS, rows filled
     - -170.5 ps, -60.4 ns, 80%
   * - top after the clock tree and global route: slow setup, fast hold
     - -241.2 ps (TNS -240.9 ns), -4.8 ps
   * - top global route
     - 15,418 tracks over the reduced capacity, all edges with free tracks
   * - top: channels, SLVT, scan chains
     - 11.30 to 11.45 um, 13.8%, 41
   * - early sign-off, both levels
     - SIGNOFF PARTIAL, 4 checks passed each
   * - equivalence, slice (routed netlist) and top (placed netlist)
     - both proved

The top's worst placed paths by unit (``make top-units`` on this run's build): delivery
engine -170.5 ps (slice 3's response register to the decoder output, 533 um), dematcher
-150.0 ps (927 ends), rate matcher -124.1 ps, link -102.1 ps (spill data across the slices),
encoder write engine -86.1 ps, descriptor unit -36.0 ps. Placements of nearly the same RTL
gave -78.7 to -174 ps (runs top-route-1 and top-route-2, and the dematcher's own runs), so
a single placement moves a unit's worst path by 50 to 100 ps.

What failed or went unchecked
-----------------------------

Nothing failed. The top's detailed route, routed timing and whole sign-off are not in CI,
since the top does not yet route clean (run top-route-2).
