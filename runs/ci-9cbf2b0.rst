ci-9cbf2b0
==========

The landing checks (``make ci`` through ``.ci/run``) on a clean clone of commit 9cbf2b0,
with an empty home folder, at the default 8 threads a flow step. The run took 24
minutes, from 07:15 to 07:39 UTC, beside a whole sign-off of the slice (run
``slice-signoff-1``), which slowed both. It ended with ``ci: 26 passed, 1 listed in signoff/pending, 0 failed``. The one
listed step is the dematcher unit bench's ``qm_all`` case, which stalls for 8 cycles.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - figure
     - value
   * - bench ``workload``: combined LLRs a cycle, sent bits a cycle
     - 64.000, 124.73
   * - bench ``retx``: combined LLRs a cycle
     - 36.887
   * - mutants caught (sign-off's draw), top and slice
     - both pass, 1,214 s and 218 s
   * - slice: synthesized cells, placed slack, utilization, SLVT
     - 39,512, +27.3 ps, 62.48%, 5.25%
   * - slice routed, slow setup and hold, fast setup and hold
     - +24.5, +25.0, +148.9, +11.0 ps
   * - top: synthesized cells (inferred clock gates)
     - 135,841
   * - top placed: worst setup slack, TNS, rows filled
     - -389.4 ps, -579.0 ns, 85%
   * - top: channels, SLVT, scan chains
     - 7.78 to 7.85 um, 15.3%, 41
   * - early sign-off, both levels
     - SIGNOFF PARTIAL, 4 checks passed each
   * - equivalence, slice (routed netlist) and top (placed netlist)
     - both proved

What failed or went unchecked
-----------------------------

Nothing failed. The top's slack is an estimate from placement with ideal clocks. Neither
level's whole sign-off ran here, and the top was neither routed nor given a clock tree.
