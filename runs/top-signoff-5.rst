top-signoff-5
=============

The top's fifth whole sign-off, ``signoff run -j 10 --record signoff/harq_top.toml``, on the
top of run top-route-7 (layout of commit dd1f787) and the slice of run slice-signoff-7. It is
the first whole run of the top to reach its verdict. It took 4 h 33 min of wall time and at
most 19.2 GB in its main process.

Beside it ran revision B's rebuild (run top-revb-route-2, 4 threads, during its first hour),
both levels' flat timing, and from its third hour revision B's checks of run
top-revb-partial-1.

.. code-block:: text

   PASS  lock, design, structure, placement, grid, bench, equiv, coverage, crossings, gatesim,
         mutants, macros, power, lvs, ir, parasitics, corners, routing, levels, goals
   OPEN  size         fail cells: 1.2006e+05 cells (at most 1.05e+05), buffers and ties aside
   OPEN  rtl          error run: read_slang: yosys exited with -9: no output
   OPEN  electrical   fail slew/func/SS: 5 pins over; worst rebuffer11491/A 0.3859 ns (at most 0.32)
                      fail port_buffers: 87 ports meet logic with no buffer or pad between
   OPEN  slack        fail setup/func/SS: -0.15965 ns; 1969 of 81331 endpoints miss, by 79.64 ns
                      fail output_setup/func/SS: -0.085205 ns; 260 of 831 endpoints miss
                      fail hold/func/FF: -0.005327 ns, dm_tdata[219] to u_rx_dematch.u_input...
   FAIL  drc          3 of 4 items passed
                      fail pending/*: nothing fails under the pending row harq_top:drc: remove the row
                      note: 394299 markers lie in 17 rules that stock blocks break too, and are not judged
   ERROR clocks, sdc, constrained, exceptions
                      error run: openroad had not finished after 180 minutes (patience = 3
                      triples every time-out)
   SIGNOFF FAIL harq_top (not signed off): 20 passed; failed: drc, clocks, sdc, constrained,
         exceptions; open: size, rtl, slack, electrical

Every figure of the slack and electrical checks equals run top-signoff-4's. The bench's
``workload`` run gave 64.000 combined LLRs and 128.000 sent bits a cycle, and the mutation
check's survivors are mutants 8, 11 and 13 (review rows M2, M6 and M3), as before.

Findings
--------

- **DRC passes.** The deck ran on its 437 windows in about an hour with up to ten jobs, and
  found nothing outside the rules that stock blocks break. The check failed only on our open
  row for the unfinished deck, which is now removed.
- **RTL check.** Its elaborator was killed by the kernel at 18.8 GB, while revision B's
  rebuild ran beside it. Alone it is killed at 47.7 GB (run top-rtl-1), so the outcome would
  not have differed.
- **Audits.** The clock, constraint, coverage and exception checks read one constraint audit
  a mode, and both audits at the slow corner ran into the time-out of 180 minutes. The
  functional mode's audit had written its rows for 595 of the 1,784 ports by then, at about
  22 ports a minute, so it needs about seven hours. A larger ``patience`` would let it
  finish in a session of its own, with nothing else to run.
- **Levels** passes with the slice's whole run slice-signoff-7.

Each failed or open check now has its row in ``signoff/pending``, the audits' four included,
so the next whole run on this layout would give SIGNOFF OPEN at best.
