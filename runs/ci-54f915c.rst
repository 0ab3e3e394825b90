ci-54f915c
==========

The landing checks on a clean clone of commit 54f915c (the descriptor unit's change of
3c6be14 and the records of run top-route-19), with an empty home folder and the machine's
``PATH``, at the default 8 threads a flow step. The run shared the machine with the DRC of
revision B's top sign-off (run top-revb-route-7) for its first 22 minutes and took 2,093 s.
It ended with ``ci: 39 passed, 2 listed in signoff/pending, 0 failed``. The listed steps are
``slack_top`` (the routed top's final stage at -127.0 ps) and ``unit_rx`` (its ``qm_all``
case).

From the clean clone the top's routed DEF came out the same byte for byte as that of run
top-route-19. Sign-off's bench check in ``function_top`` gave 64 combined LLRs and 128 sent
bits a cycle in the ``workload`` run, 64 in the case ``slots`` and 103.438 sent bits a cycle
in the case ``both_kinds``; its mutation check passed with the three known survivors (8, 12
and 14).

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - seconds
     - what it holds
   * - ``grt_top``
     - 1,154
     - the top's clock tree stage at high repair effort and its global route
   * - ``function_top``
     - 699
     - sign-off's lock, design, bench, coverage and mutation checks of the top
   * - ``early_top``
     - 527
     - sign-off's early run on the placed top
   * - ``flow_top``
     - 354
     - the top's synthesis to placement
   * - ``route_top``
     - 297
     - the top's detailed route
