ci-0c6a5d4
==========

The landing checks on a clean clone of commit 0c6a5d4, with an empty home folder, at the
default 8 threads a flow step. This is the first run with the gate-level checks beside each
level's later stages, the unit benches in the function group and revision B's layouts left
out. It shared the machine with a whole slice sign-off, a layout run and several synthesis
and bench runs (load average 20 to 34 on 15 cores), and took 6,227 s. It ended with ``ci: 38
passed, 2 listed in signoff/pending, 0 failed``. The listed steps are ``slack_top`` and
``unit_rx``.

From the clean clone the top's final stage read the figures of run top-route-14 again:
-169.7 ps of setup at the slow corner, TNS -14.6 ns and +1.1 ps of hold at the fast one.

The flow group sets the time. Its longest steps were:

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - seconds
     - what it holds
   * - ``grt_top``
     - 2,688
     - the top's clock tree stage (2,978 s from the placement's end to the tree's, at high
       repair effort) and global route
   * - ``route_top``
     - 1,036
     - detailed route, ECO, final stage and GDS
   * - ``flow_top``
     - 978
     - synthesis to placement of the top
   * - ``early_top``
     - 754
     - the early sign-off of the placed top, then still on the critical path
   * - ``function_top``
     - 1,604
     - in the function group, beside the flow

After this run the early sign-off of each level also moved beside the level's later stages
(commit 906a035), which takes 754 s and 254 s off the flow group. The run was not repeated on
an idle machine, so its time against the 30-minute aim is not known. The top's clock tree
stage alone took about 15 minutes on a quieter machine (run top-route-14).
