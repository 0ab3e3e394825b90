Receive units against the top's cell budget
===========================================

The top synthesizes to about 120,000 cells, against the 105,000 that the sign-off size check
allows. The rate dematcher and the delivery engine are two of its largest units (42,479 and
12,479 cells with units kept, on the RTL of commit ``58157db``). Two setup misses of the
layouts also lie in them: ``dec_tready`` into the delivery engine's ``last_taken`` (-89.8 ps,
run top-revb-route-4), and the slice ports' ``cmb_credits`` into the dematcher's clock gate
enables (-159.7 ps at sign-off, run top-signoff-4). We fixed both and looked for cells to cut.

How it was run
--------------

Each step ran the flow's flat synthesis of the top (``make top-synth``, 4 threads) and the
unit benches and bench. The figures below are the summary lines of those builds. Unit builds
of the dematcher and delivery engine alone (the unit count script of ``tools/``, a scratch
constraint file with the top's clock and 150 to 300 ps at the ports) checked where the cells
went. The last step ran the unit count script once on the whole top, units kept, with
inferred gates on ``ICGx2_ASAP7_75t_R``.

Fixes
-----

The delivery engine now takes ``dec_tready`` only into the registers by the decoder pins:
the output register, the skid register's valid, the last flag and a plain copy of the ready.
The engine counts the beats that it moved on, less those that the copy shows to have left,
and so needs no same-cycle ready (commit ``f23f544``). The dematcher sends each slice's
requests from two entries written and sent in turn. ``cmb_ready`` reaches only their count,
read pointer and valid, and every grant behind the arbiters depends on registers (commit
``9f6fc82``).

Both were traced in the flat netlists. On the netlist of commit ``58157db``, 41 of the 104
gates that clock dematcher registers (instantiated and inferred) have an enable cone that
holds a port's ``cmb_credits`` flop, and ``dec_tready`` reaches ``u_rx_deliver.last_taken``.
On that of run top-cut-rx-4, none of the 108 such gates has, and ``dec_tready`` reaches only
``dec_tvalid``, ``dec_tlast``, ``dec_tuser``, ``out_soft_n``, ``skid_valid`` and
``ready_seen``. The trace was a scratch script and is not kept.

Cuts
----

- Copies of registers kept for fanout (Qm and phase a row, the cursors' lanes, the order
  flag's parts, the beat sources' second copy) went (commit ``682faf4``). The split flags a
  row and the routing selects a queue came back (commit ``28de5d6``), because without them
  the pass decision led the layout estimate.
- The waiting job's plans are worked out from its registers rather than registered a cycle
  after it arrives. Its last-beat counts stay registered, since without them the load path
  missed by 84 ps (commits ``43c6c38`` and ``28de5d6``).

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 20 14 12 12 42

   * - run
     - commit
     - cells
     - registers
     - layout estimate's worst path
   * - top-synth (main build)
     - 58157db
     - 120,417
     - 39,618
     - -17.1 ps, dematcher ``second`` to its pass gate
   * - top-cut-rx-1
     - 9f6fc82
     - 122,296
     - 40,334
     - -53.0 ps, the same
   * - top-cut-rx-2
     - 682faf4
     - 122,071
     - 40,138
     - -45 ps, dematcher ``open_valid`` to its pass gate
   * - top-cut-rx-3
     - 43c6c38
     - 121,118
     - 39,746
     - -41.3 ps, dematcher ``second`` to its pass gate
   * - top-cut-rx-4
     - 28de5d6
     - 121,803
     - 39,847
     - -45.8 ps, in the rate matcher

With units kept, the RTL of commit ``28de5d6`` gives 45,099 cells for the dematcher and
12,460 for the delivery engine, against 42,479 and 12,479. In the dematcher's own build the
two request entries a slice took it from 45,822 to 48,421 cells: 692 registers, their read
multiplexers, and logic that synthesis reshaped around them. The cuts take back a few
hundred, so the top is about 1,400 cells larger than before, not smaller.

The flat count moves by several hundred cells between builds whose RTL differs in one unit:
a trial that split the delivery engine's read generator read 120,153 cells, but 12,372
against 12,368 for the engine alone, so it was not kept.

Not cut
-------

- The delivery rings stay at 10 entries. The beats take their words in order, so every ring
  keeps the pace of slice 3, and its round trips on the bench reach 17 cycles (plan, Buffers
  and queues). With 9 entries ``deliver_rate`` idles 4 cycles and ``retx`` falls to 36.830.
- The dematcher's row queues stay at 2 entries. One entry for queues 0 and 1 lost words,
  because a row can close two words in one pass.
- Most of the dematcher's cells are per row: a row of 7 lanes costs about 3,400 cells with its
  queue, rotator, open word and share of the slice multiplexers, which are about 3,400 cells
  in all.

Not run
-------

No layout was made from these netlists, so the two fixes are not yet seen in a routed
timing report.
