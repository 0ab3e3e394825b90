Rate matcher cell count
=======================

The rate matcher was the second largest unit of the top, at about 40,000 cells with inferred
clock gates (record "Top cell count by unit"). We synthesized it alone to see where its cells
go and cut them step by step, holding its sent rates.

How it was run
--------------

Each build ran the unit count script of ``tools/`` with ``harq_tx_match`` as the top, its own
sources, the flow's libraries and settings and inferred gates on ``ICGx1_ASAP7_75t_R``, 2
threads. The constraints were a scratch file with the top's clock (689.6 ps), uncertainty,
derates, port driver and load, and 200 ps of each port's cycle given to the outside. The
builds without units kept give the figures below. One build with the pool, rows, cursors,
interleave network, queues and divider kept as modules gave the split by part. Synthesis
caps an inferred gate at six flops, so a gated register costs about 1.2 cells.

Where the cells were
--------------------

RTL of ``20ed169``, parts kept (41,794 cells in all, against 39,367 flat):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20

   * - part
     - cells
     - registers
   * - read pool (28 entries)
     - 15,073
     - 4,231
   * - row rings (10 of 256 bits)
     - 11,804
     - 2,560
   * - control, landing and output
     - 10,240
     - 1,623
   * - cursors (10)
     - 3,196
     - 520
   * - interleave network
     - 951
     - 0
   * - queues and divider
     - 530
     - 176

A pool entry cost about 540 cells, because any of the four slices' responses can land in any
entry, which takes a four-way multiplexer for every bit, and the head is read through a
28-way one. A ring bit cost between four and five cells, since each bit had its own write enable (the
landing row and the run's mask) and so its own input multiplexer and no clock gate. The
interleave network is small, because most of its 16 combos share their taps.

Steps
-----

Cells and registers are of the flat build. Spare time is the synthesis summary's estimate of
the layout.

.. list-table::
   :header-rows: 1
   :widths: 12 46 14 14 14

   * - commit
     - change
     - cells
     - registers
     - spare (ps)
   * - ``20ed169``
     - before, pool of 28
     - 39,367
     - 9,110
     - 0
   * - ``344b937``
     - pool of 20 (worst round trip 17)
     - 35,196
     - 7,910
     - 5
   * - ``e1753ec``
     - run merged into the landing row's ring once for all rows
     - 31,957
     - 7,916
     - 1
   * - ``0687a34``
     - row starts two rows a cycle, room constants picked by combo
     - 31,158
     - 7,922
     - 4
   * - ``3382fcb``
     - pool of 22 for the slice ports' new band stages (round trip 19)
     - 32,227
     - 8,222
     - 3
   * - ``ee73fb4``
     - row start pair registered between its steps
     - 32,071
     - 8,260
     - 12

The pool's depth is the worst round trip plus 3 cycles of the rate matcher's own, and the
plan's table of buffers derives it. With the slice ports of ``d391dfa`` slice 0 answers in 14
cycles rather than 12, so the pool went back from 20 to 22 entries. The unit bench's slice
model, with every slice taking combines at the full rate and the cursors aligned on one bank,
peaks at 20 entries. On the same RTL, 22 and 28 entries gave the same sent rates in every
top bench run below.

The landing row's ring is now read back through one shared 10-way multiplexer and the run
merged into it, so that every row is written whole when a run lands. A row's flops then share
clock gates on the landing alone. With the parts kept, the rings fell from 11,804 to 6,987
cells, and the control part grew from 10,240 to 11,893 with this and the later steps.

Rates
-----

Top bench runs ``workload txqm qmall stalls core_reset errors order``, all passing at each
step. Each ran on the working tree of its time, with the other units' changes then in
progress:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - RTL
     - pool
     - workload sent bits a cycle
     - txqm sent bits a cycle
   * - ``20ed169``
     - 28
     - 124.670
     - 111.673
   * - ``e1753ec``
     - 20
     - 124.670
     - 111.673
   * - slice ports of ``d391dfa``, rate matcher of ``0687a34``
     - 28
     - 124.703
     - 110.198
   * - ``ee73fb4``
     - 22
     - 124.703
     - 110.198

The fall of txqm from 111.673 to 110.198 came with the new slice port stages and is the same
at 20, 22 and 28 entries.

What did not pay
----------------

- Making each cursor's sums once for the granted row saved 980 to 1,270 cells, but the
  path from the leads through the pick into the cursors' registers made the summary's
  estimate miss the clock by 29 to 45 ps, so we kept the sums in each cursor.
- Rings of 192 bits for rows 1 to 9 would hold only one group ahead of a landing word. At Qm
  8 and 10 every used row would then need its word within one group's beats, which one
  landing a cycle cannot give, so the rings stay at 256 bits.
- The interleave network costs about 920 cells, so factoring its combos by beat could win
  only a few hundred.

Not run: synthesis and layout of the top with this unit, and its timing against the top's
own port budgets. The synthesis timer's register-to-register figures moved by up to 40 ps
between builds of the same kind, so only the summary's estimate is given above.

Open
----

The unit is 7,296 cells (18.5%) smaller, short of the 10,000 that we aimed at. The largest
remaining parts are the pool's per-entry response multiplexers (by estimate two cells a bit,
about 5,600 cells at 22 entries) and the rows' frame multiplexers in front of the interleave
network (704 bits, four ways). Neither can go without a change of how responses land or how
rows are read.
