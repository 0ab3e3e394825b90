slice-revb-signoff-7
====================

A whole sign-off of revision B's slice, whose layout did not change, on the RTL and bench of
commit 1eaa316 (the descriptor unit's change of e533e81 and the bench case
``short_combines``), run at 4 jobs with ``--record`` in 39 minutes, beside revision A's
slice (run slice-signoff-13) and the top's layouts (runs top-route-20 and top-revb-route-8).

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 201 s
   PASS  slack        36 of 36 items passed, 912 s
   PASS  bench        15 of 15 items passed, 1496 s
   PASS  drc          3 of 3 items passed, 2019 s
   PASS  mutants      2 of 2 items passed, 2095 s
         note: survivor 17 (all): rtl/harq_slice_steer.sv:63: reset_n stuck at 0 as the condition of
               'room[b] <= ROOM_W'(BANK_DEPTH);', in the logic of u_wr_steer.room
   SIGNOFF PASS harq_slice_revb: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... synth_cells=39504 die_area_um2=34887 power_mw=74.858 setup_slack_ns=0.015763
            hold_slack_ns=0.010731

Setup +15.8 ps at the slow corner and hold +10.7 ps at the fast one, as in run
slice-revb-signoff-6. The survivor is the review's M1, as in run slice-signoff-13.
