short-combines-1
================

The demapper and modulator rates of the bench cases ``short_combines`` and ``both_kinds``
on the descriptor unit's start rule of commit e533e81: a ``COMBINE`` starts without a free
combine slot while no ``TRANSMIT`` is eligible, or while the ``TRANSMIT`` job register is
full and at least three ``TRANSMIT`` jobs are loaded and not yet ended.

How it was run
--------------

``tb/run.sh`` built the bench and ran all twelve runs (all pass). ``python3
tests/mixed_rates.py`` then ran the run ``retx`` over eight draws of each case (draw 0 is
the committed case; draws 1 to 7 write it again with its random source seeded 1 to 7,
which changes the TRANSMITs' RVs and the data):

- ``--case both_kinds``: 24 COMBINEs (E 4,090, Qm 10, 64 beats) and 48 TRANSMITs (E 4,090,
  Qm 10, 32 beats), with 4 and with 8 of each kind waiting.
- ``--case short_combines`` with ``--tx-qm`` 2 (the committed case), 8 and 10: 72
  COMBINEs (E 2,560, Qm 10, 40 beats) and 24 TRANSMITs (E 15,360, 120 beats), 6 of each
  kind waiting. The rates count from the first beat of demapper packet 8 to the first beat
  of packet 64.

The same runs were made with bench binaries built from scratch copies of the RTL: the
``harq_desc`` of 5152de4 (the rule before this commit), that of 4e13a58 (before the
previous change), and the rule of this commit with the threshold at 1, 2, 4 and 5 jobs.

Results
-------

.. list-table::
   :header-rows: 1

   * - RTL
     - ``short_combines`` Qm 2, 8, 10 (LLRs a cycle)
     - ``both_kinds`` 4 waiting (bits a cycle)
     - ``both_kinds`` 8 waiting (bits a cycle)
   * - e533e81 (threshold 3)
     - 64.000, 64.000, 64.000
     - 102.458 to 104.150
     - 102.527 to 103.438
   * - 5152de4
     - 60.541 to 60.746, 59.733 to 60.311, 59.264 to 59.485 (all fail)
     - 102.458 to 104.150
     - 102.527 to 103.438
   * - 4e13a58
     - 64.000 (draw 0, Qm 2)
     - not run
     - 98.453 (draw 0, fails)
   * - threshold 1 or 2
     - 64.000 at Qm 10
     - 102.458 to 104.150
     - 90.076 to 90.262 (all fail)
   * - threshold 4 or 5
     - 59.264 to 59.485 at Qm 10 (all fail)
     - 102.458 to 104.150
     - 102.527 to 103.438

The modulator sent 128.000 bits a cycle in every ``short_combines`` run, before and after
the change. ``both_kinds`` gives the same figures on e533e81 as on 5152de4 (run
``both-kinds-1``), and its demapper took 63.906 LLRs a cycle (E 4,090 in 64 beats) in every
run. The case ``slots`` stays at 64.000. The run ``qmall`` takes 2,765 cycles (2,751 on
5152de4).

Not run: mixes of packet lengths between the two cases, caps other than those listed, the
gate-level netlist.
