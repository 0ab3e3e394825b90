ci-4f53f03
==========

The landing checks on a clean clone of commit 4f53f03, with an empty home folder, at the
default 8 threads a flow step, with each level's early sign-off beside its later stages. The
run shared the machine with two partial sign-off runs of the top for its first quarter hour,
then with one, and took 2,361 s. It ended with ``ci: 38 passed, 2 listed in signoff/pending,
0 failed``. The listed steps are ``slack_top`` and ``unit_rx``.

From the clean clone the top's final DEF came out the same byte for byte as that of run
top-route-17, with -59.2 ps of setup at the slow corner (TNS -0.76 ns) and +9.5 ps of hold at
the fast one. Sign-off's bench check in ``function_top`` gave 64 combined LLRs and 128 sent
bits a cycle in the ``workload`` run.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - seconds
     - what it holds
   * - ``grt_top``
     - 1,203
     - the top's clock tree stage at high repair effort and its global route
   * - ``function_top``
     - 630
     - sign-off's lock, design, bench, coverage and mutation checks of the top, in the
       function group
   * - ``flow_top``
     - 537
     - synthesis to placement of the top
   * - ``early_top``
     - 449
     - beside the top's clock tree stage
   * - ``route_top``
     - 208
     - detailed route, ECO, final stage and GDS

The flow group's critical path is the slice through its final stage, the top's synthesis
and placement, its clock tree and global route, then its detailed route, about 36 minutes.
The run was not repeated on an idle machine.
