both-kinds-1
============

The modulator's rate when both kinds of descriptor run short packets at Qm 10, on the RTL
of 3c6be14 and the bench of a67116e.

How it was run
--------------

``tb/run.sh retx`` built the bench, then ``python3 tests/both_kinds_rates.py`` ran the run
``retx`` for eight draws of the case ``both_kinds`` (draw 0 is the committed case; draws 1
to 7 write it again with its random source seeded 1 to 7, which changes the TRANSMITs' RVs
and the data), each with 4 and with 8 of each kind waiting (``+both_cap``). The case: 8
receive and 4 transmit codeblocks (BG1, Zc 128, Ncb 8,448, F 0), their OPENs and encoder
packets first, then 24 COMBINEs (RV 0, E 4,090, Qm 10, 64 demapper beats) and 48 TRANSMITs
(E 4,090, Qm 10, 32 modulator beats), two for each COMBINE. The rate counts E over the
modulator packets that lie wholly between the first and last demapper beats.

Results
-------

.. list-table::
   :header-rows: 1

   * - draw
     - 4 waiting
     - 8 waiting
   * - 0
     - 102.876
     - 103.438
   * - 1
     - 103.086
     - 102.736
   * - 2
     - 103.864
     - 102.527
   * - 3
     - 103.086
     - 102.876
   * - 4
     - 104.150
     - 102.736
   * - 5
     - 102.806
     - 102.666
   * - 6
     - 102.527
     - 102.666
   * - 7
     - 102.458
     - 102.806

Bits a cycle sent, 102.458 to 104.150 with 4 waiting and 102.527 to 103.438 with 8: at
127.8 bits a beat (E 4,090 in 32 beats), about 15 to 16 cycles lost in 79. The demapper
took a beat every cycle in every run (63.906 LLRs a cycle, E 4,090 in 64 beats). Every run
passed.

With the RTL before 3c6be14 (harq_desc of 4e13a58, bench at 8 waiting, built from a scratch
copy of the RTL), the same draws 0 to 7 sent 98.453, 94.470, 94.534, 94.663, 96.788, 95.771,
95.443 and 98.656 bits a cycle, and the harq_desc before the combine slot repair (d0b5468)
sent 103.438 on draw 0, the same trace as 3c6be14.

Not run: other Qm, E or mixes of packet lengths; the gate-level netlist.
