ci-9161fbd
==========

The landing checks on a clean clone of commit 9161fbd (the descriptor unit's start rule of
e533e81, the bench case ``short_combines`` and the records of run top-route-20), with an
empty home folder and the machine's ``PATH``, at the default 8 threads a flow step. The run
shared the machine with the DRC of revision B's top sign-off (run top-revb-route-8) and took
about 28 minutes. It ended with ``ci: 39 passed, 2 listed in signoff/pending, 0 failed``.
The listed steps are ``slack_top`` (the routed top's final stage at -101.5 ps) and
``unit_rx`` (its ``qm_all`` case).

From the clean clone the top's routed DEF came out the same byte for byte as that of run
top-route-20. Sign-off's bench check in ``function_top`` gave 64 combined LLRs and 128 sent
bits a cycle in the ``workload`` run, 64 in the case ``slots``, 103.44 sent bits a cycle in
the case ``both_kinds`` and 64 LLRs and 128 bits a cycle in the case ``short_combines``; its
mutation check passed with the three known survivors (8, 12 and 14).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - seconds
     - what it holds
   * - ``grt_top``
     - 920
     - the top's clock tree stage at high repair effort and its global route
   * - ``function_top``
     - 635
     - sign-off's lock, design, bench, coverage and mutation checks of the top
   * - ``early_top``
     - 475
     - sign-off's early run on the placed top
   * - ``flow_top``
     - 323
     - the top's synthesis to placement
   * - ``route_top``
     - 204
     - the top's detailed route
