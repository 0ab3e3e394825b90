Cell cut in the transmit units, descriptor unit and link
=======================================================

The top synthesizes to about 120,000 cells in the flow's flat synthesis, against the 100,000
that sign-off can take with margin. We looked for cells in the rate matcher, the encoder write
engine, the descriptor unit and the link that serve no function, and cut the storage arrays
to their derivations (Sizes and depths in the plan). The runs are top-cut-tx-0 (RTL of commit
58157db, before the cut) to top-cut-tx-7 (commit a836216).

How it was run
--------------

Each run is ``make top-synth FLOW_THREADS=4`` on the commit named, the flow's flat synthesis
with its libraries, constraints and inferred clock gates. It takes about 46 seconds. The flat
netlist names its registers but not its logic, so ``scripts/netlist_cones.py`` splits the
cells among the register groups that they feed, evenly where a cell feeds several, and sums
them by unit. A unit's figure below is that sum, its registers included. The slice ports'
figure takes in the cells that feed their first registers, such as the link's fill write
data.

The first two commits cite run tx-cut-unit-1, unit builds of the rate matcher and the link
alone with the unit count script of ``tools/``, a scratch constraint file with the top's
clock and 200 ps of each port's cycle given to the outside, 2 threads. Their figures (rate
matcher 35,341 to 34,379 cells, link 9,132 to 8,406) did not carry over to the top's flat
synthesis, where the same two changes gave about 500 and 100 cells (below).

The flat synthesis is timing driven and far from closing (the synthesis estimate's worst
slack is -150 to -280 ps in these runs), so a change in one unit moves the cell count of
others. With the rate matcher's RTL unchanged, its figure ranged from 34,483 to 34,782 over
runs top-cut-tx-1 to top-cut-tx-7, and the dematcher's, whose RTL none of these commits
touched, from 41,332 to 42,426. A cut of a few hundred cells therefore shows in the unit's
own figure but not reliably in the top's total.

Changes
-------

- The rate matcher's row rings hold the complement of the merged run, which the landing
  multiplexer forms once for each of the two landing paths (commit b115564). A unit build
  had shown 2,560 inverters after the ring flops; in the flow's flat synthesis most were
  already absorbed, and a build of commit a836216 without this change gives the rate matcher
  35,278 cells against 34,780.
- The link reads its fill buffer's head through an AND-OR on a one-hot copy of the read
  pointer (commit 95613f4). The link proof gained the lemma that ties the copy to the
  pointer.
- The encoder write engine holds each slice's write data in the polarity that the first
  register of that slice's east chain takes without an inverter (commit 947e022). It follows
  the band stages that ``harq_top`` gives each slice (3, 2, 1 and 1); if those change, the
  constant ``DATA_INVERTED`` must follow, or inverters come back.
- The descriptor unit's five done-order queues hold what their engines can hold, 4, 4, 9, 3
  and 3 jobs, not 12 each (commit fb8d254).
- The encoder write engine's per-slice counts are 6 bits (commit 299369b). With 5 its bench
  fails on the 198-word job.
- The link keeps one count a slice of fill writes not yet landed, in place of two counts
  compared for equality (commit a836216).

One cut was taken back. A run queue of one entry behind the head (commit 6f764c6, run
top-cut-tx-4) lost up to 9 cycles in 1,000 beats in the transmit unit bench's mixed
unaligned jobs, run on six fixed job sets, and commit 3b48aaa restores two entries. A send
queue of 3 or 2 jobs lost cycles on the same job sets and was not committed.

Results
-------

Cells by unit in the flow's flat synthesis:

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - unit
     - top-cut-tx-0
     - top-cut-tx-3
     - top-cut-tx-6
     - top-cut-tx-7
     - change
   * - ``u_tx_match``
     - 34,833
     - 34,689
     - 34,739
     - 34,780
     - -53
   * - ``u_desc``
     - 8,704
     - 8,363
     - 8,332
     - 8,449
     - -255
   * - ``u_link``
     - 7,251
     - 7,282
     - 7,281
     - 7,151
     - -100
   * - ``u_tx_write``
     - 2,178
     - 2,205
     - 1,929
     - 1,931
     - -247
   * - slice ports
     - 10,345
     - 9,804
     - 9,842
     - 9,838
     - -507
   * - these units together
     - 63,311
     - 62,343
     - 62,123
     - 62,149
     - -1,162
   * - ``u_rx_dematch`` and ``u_rx_deliver``
     - 54,530
     - 55,269
     - 55,345
     - 55,434
     - +904
   * - top, all cells
     - 120,417
     - 120,102
     - 119,997
     - 120,042
     - -375
   * - registers
     - 39,618
     -
     -
     - 39,366
     - -252
   * - synthesis estimate, worst slack (ps)
     - -176.9
     -
     -
     - -183.8
     -
   * - synthesis estimate, TNS (ns)
     - -98.4
     -
     -
     - -238.0
     -

The other runs gave 120,477 (top-cut-tx-1), 120,718 (top-cut-tx-2), 119,116 (top-cut-tx-4)
and 119,902 cells (top-cut-tx-5).

In run top-cut-tx-7 the synthesis estimate lists the rate matcher's ring bits among its 20
worst endpoints (-134.1 ps, from a landing claim through the end decode), which it did not in
run top-cut-tx-0. A static timing run with ideal clocks and no wires on both netlists puts
the worst ring endpoint at +12.1 ps against +33.8 ps, and the same check on a build without
the ring change at +40.3 ps, with the pool at -66.0 ps in that build against +59.8 ps. We
read these moves as the synthesis's variance rather than as paths that the change made
longer, since the ring's logic depth is unchanged, but it is not proven.

Where the cells are
-------------------

The arrays of these units are at their derivations: the rate matcher's read pool (22 words,
measured peaks of 20 and 21), its row rings, run queue and send queue (each cut lost rate
above), the fill buffer (8 beats, the top of the interface's ``FILL_DEPTH`` range) and the
spill reorder buffer (2 words a slice for the stated link rate; one lost it). The largest
remaining cones are the read pool's response multiplexers (5,964 cells, any of four slices
into any of 22 entries), the rings' landing logic (5,880, of which the two 128-bit rotators
take about 2,060) and the pool's head read (1,824).

Two cuts would need a change outside these units. A fill buffer of 2 beats, which the link
rate needs for a memory that answers within 10 cycles, gives the link 5,439 cells and the
slice ports 9,197 (run of commit a836216 with the buffer at 2, not committed); 4 beats give
6,030 and 9,531. Either needs ``FILL_DEPTH`` stated as 1 to 2 or 1 to 4 in the interface note
and in the register block, and the bench runs that grant 8 credits (``link``, ``registers``,
``core_reset`` and ``apb_reset``) changed to match. The slice ports' return chains give the
rate matcher's and the link's responses in both polarities across the slices (east return
stages 3, 2, 1, 0 and middle return stages 2, 1, 1, 2), and the flat netlist carries about
260 inverters for each of the two groups.

Sign-off's function group (``make signoff-function LEVEL=harq_top``, RTL of commit a836216)
ends SIGNOFF PARTIAL with design, bench, coverage and mutants passing (lines 99.0%, branches
98.2%, 47 of 52 mutants caught). Of the 3 that survived, one is in the link: the term
``read_state == READ_IDLE`` that clears ``reading_partial`` stuck at 0. The link proof passes
with that term removed, so the fill reader is never idle with the flag set and the mutant
behaves as the design does; no test can catch it. The other two are in a slice port and a
bank.

Not run: layout of any of these netlists, equivalence, and sign-off's size check.
