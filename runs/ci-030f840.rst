ci-030f840
==========

The landing checks on a clean clone of commit 030f840 (the RTL repairs of run top-route-18),
with an empty home folder, at the default 8 threads a flow step. The run shared the machine
with a partial sign-off of revision B's top for its first nine minutes, which our memory
guard then stopped, and took 1,331 s. It ended with ``ci: 38 passed, 2 listed in
signoff/pending, 1 failed``. The listed steps are ``slack_top`` and ``unit_rx`` (its
``qm_all`` case; the new ``short_word`` case passes).

The failed step is ``reference``, which failed in 0 s because this run was started with a
reduced ``PATH`` whose ``python3`` is the system's 3.13. Its pip refused to install pytest
into an externally managed environment, and ``make test-ref`` found none. The same step in
the same clone with the machine's ``PATH`` (Python 3.11) passed: 69 passed in 15.27 s. The
landing run uses the machine's ``PATH``, as the earlier CI records show.

From the clean clone the top's final DEF came out the same byte for byte as that of run
top-route-18. Sign-off's bench check in ``function_top`` gave 64 combined LLRs and 128 sent
bits a cycle in the ``workload`` run and 64 in the case ``slots``, and the dematcher's
power-up bench (``unit_rx_power``) passed 300 of 300 seeds.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - step
     - seconds
     - what it holds
   * - ``grt_top``
     - 580
     - the top's clock tree stage at high repair effort and its global route
   * - ``function_top``
     - 526
     - sign-off's lock, design, bench, coverage and mutation checks of the top
   * - ``early_top``
     - 372
     - sign-off's early run on the placed top
   * - ``flow_top``
     - 321
     - the top's synthesis to placement
   * - ``function_slice``
     - 203
     - the same checks of the slice
