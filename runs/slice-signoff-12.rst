slice-signoff-12
================

A whole sign-off of revision A's slice, whose layout did not change, because its bench reads
the whole RTL and the descriptor unit changed at the top (commit 3c6be14, run top-route-19).
The bench now holds the case ``both_kinds`` in its run ``retx``, whose two figures are new in
the record. Run at 4 jobs with ``--record`` in 41 minutes, on the commit 2e03bcb.

.. code-block:: text

   PASS  bench        15 of 15 items passed
   PASS  mutants      2 of 2 items passed, 2432 s
         note: survivor 17 (all): rtl/harq_slice_steer.sv:63: reset_n stuck at 0 as the condition of
               'room[b] <= ROOM_W'(BANK_DEPTH);', in the logic of u_wr_steer.room
   N/A   levels       no macro is a hardened block with a gds and no netlist
   SIGNOFF PASS harq_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   figures: ... bench_slots_llrs_per_cycle=64 bench_both_kinds_llrs_per_cycle=63.906
            bench_both_kinds_sent_bits_per_cycle=103.44 ... synth_cells=39504 ... power_mw=74.458
            setup_slack_ns=0.022447 hold_slack_ns=0.008114

Setup +22.4 ps at the slow corner and hold +8.1 ps at the fast one, 39,504 synthesized cells
and 74.5 mW, as in run slice-signoff-11. The mutants' draw left one survivor, a reset term of
the write steering's room count (review row M1, caught by the unit bench ``slice_tb``,
which the check does not run); the run still passes its bar.
