slice-signoff-13
================

A whole sign-off of revision A's slice, whose layout did not change, because its bench reads
the whole RTL and the descriptor unit changed at the top (commit e533e81, run top-route-20).
The bench now holds the case ``short_combines`` in its run ``retx``, whose two figures are
new in the record. Run at 4 jobs with ``--record`` in 39 minutes, on the commit 1eaa316,
beside the top's layout of run top-route-20.

.. code-block:: text

   PASS  slack        36 of 36 items passed, 926 s
   PASS  bench        15 of 15 items passed, 1502 s
   PASS  drc          3 of 3 items passed, 2031 s
   PASS  mutants      2 of 2 items passed, 2080 s
         note: survivor 17 (all): rtl/harq_slice_steer.sv:63: reset_n stuck at 0 as the condition of
               'room[b] <= ROOM_W'(BANK_DEPTH);', in the logic of u_wr_steer.room
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... bench_slots_llrs_per_cycle=64 bench_both_kinds_llrs_per_cycle=63.906
            bench_both_kinds_sent_bits_per_cycle=103.44 bench_short_combines_llrs_per_cycle=64
            bench_short_combines_sent_bits_per_cycle=128 ... synth_cells=39504 ... power_mw=74.459
            setup_slack_ns=0.022447 hold_slack_ns=0.008114

Setup +22.4 ps at the slow corner and hold +8.1 ps at the fast one, 39,504 synthesized cells,
as in run slice-signoff-12. The mutants' survivor is again the review's M1 (caught by the unit
bench ``slice_tb``, which the check does not run); the run still passes its bar.
