slice-revb-signoff-6
====================

A whole sign-off of revision B's slice, whose layout did not change, on the RTL and bench of
commit 2e03bcb (the descriptor unit's change of 3c6be14 and the bench case ``both_kinds``),
run at 4 jobs with ``--record`` in 37 minutes, beside the top's sign-off of revision A
(run top-route-19), after revision A's slice (run slice-signoff-12).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 205 s
   PASS  bench        15 of 15 items passed, 1781 s
   PASS  drc          3 of 3 items passed, 2128 s
   PASS  mutants      2 of 2 items passed, 2197 s
         note: survivor 17 (all): rtl/harq_slice_steer.sv:63: reset_n stuck at 0 as the condition of
               'room[b] <= ROOM_W'(BANK_DEPTH);', in the logic of u_wr_steer.room
   SIGNOFF PASS harq_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=39504 die_area_um2=34887 power_mw=74.857 setup_slack_ns=0.015763
            hold_slack_ns=0.010731

Setup +15.8 ps at the slow corner and hold +10.7 ps at the fast one, as in run
slice-revb-signoff-5. The survivor is the review's M1, as in run slice-signoff-12.
