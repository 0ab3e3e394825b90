Burlap-HARQ plan
================

Burlap-HARQ is the HARQ soft buffer and rate-matching block of the IAB node baseband, on
ASAP7 with a 1.45 GHz core clock (689.6 ps). Receive and transmit share one store of
128-bit words in 32 SRAM banks. On receive, the rate dematcher takes 64 LLRs a cycle from the
demapper, undoes the NR bit interleaving, skips fillers and combines each LLR into its
codeblock's circular buffer with 4-bit saturation. Combined codeblocks go to the LDPC decoder.
On transmit, the encoder writes 128 coded bits a cycle and the rate matcher reads any
redundancy version back, interleaves it and sends 128 bits a cycle to the modulator. Idle
codeblocks are spilled to the memory subsystem over a credit link and filled back.

This plan is the specification of the block. What is seen at the ports and registers is
specified in the companion note *Burlap-HARQ interface*. This plan gives the structure, the
internal interfaces, the floorplan and clocking, and the sizes and budgets with their
derivations. Figures that rest on the SRAMs' typical-only timing view are estimates.
Measured figures name the run that made them, and the derivations below were checked
against the RTL at commit 09c58e6.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 12 16 52 20

   * - level
     - module
     - contents
     - size (estimate)
   * - slice
     - ``harq_slice``
     - ``BANKS`` banks, each a ``fakeram_256x128`` behind ``harq_sram_256x128`` with its
       arbiter, write queue and combine unit, with the port registers and request steering
     - 58,000 instances
   * - top
     - ``harq_top``
     - descriptor unit, context table (two ``fakeram_256x64``), rate dematcher, delivery
       engine, encoder write engine, rate matcher, spill/fill engine, four slice ports, APB
       registers and crossing, reset synchronizers
     - 35,000 instances

The slice is hardened once and placed four times. ``BANKS`` is 8 (the accepted range is 4 to
12), which gives NB = 32 banks, 32 store macros and 34 macros in all. Sign-off fits about
110,000 synthesized cells a level, so neither level can be flattened into the other. The
slice's first run on its RTL synthesized to 39,512 cells, 17,931 of them registers, and
placed 48,309 instances (run slice-place-2). A linear estimate from that count puts 10 banks
nearest 58,000 placed instances. We keep 8, because with 10 or 12 banks NB is no power of
two and every unit that forms an address would need a division by NB at each cursor start
and a modulo counter at each step, in a top already over its cell count (run record *Banks
per slice*). The top is far over its estimate (see Known weaknesses).

The top's budget is 100,000 synthesized cells (run top-size-1). Sign-off's constraint audits
visit each of the top's 1,784 ports twice in each mode, and a visit's time grows about as
the square of the cell count. With x the ratio of the cells to 120,411 and t0 the seconds of a visit at
that size, an audit takes 472 x + 3,568 t0 x² seconds. Revision B's top, the same netlist as
revision A's, was measured at 2.5 to 2.8 s a visit, which meets the 180-minute time-out up to
122,400 to 129,300 cells, so the size check's margin binds. The 6.1 s inferred from an older run that
shared the machine (top-signoff-4) would allow only 83,500, so a whole top run must have the
machine to itself. The RTL check's memory does not follow the count. It is set by three uses
of constant functions inside procedural branches of the rate dematcher, which the check's
elaborator builds as about 2,900 full 32-bit dividers and multipliers, over 12 GB for that
unit alone. With them folded, the whole top elaborates in 1.4 GB.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - bound on the top
     - synthesized cells
   * - size check (105,000), less 5%
     - 100,000
   * - each audit within 180 minutes, revision B's measured pace, machine to itself
     - 122,400 to 129,300
   * - each audit within 180 minutes, pace inferred from a run beside other jobs
     - 83,500
   * - RTL check within 23.5 GB, half the machine
     - any, once the dematcher's divisions fold
   * - budget
     - 100,000

Store
-----

- A receive word is 32 soft values of 4 bits and a transmit word 128 coded bits. A receive
  codeblock stores only its ``L = Ncb - F`` non-filler values, by index ``u`` (the position
  with the fillers taken out), so index ``32i+m`` is bits ``[4m+3:4m]`` of word i. A
  transmit codeblock stores every position, fillers included, with position ``128i+j`` in
  bit j of word i. Because the receive store holds no fillers, the dematcher's cursors meet
  no filler jump, only the wrap from ``L - 1`` to 0, and delivery is a plain read of words
  0 onward.
- Word i of a codeblock lies in global bank ``g = i mod 32``, which is slice ``i[1:0]`` and
  bank ``i[4:2]`` of that slice, at row ``base + floor(i/32)``. Sequential access visits
  the slices in turn, and a codeblock owns the same rows in every bank.
- The slice-local address of a word is ``{row[7:0], bank[2:0]}`` (11 bits).
- A receive codeblock of the largest size (BG1, Zc 384, Ncb 25,344, F 448) has
  ``ceil(24,896/32) = 778`` words, so 25 rows. A transmit one has 198 words, so 7 rows.
  The 256 rows hold ten of the first kind.

At the sustained rate the store serves, each cycle, 2 combines (a read and a write-back
each), 2 delivery reads, 1 encoder write and 1 rate-matcher read. These 8 accesses use a
quarter of the 32 banks' single ports. The rest serves spill, fill, clears, partial words and
bursts.

Units and their interfaces
--------------------------

Every channel between units is valid/ready unless it is called a pulse. Widths are in
``rtl/harq_pkg.sv``.

Descriptor unit (``harq_desc``)
  Takes descriptors, checks them (*Burlap-HARQ interface*, Codeblock parameters), reads and
  writes the context table, computes k0, the filler range, the Qm row starts and the
  delivery length, and starts the engines. It keeps a table of twelve unfinished
  descriptors. Each entry holds op, codeblock, row range and a running flag, and a
  descriptor starts only when no earlier entry blocks it under the rules of the interface
  note (Order and hazards). ``desc_ready`` is low while the table is full and while the
  context table is being initialised after a reset (255 cycles in the unit bench
  ``desc_tb``).

  The row start of row ``i`` is k0 advanced by ``i E/Qm`` non-filler positions, wrapping at
  Ncb. For an rx job it is given as an index, ``(u0 + i E/Qm) mod L`` with u0 the index of
  the first non-filler position from k0, the job's ``ncb`` field carries L, ``fs`` and
  ``fe`` are both L (no fillers in index space), and the delivery length counts values.
  A tx job gives positions.

  One calculation unit (``harq_desc_calc``) serves every ``COMBINE`` and ``TRANSMIT``. It is
  pipelined so that every step starts from registers: the context fetch sums the k0
  numerator c Ncb and the divisor n Zc two terms a cycle, E is shifted and checked as the
  calculation takes it, and the row step forms both of its sums at once. By its states the
  calculation takes ``11 + Qm`` cycles when E/Qm is below L (21 at Qm 10). That is 6 for
  k0 and E/Qm, one each to normalise, reduce and find the origin, one for each row start,
  and one each to finish and hand the job over. Each further step of reducing E/Qm modulo L
  adds a cycle. The next descriptor is picked into a register a cycle before its context
  read, which takes about 8 cycles and may overlap the previous calculation. The unit bench
  ``desc_tb`` measured 29 to 37 cycles from acceptance to job at commit 99611af and again
  after the pipelining (commit ee4f742), whose unit synthesis closes at 523 ps. The start
  selection now reads a registered eligibility, so an entry starts a cycle after nothing
  blocks it, and the bench measures 30 to 38 cycles. A
  ``COMBINE`` or ``TRANSMIT`` starts only when the one before it of its kind has left the
  calculation, so the calculation keeps a stream of one kind without idle beats while each
  packet is at least about 30 beats long at Qm 10 (E of 1,920 for ``COMBINE``, 3,840 for
  ``TRANSMIT``). That bound is the calculation's alone. At Qm 10 the rate matcher's own
  rate is lower (119.9 to 121.6 bits a cycle in its unit bench, Known weaknesses), and
  40-beat ``TRANSMIT`` packets alone at Qm 10 send 126.1 bits a cycle. A ``COMBINE``
  starts without a free combine slot while no ``TRANSMIT`` is eligible to start, or while
  the ``TRANSMIT`` job register is full and at least three ``TRANSMIT`` jobs are loaded and
  not yet ended on the modulator stream; otherwise it waits for a slot. A job that started
  without a slot waits in the job register, not offered, until a slot frees, and takes it
  then. The rule keeps a calculation whose job would wait for a slot from delaying a
  ``TRANSMIT`` that the modulator is short of. With a threshold of two jobs, 32-beat
  ``TRANSMIT`` packets beside 64-beat ``COMBINE`` packets at Qm 10 send 90.1 bits a cycle
  with 8 of each kind waiting (bench case ``both_kinds``); with four, 40-beat ``COMBINE``
  packets beside 120-beat ``TRANSMIT`` packets leave the demapper stream idle (case
  ``short_combines``), so three is the only threshold that meets both (run
  ``short-combines-1``, Known weaknesses). When both kinds run, they share the calculation (see Known
  weaknesses).

  Engine jobs:

  .. list-table::
     :header-rows: 1
     :widths: 22 78

     * - job
       - fields
     * - rx job to ``harq_rx_dematch``
       - cb, slot (2 bits, one of four combine slots), discard, base row, Ncb, fs, fe, Qm,
         E, row start of each of 10 rows, delivery length
     * - tx write job to ``harq_tx_write``
       - cb, write slot (0 or 1), discard, base row, words ``W = ceil(Ncb/128)``
     * - tx job to ``harq_tx_match``
       - cb, discard, base row, Ncb, fs, fe, Qm, E, row start of each of 10 rows
     * - spill and fill jobs to ``harq_link``
       - cb, dir, base row, words W, delivery length (spill)

  The engines answer with a one-cycle done pulse (the delivery engine with its slot, and
  the link engine with the fill's outcome and the header's delivery length). Each engine's
  pulses come in the order of its jobs, so a queue of table indices for each engine names
  the entry that a pulse ends (Sizes and depths). A receive ``OPEN`` sends one clear
  command (first row, row count) to every slice and is finished when all four
  ``done_clear`` pulses have come back. ``RELEASE`` frees the context entry.

Rate dematcher (``harq_rx_dematch``)
  Takes an rx job and its demapper packet and turns it into combine requests, one per word
  touched, on four per-slice channels. Each beat is split into its Qm interleaver rows
  (row ``r`` takes LLRs ``n`` with ``n mod Qm = r``, so 64/Qm of them rounded up or down
  for Qm 6 and 10). Each row has a cursor that places its LLRs at consecutive indices from
  its row start, wrapping from L - 1 to 0, saturated to 5 bits, and collects the addends of
  the word it is in. A word is closed when the cursor leaves it, at the wrap and at the end
  of the packet, and becomes a combine request: slice-local
  address, slot, and 32 addends of 5 bits (lane m in bits ``[5m+4:5m]``, 0 for lanes that no
  LLR reached).

  Requests to one slice keep the order of the interface note (Combining). When E exceeds
  Ncb - F (positions repeat) the dematcher issues requests in that order even if it must
  stall the demapper. Otherwise requests to different words may be issued in any order.
  At the end of a packet it passes a delivery job (the rx job's cb, slot, base row,
  delivery length, and the number of requests issued to each slice) to the delivery
  engine. The stream checks of the interface note (Errors) are made here.

  The demapper stream is accepted at one beat a cycle while rx jobs are waiting. A job is
  loaded two cycles after its handshake with the descriptor unit, since its last-beat counts
  are registered a cycle ahead and its plan is worked out from them. Closed
  words wait in a queue of two entries a row before a per-slice arbiter, which serves a full
  queue first. A granted word goes into one of two request entries of its slice, which are
  written and sent in turn. The port's ``cmb_ready`` reaches only the entries' count, read
  pointer and valid, so every grant, and every clock gate behind the arbiters, depends on
  registers alone (Sizes and depths).

Delivery engine (``harq_rx_deliver``)
  Holds up to four delivery jobs (one a slot). A job starts when each slice's write-back
  count for its slot (from ``done_cmb``) has reached the number issued. It then reads words
  0 up to ``ceil(length/32) - 1`` in order, two words a cycle over the slices' ``rd_``
  ports, sign-extends the values to 6 bits and sends them as the decoder packet, 64 a beat,
  with the lanes past the length at 0. No packing is needed, since the store holds no
  fillers. Reads carry a tag that names an entry of the slice's reorder ring, and a read
  is issued only with a free entry, since responses have no ready. When the last beat is
  sent it pulses done with the slot, and the slot's counts are cleared.

  A beat is taken into a beat register beside the rings and moves on to the output register
  by the decoder pins, or to a skid register beside it when the output register holds. Only
  these two registers, their valid flags and a copy of ``dec_tready`` see the decoder's
  ready. The engine counts the beats that it moved on, less those that the copy shows to
  have left a cycle earlier, and moves a beat while the two registers hold at most one.

Encoder write engine (``harq_tx_write``)
  Takes a tx write job and its encoder packet and writes beat j as word j, one word a cycle,
  over the slices' ``wr_`` ports with its write slot. After the last write it waits until
  each slice's ``done_wr`` count for the slot has reached the number written, then pulses
  done. Stream checks as for the demapper.

Rate matcher (``harq_tx_match``)
  Takes a tx job and sends ``ceil(E/128)`` beats to the modulator. It keeps one read cursor
  per interleaver row, which reads the row's words in order over the slices' ``tr_`` ports,
  and a shared pool of read buffers. Each beat takes 128/Qm bits from each row (rounded for
  Qm 6 and 10, the rows' share following the output index) and interleaves them: output bit
  n is the next bit of row ``n mod Qm``. Filler positions are skipped and the cursor wraps
  at Ncb. The pool holds 22 words (Sizes and depths). Each row keeps a store of 256 bits, a
  ring of two words, so that a row can take its next word while its current one goes to
  the beats.

Spill and fill engine (``harq_link``)
  Runs the two credit links of the interface note (Spill and fill links). A spill reads
  the codeblock's words over the ``rd_`` ports, two a beat, with tags into its own reorder
  buffer of 8 words. Each slice reads its own words with its own cursor, and each of its 2
  entries is written by that slice alone. A fill takes beats into a buffer of 8 beats (the
  largest ``FILL_DEPTH``), writes two words a beat over the ``wr_`` ports with write slot 2
  and finishes when ``done_wr`` has counted them. Every link pin has a plain register in the
  rows above the slices and a second one in the band, so fill beats, spill credits and up
  levels pass the same two stages (commit a8f541c). Spill beats pass a third register in the
  band, and a beat still in the band when the link is seen down is dropped there, so beats
  stop at the pins as soon after a link-down as with two stages. The spill sender learns the
  memory's depth from the run of credits after link-up (interface note, Spill and fill links).

Slice port (``harq_slice_port``, one a slice)
  The band's registers and credit counters for one slice. It merges the units' channels
  into the slice's ports. ``cmb_`` comes from the dematcher and ``tr_`` from the rate
  matcher. ``rd_`` takes delivery reads (tag bit 5 = 0) ahead of spill reads (tag bit 5 =
  1), which wait in a queue of 2 entries while delivery reads take the port. ``wr_`` takes
  encoder writes from the east and, from the middle, clears ahead of fill writes. The two
  sides are taken only in cycles of opposite parity, chosen so that their requests reach
  the write merge in different cycles, so the merge is a plain multiplexer with no queue.
  The port takes ``rsp0_`` into one register at the slice edge, which starts both the
  delivery and the spill return chains, and splits the valid by tag bit 5. It passes
  ``rsp1_`` and ``done_`` on. Each slice input port has 8 credits, shared out among the
  units that feed it, and the credits that the slice returns on a merged port are handed to
  its units in turn (Sizes and depths).

  Each channel group (receive from the west, link and descriptor unit from the middle,
  transmit from the east) has its own register stages towards the slice and back, set per
  slice in ``harq_top`` so that no net runs more than about 250 um between registers
  (Timing budget, Band register stages). A request chain ends in a register at the slice
  edge. For 16 cycles after a reset the port keeps its request channels closed and drops
  what comes back, because the slice leaves reset later than the band.

APB (``harq_apb``)
  The APB completer in the ``pclk`` domain, the four-phase crossing and the core registers
  of the interface note. The held access, the read data on both sides and the scratch
  register have explicit clock gates, because synthesis infers none where the enable comes
  from an APB input or a synchronizer (run top-cut-port-2).

Slice (``harq_slice``)
  Port registers and input queues of 8 entries for each of ``cmb_``, ``rd_``, ``tr_`` and
  ``wr_``, steering of each request to its bank, ``BANKS`` banks, and the collection of
  responses and reports. A queue returns a credit a cycle for each entry it hands on. A round-robin
  permit lets one bank a cycle finish a read of each kind, so the responses of one kind
  never meet.

Bank (``harq_bank``)
  One ``harq_sram_256x128`` and its arbiter, request queues, write queue and combine unit.
  The arbiter grants one access a cycle in this fixed priority: combine write-back,
  rate-matcher read, delivery and spill read, combine read, write, clear. A combine is read,
  its 32 lanes are added with saturation, and the sum is written back a fixed 3 cycles
  after the read grant (the specification's bound is 7). A combine read that finds the same
  word with a write-back still pending takes the pending sum from the adder output or the
  write-back register instead of the macro's data. A clear zeroes the codeblock's rows in
  cycles when nothing else is granted.

Slice ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 35 8 57

   * - signals
     - dir
     - meaning
   * - ``cmb_valid``, ``cmb_addr[10:0]``, ``cmb_slot[1:0]``, ``cmb_data[159:0]``
     - in
     - combine request: address, slot, 32 addends of 5 bits
   * - ``rd_valid``, ``rd_addr[10:0]``, ``rd_tag[5:0]``
     - in
     - delivery or spill read
   * - ``tr_valid``, ``tr_addr[10:0]``, ``tr_tag[5:0]``
     - in
     - rate-matcher read
   * - ``wr_valid``, ``wr_op[1:0]``, ``wr_slot[1:0]``, ``wr_addr[10:0]``, ``wr_data[127:0]``
     - in
     - ``wr_op`` 0 writes ``wr_data`` at ``wr_addr``, and ``wr_op`` 1 clears rows
       ``wr_addr[10:3]`` to ``wr_addr[10:3] + wr_data[7:0] - 1`` in every bank
   * - ``cmb_credit``, ``rd_credit``, ``tr_credit``, ``wr_credit``
     - out
     - one credit returned this cycle
   * - ``rsp0_valid``, ``rsp0_tag[5:0]``, ``rsp0_data[127:0]``
     - out
     - response to an ``rd_`` read, with its tag
   * - ``rsp1_valid``, ``rsp1_tag[5:0]``, ``rsp1_data[127:0]``
     - out
     - response to a ``tr_`` read, with its tag
   * - ``done_cmb[15:0]``
     - out
     - ``[4s+3:4s]``: combines of slot s written back this cycle
   * - ``done_wr[15:0]``
     - out
     - ``[4s+3:4s]``: writes of slot s that reached their bank this cycle
   * - ``done_clear``
     - out
     - one-cycle pulse when the last clear command has reached every row of every bank
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in, out
     - clock, synchronous reset from the top, scan

Every input is registered at the slice edge and every output comes from a register.

The slice trusts its requester on three rules, which the descriptor unit and the engines
keep:

- A bank number at or above ``BANKS`` is never sent.
- A clear command is sent only after the ``done_clear`` of the one before it.
- A combine and a write or clear of the same word are never in flight together.

Sizes and depths
----------------

Read round trip
~~~~~~~~~~~~~~~

Most depths follow from the round trip of a read. We count it from the cycle in which a
unit's request register offers a read to the cycle in which the response reaches the unit,
with no waits:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - register
     - cycles
   * - band stages towards the slice, the edge register included
     - 1 to 3
   * - slice port register
     - 1
   * - slice input queue
     - 1
   * - steering register
     - 1
   * - bank queue and read request
     - 1
   * - bank's permit register, then grant
     - 1
   * - macro read
     - 1
   * - capture register beside the macro
     - 1
   * - slice response register
     - 1
   * - band stages back
     - 0 to 3
   * - total
     - 9 to 14

The stages of each channel group (Band register stages) give these unloaded round trips, in
cycles:

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - slice
     - receive (delivery reads)
     - middle (spill reads)
     - transmit (rate-matcher reads)
   * - 0
     - 9
     - 12
     - 14
   * - 1
     - 10
     - 11
     - 12
   * - 2
     - 12
     - 11
     - 10
   * - 3
     - 14
     - 12
     - 9

The farthest slice therefore answers in 14 cycles on the receive and transmit channels,
where it answered in 12 before the stages were set per channel (commit d391dfa). A read
waits longer when it queues behind other reads at the same slice (one response of each kind
a cycle) or behind a write-back, which always takes its bank.

Link rate
~~~~~~~~~

Each link carries one beat in 8 cycles (0.125 beats a cycle) over a transfer of the largest
codeblock, beside the sustained traffic of the four streams. The interface note states it
(Spill and fill links). We derive it from what the memory subsystem must hold:

- At 64 combined LLRs a cycle, one beat of soft values (64 x 4 bits) enters the store every
  cycle. A codeblock needs its values kept only while it waits for a retransmission, that is
  when its decoding failed. Link adaptation aims at a block error rate of 10% on a first
  transmission (TS 38.214, section 5.2.2.1, CQI tables 1 and 2), so about 0.1 beats a
  cycle must be spilled, and as much comes back by fill before those codeblocks are combined
  again. We state a quarter more than that.
- The largest transfer is a receive codeblock of 792 words, 397 beats, which then takes at
  most 3,176 cycles (2.2 us). A retransmission comes a slot or more after the transmission
  that it repeats, and the shortest NR slot, at 960 kHz subcarrier spacing, lasts 15.6 us,
  so a spilled codeblock is back well before it is needed. A transmit codeblock's transfer
  is at most 100 beats.
- A spill at this rate takes 0.0625 reads a cycle at each slice on ``rd_``, beside the 0.5
  of sustained delivery, and a fill 0.0625 writes a cycle at each slice on ``wr_``, beside
  0.25 encoder writes. Both are far inside what the ports give (table of credits below).

Transmit codeblocks that are spilled come on top of the receive share and are not counted
in it.

Buffers and queues
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 14 44 20

   * - buffer
     - size
     - derivation
     - enough?
   * - rate matcher read pool
     - 22 words
     - At one read a cycle the pool holds one entry for every cycle of the loop, which is
       the round trip and 3 cycles of the rate matcher's own (request register, response
       write, extraction). The farthest slice answers in 14 cycles, with three band stages
       each way. Cursors aligned on one bank at Qm 10 (finding R2) reach it one a cycle,
       and a bank reads at most 4 cycles in 5, so the last of 10 reads waits 2 more. A
       combine that takes the bank first holds it for 3 more, which makes 19 and 22
       entries. The unit bench's slice model with every slice combining at the full rate
       peaks at 20 entries (round trip 18), and the top bench's runs at 16 to 19.
     - yes
   * - delivery reorder rings
     - 10 words a slice
     - Two words a cycle over four slices is one read every other cycle a slice. An entry
       is held from its issue to the cycle after the beat that takes its word: the request
       register, the round trip, a cycle in the entry, since a response is only written
       into its entry, and a cycle before the entry is issued again, 12 to 17 cycles. Ten
       entries cover 20 cycles. That leaves slice 3 (round trip 14) three cycles of bank
       waits inside a packet and one when a packet starts on the slices that ended the one
       before. The unit bench's ``deliver_rate`` case runs without an idle cycle with slice 3
       answering in 15 cycles and idles 4 cycles at packet starts at 16.
       The beats take their words in order, so every ring keeps the pace of slice 3 and
       needs its depth. On the bench (RTL of commit 9f6fc82, read with a scratch monitor on
       the engine's read ports) the round trips were 9 to 12, 10 to 13, 12 to 15 and 14 to
       17 cycles on slices 0 to 3 in the ``workload`` run, and up to 17 on slice 3 in
       ``qmall``, so the longest hold is 20 cycles. With 9 entries ``deliver_rate`` idles 4
       cycles at packet starts and ``retx`` falls from 36.875 to 36.830 LLRs a cycle, and
       with 8, 8, 9 and 10 entries by slice ``deliver_rate`` idles 63 cycles.
     - yes, one cycle at packet starts
   * - delivery output and skid registers
     - 2 beats
     - The engine learns from a register that a beat left, a cycle after it left. It moves
       a beat on while the two registers hold at most one, so one beat leaves and one
       arrives in each cycle that the decoder is ready (commit f23f544).
     - yes
   * - dematcher row queues
     - 2 a row
     - The average load is 2 requests a beat over four slices. When all Qm rows close a
       word in one slice in one beat (E/Qm a multiple of 128 from index 0), the rows are
       served one a cycle. A queue's room counts the pop of its head in the same cycle, so
       two entries a row carry that case (commit 6f2fa20).
     - yes for the aligned case, but ``qm_all`` loses 8 cycles (below)
   * - dematcher request entries
     - 2 a slice
     - A grant needs an entry that is free before the port's take of the same cycle is
       known, so one entry would carry a word every other cycle. With two, the word sent
       in a cycle and the word granted in it have an entry each, and the slice takes one
       request a cycle (commit 9f6fc82).
     - yes
   * - bank combine queue
     - 3
     - An entry comes back 4 cycles after steering takes it. A bank does one combine every
       2 cycles (read and write-back), which needs 2 entries.
     - yes
   * - bank read queues (each kind)
     - 4
     - Through the permit an entry comes back after 5 cycles, so 4 entries give one bank
       0.8 reads a cycle. Reads in order spread over 8 banks.
     - yes
   * - bank write queue
     - 2
     - 4-cycle loop, so 0.5 writes a cycle to one bank. Writes in order visit a bank once
       in 32 words.
     - yes
   * - slice input queues
     - 8 a port
     - One entry for each credit (below).
     - yes
   * - fill buffer
     - 8 beats
     - Equal to the largest ``FILL_DEPTH``, so every granted credit has a place. A place
       is credited again k + 6 cycles after the memory saw the credit that it used, when
       the memory answers in k cycles (interface note, Spill and fill links). Eight
       credits allow 8/(k + 6) beats a cycle, which keeps the link rate of 0.125 while k is
       at most 58. The rate alone would need 0.125 (k + 6) places, 2 for k up to 10, but the
       interface gives ``FILL_DEPTH`` the range 1 to 8 and the bench runs ``link`` and
       ``registers`` grant up to 8 credits, so the buffer stays at 8. The link bench
       fills 792 words at 0.332 beats a cycle (below).
     - yes
   * - spill reorder buffer
     - 8 words, 2 a slice
     - At the link rate each slice gives 0.0625 words a cycle. An entry is held from its
       read's offer to the beat that sends it, the middle channel's round trip of 11 to 12
       cycles and 2 more, longer when the read waits behind delivery reads. One word a
       slice would give at most 4 words in 14 cycles, 0.14 beats a cycle, with no room for
       those waits, and measured below the rate: the link bench's 792-word spill ran at
       0.091 beats a cycle and the bench run ``link`` took 7,742 cycles for its case
       against 5,322. Two words a slice give about 0.29 on the same round trip, and the link
       bench spills 792 words at 0.160 beats a cycle on its slice model, which hands on a
       read in 2 cycles of 3, answers 2 to 11 cycles later and stalls at random.
     - yes without other traffic, see Known weaknesses
   * - descriptor table
     - 12
     - Up to 4 ``COMBINE`` (one a combine slot), 4 ``TRANSMIT`` (sending, reading, in the
       rate matcher's setup register and in the job register), a receive ``OPEN`` clearing
       and a transmit ``OPEN`` writing, and 2 held on a hazard, such as a ``RELEASE`` behind
       its codeblock's ``TRANSMIT`` and an ``OPEN`` behind the same rows. With 8 entries the
       bench's workload run (RTL of commit d9d9394) held 3 ``TRANSMIT``, 2 ``COMBINE``, a
       clearing ``OPEN`` and such a pair, and the next ``COMBINE`` waited at the port, so
       the demapper stream stood for 31 cycles.
     - yes
   * - combine slots
     - 4
     - A ``COMBINE`` takes a slot when its job is offered to the dematcher and frees it at
       its delivery's done pulse. In the case ``slots`` of bench run ``retx``, with packets
       and deliveries of 40 beats, a slot is busy for 133 cycles from its packet's first beat to that pulse
       (about P + D + 53 for packets of P beats and deliveries of D), and each job is
       offered 2 cycles after its slot frees, 25 cycles ahead of its packet. Four slots
       come round every 4P cycles, so with D = P they keep the stream going down to
       packets of about 29 beats, under the calculation's limit of about 30 (Descriptor
       unit). A delivery longer than its packet makes the decoder stream the limit first.
     - yes
   * - done-order queues of the descriptor unit
     - 4 skips, 4 encoder writes, 9 ``TRANSMIT``, 3 spills, 3 fills
     - Each queue holds the most jobs that its engine can hold from the job register on:
       the dematcher's pending and current job and a place for the cycle before the skip
       pulse, the encoder write engine's queued, running and draining job, the rate
       matcher's setup register, 4 send queue entries and 3 jobs whose last beats are on
       their way to the modulator, and the link's waiting and running transfer. They had
       12 places each (commit fb8d254).
     - yes, each queue asserts that it never overflows

The credits of each slice input port equal its queue's 8 entries. The loop of a credit runs
from the unit's take through the band stages, the slice's port register and input queue,
the credit register and the band stages back, which is the channel's request and return
stages and 4 cycles more, 5 to 10 cycles. A port that several units feed shares its credits
out in fixed parts, so a request waiting at the merge always has a queue entry, and the
credits that the slice returns go to the units in turn. A write side takes at most one
request in two cycles and may wait a cycle for its parity, and with both write sides busy
each runs on the longer of the two loops and one cycle more. The last column is the unit
bench ``port_tb`` at full rate (seed 1, RTL of commit d391dfa, and the same again at commit
09b729c with the middle stages of commit 5030f5b), with every source valid, clears off and
the slice handing on every cycle.

.. list-table::
   :header-rows: 1
   :widths: 12 14 8 12 14 18 22

   * - port
     - unit
     - credits
     - loop, slices 0 to 3 (cycles)
     - rate it allows (a cycle)
     - rate needed (a cycle)
     - ``port_tb``, slices 0 to 3
   * - ``cmb_``
     - rate dematcher
     - 8
     - 5, 6, 8, 10, and one cycle more to the dematcher's next grant
     - 1, 1, 1, 0.8
     - 0.5 average, 1 in bursts
     - 1.0, 1.0, 1.0, 0.80
   * - ``tr_``
     - rate matcher
     - 8
     - 10, 8, 6, 5
     - 0.8, 1, 1, 1
     - 0.25 average, 1 in bursts
     - 0.80, 1.0, 1.0, 1.0
   * - ``rd_``
     - delivery
     - 6
     - 5, 6, 8, 10
     - 0.6 to 1
     - 0.5
     - 1.0, 1.0, 0.60, 0.54
   * - ``rd_``
     - spill
     - 2
     - 8, 7, 7, 8 and the merge queue
     - what delivery leaves
     - 0.0625 at the link rate
     - 0, 0, 0.40, 0.31
   * - ``wr_``
     - encoder writes
     - 4
     - 11, 9, 8, 9
     - 0.36 to 0.5
     - 0.25
     - 0.40, 0.50, 0.50, 0.50
   * - ``wr_``
     - clears and fill writes
     - 4
     - 11, 9, 8, 9
     - 0.36 to 0.5
     - 0.0625 at the link rate
     - 0.40, 0.50, 0.50, 0.50 (fill writes)

The dematcher learns of a take from its request entries' count, a cycle after the take, so
its side of the ``cmb_`` loop is a cycle longer (commit 9f6fc82). Its second request entry
holds the next word meanwhile, so the port finds a word whenever it has a credit and the
rates above stand. The bench's ``workload`` run still combines 64.000 LLRs a cycle.

These shares leave every unit room at every slice. A beat carries two words for two slices,
so the link rate needs 0.0625 fill writes and spill reads a cycle at each slice. Slice 0
gives a fill 0.40 writes a cycle beside full-rate encoder writes, so a fill could run at up
to 0.8 beats a cycle. The port table's spill column is taken with delivery reads at the full
port rate, more than the sustained 0.5, and slices 0 and 1 then give the spill nothing. The
spill's own limit is its reorder buffer (above). The 8 credits of ``cmb_`` at slice 3 and of
``tr_`` at slice 0 no longer cover their loops of 10 cycles, so bursts to those slices run at
0.8 requests a cycle.

Measured against these derivations:

.. list-table::
   :header-rows: 1
   :widths: 40 14 46

   * - run
     - commit
     - result
   * - unit bench ``rx_dematch_tb``, case ``aligned``
     - 9f6fc82
     - 1,584 beats in 1,584 cycles, as at commit 6f2fa20
   * - unit bench ``rx_dematch_tb``, case ``qm_all``
     - 0616091
     - 8 idle cycles over 18 packets back to back, at job ends where every row closes its
       last words together
   * - unit bench ``rx_deliver_tb``, case ``deliver_rate`` (11-cycle reads)
     - a6aa6c4
     - 864 beats in 864 cycles. With 12-cycle reads it idles 4 cycles at packet starts
       (commit 528cbeb). It was not run at 14 cycles.
   * - unit bench ``tx_match_tb``, slice model with every slice combining at the full rate
     - 3382fcb
     - the read pool peaks at 20 of 22 entries (round trip 18)
   * - unit bench ``tx_match_tb``, all cursors aligned on one bank, Qm 1 to 10 (seed 1)
     - bd76ed4
     - 128.0 bits a cycle at every Qm, the pool peaking at 21 of 22 entries with reads
       of up to 19 cycles
   * - unit bench ``tx_match_tb``, unaligned and mixed jobs (seed 1)
     - bd76ed4
     - 121.6 bits a cycle at Qm 10 and E 16,380 (120.7 with every slice combining), 127.0
       at Qm 1, 123.5 over six aligned jobs that change Qm, 115.1 over twelve mixed
       unaligned jobs
   * - unit bench ``slice_tb``
     - 99611af
     - 60 reads of one bank in 82 cycles (0.73 a cycle), 60 combines into one bank in
       125 cycles
   * - unit bench ``link_tb``, 792-word transfers with no other traffic
     - 95613f4
     - spill 0.160 and fill 0.332 beats a cycle, against the link rate of 0.125; with 1
       reorder word a slice the spill ran at 0.091 and the bench failed
   * - unit bench ``link_tb``, transfers with background traffic on every port
     - 95613f4
     - spills of 300 and 150 words at 0.097 and 0.113 beats a cycle, fills of 301 and 151
       words at 0.279 and 0.286
   * - bench ``workload``
     - 4a89c0a
     - 64.000 combined LLRs and 128.000 sent bits a cycle, against the specification's 64
       and 128
   * - bench ``txqm``
     - b459648
     - 124.099 bits a cycle over all its TRANSMITs (110.198 at commit 3382fcb, before a
       TRANSMIT could start behind a running TRANSMIT of its codeblock)

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 12 12 28 48

   * - clock
     - port
     - period
     - domain
   * - core
     - ``clk``
     - 689.6 ps
     - everything but the APB interface
   * - APB
     - ``pclk``
     - 10 ns, asynchronous to ``clk``
     - APB completer and its half of the crossing

- ``rst_n`` and ``presetn`` are asserted asynchronously and released through a reset
  synchronizer (two ``harq_sync`` stages with asynchronous clear) in their own domain. Every
  other register takes the synchronized reset synchronously, so all of them can be scan
  flops.
- The slices take the synchronized core reset through the slice ports' registers.
- The units clear their handshake outputs at the first ``clk`` edge of a core reset. Before
  that edge, a gate behind the last register holds every ready, valid, credit and up output
  low. Each side of the die (links north, demapper and decoder west, encoder and modulator
  east, descriptors south) has a gate flop of its own, which takes the synchronized core
  reset a cycle later and is cleared at once by ``rst_n``, so that each gate net stays
  short (commit 442d3a1). Every gated output comes straight from a unit register that
  resets to 0, and an assertion in the top checks that it is 0 while its gate is closed.
- The crossing's request and acknowledge registers are reset by both resets, each
  synchronized into the other domain. The held address and data are not reset.
- A synchronized reset falls at any point of its clock's cycle, so it goes only to the
  registers that it clears and to their clock gates. On the APB side the core reset clears
  ``started`` and ``request`` at the first ``pclk`` edge, and on the core side both resets
  clear ``armed``. The answers, ``begin_core``, the acknowledge and ``perform`` take a copy
  of the resets through two more ``harq_sync`` stages, which falls at an edge of its own
  clock, and these alone drive the selects and clock gates of the registers that a reset
  does not clear. A write that the core has taken therefore lands whole or not at all under
  an APB reset, and a core reset either leaves a read that the APB side has taken to
  complete with its whole data or answers it with an error.
- Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at
  100 MHz.
- Both clocks enter on the south edge near the middle of the die (``clk`` at about
  x = 400 um), beside the descriptor unit. The core tree fans out
  along the band and up to each slice's ``clk`` pin, which sits near the middle of the
  slice's south edge (about 86 um from its west corner). Clock trees use M4 to M7 at the
  top and M4 to M6 in the slice, with M5's resistance for their estimate.

Slice clock tree
~~~~~~~~~~~~~~~~

The slice's tree is built on the placed slice with LVT buffers and a skew bound of 25 ps.
The eight bank macros stay on the clock net, so the tree builder gives each macro a leaf
buffer of its own on a branch that it shares with registers, and the macros are clocked
within the registers' spread (run slice-cts-1: 283.0 to 334.4 ps at the slow corner,
against 303.3 to 325.1 ps for the registers). The other trial hung each macro on a copy of
the nearest register leaf, 8 to 92 um away, and clocked the macros up to 110 ps after the
latest register.

Leaf clusters are held to 45 um across, so that no cluster reaches across a macro. With the
tree builder's own cluster size two flops of bank 1 west of the macros shared a leaf with ten
flops 40 um east of them and had 61 ps of clock slew at TT, against sign-off's 60 ps (run
slice-route-2). With the bound the routed slice has 1,970 clock buffers in 9 levels, 303.2
to 322.4 ps of latency by the tree builder's estimate and a worst clock pin slew of 40.3 ps
at the slow corner after extraction. Sign-off's clock group passes on it: the port
registers lie within 12.0 ps of their mean arrival against a window of 34.5 ps, and the
skew is 47.9 ps at TT.

Top clock tree
~~~~~~~~~~~~~~

The slice ports' edge registers exchange data with the slices' own port registers, so the
top's registers are clocked with the registers inside the slices. The slice's view gives its
tree behind the ``clk`` pin as 270 to 308 ps early and 342 to 379 ps late at the slow corner,
and the tree builder balances the top's registers to the pin's arrival plus about 340 ps.
We set the top's latency target from three needs, all at the slow corner and on the tree
stage's estimate:

- The slices force the sum of their pins' arrival and their own latency. ``clk`` enters at
  x = 400 um on the south edge, and slice 0's pin (x = 97 um, y = 71 um) lies 375 um from it,
  slice 3's 342 um. A buffered clock wire costs about 0.5 ps/um on the estimate, so a branch
  of its own reaches the pins at about 190 ps, and the registers must follow at about
  190 + 340 = 530 ps.
- A tree over the band alone needs less. Its farthest registers stand at the die's ends,
  about 400 um from the entry, behind a clock gate. A trunk of that length (about 200 ps),
  the gate (about 55 ps) and the three levels of the gate's own tree (about 110 ps) come to
  about 400 to 450 ps, so the band is padded up to the slices' figure.
- The port budgets count from the mean arrival of the registers, and the hold of an input
  port compares that reference at the early derate with its capture register at the late
  one, with no reconvergence credit between them. Each picosecond of latency therefore
  costs about 0.1 ps of hold on every input port. They need the latency no higher than the
  slices force, and the port registers within sign-off's window of the mean.

The target is therefore a mean register arrival of 530 ps at the slow corner (about 320 ps at
the fast one), with gated and free branches and the port registers within 20 ps of the mean.
With every sink on one net the tree builder reached the slices' pins through seven levels at
220 to 226 ps and padded the registers to 15 to 20 levels, at a mean of 571 ps (350 ps at
the fast corner). The clock tree stage therefore hangs every sink but the slices on one
buffer at the clock entry, so that the slices' pins get a branch of three levels. On the
same placement the pins then arrive at 174 to 187 ps, and the registers at 520 to 553 ps
with a mean of 534 ps (314 to 353 and 324 ps at the fast corner) in 10 to 13 levels. Gated
and free registers have the same mean within 1 ps, and the port registers lie within -10 to
+14 ps of it at the slow corner. At the fast corner they lie within -10 to +30 ps, which
misses the target, because the link registers above the slices run late there (run
top-clock-1, step 1). On another placement of the same netlist the tree builder padded the
slices' pins to 224 to 237 ps and put the registers at a mean of 564 ps (step 2 of that run),
so there its band tree, not the slices, set the latency, and the target was missed by 34 ps.
On a third placement the mean was 594 ps (step 3), and larger tree buffers helped on two of
the three placements only. ``report_clock_skew`` counts the slices' pins
without their own latency, so its skew of about 420 ps between a pin and a register is the
slices' latency, not a skew of the registers.

Clock gating and scan
~~~~~~~~~~~~~~~~~~~~~

In the slice, clock gates are ``harq_clock_gate``, the kit's ICG with ``scan_en`` on its
test enable, so every gate is open in ``shift`` and every flop shifts. The RTL places them
on the port registers, steering registers, queue entries, the bank pipeline's stages and
the response registers, 194 in all. At the top, synthesis infers gates (``ICGx2_ASAP7_75t_R``)
in place of the registers' hold multiplexers, and the floorplan joins the test enable of
every inferred gate to ``scan_en``. The flow names the gate cell for the top alone
(``flow/flow.mk``). Gating saves about 42,000 of the top's 199,000 cells (run
top-synth-1) but only 1.7% of the slice's, which already gates where it pays. Run
top-synth-3 (RTL of commit 0616091) infers 6,074 gates, with 35,184 register bits behind
them.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - ports
     - clock
     - flops
   * - 8 a slice
     - slice ``scan_in[7:0]`` and ``scan_out[7:0]``, top bits ``8s`` to ``8s+7`` for slice s
     - ``clk``
     - 17,931 in 8 chains of 2,241 or 2,242 (slice's first run)
   * - 8 core chains at the top
     - top ``scan_in[39:32]``, ``scan_out[39:32]``
     - ``clk``
     - 37,179 in 8 chains of 4,647 or 4,648 (CI run ``ci-0d23bd8``'s build)
   * - 1 APB chain at the top
     - top ``scan_in[40]``, ``scan_out[40]``
     - ``pclk``
     - 72 (the same build)

Plain flops become scan flops after the floorplan and are stitched after the first
placement, in columns from west to east so that each chain joins neighbours. The kit's scan
flop has only an inverting output, so every stage of a chain inverts. The stages of
``harq_sync``, the reset synchronizers' included, stay plain flops off the chains, so no
chain ends on a synchronizer's first stage. At 100 MHz a slice chain of 2,242 flops loads in 22.4 us,
and a core chain of the top, 4,648 flops, in 46.5 us. The scan shift test (``make
top-scan-shift``) shifts a pattern through all 41 of the top's chains on its placed
netlist, with the slices' routed netlist inside, and on the build of CI run ``ci-0d23bd8``
found no wrong bit.

Timing budget
-------------

Register to register
~~~~~~~~~~~~~~~~~~~~

At the slow corner a path between two flops has this much for its logic and wire:

.. list-table::
   :header-rows: 1
   :widths: 60 20

   * - item
     - ps
   * - period
     - 689.6
   * - setup uncertainty
     - -21.0
   * - clock-to-Q, about 80 ps at SS, 5% late derate
     - -84
   * - setup of a plain flop, about 20 ps
     - -20
   * - scan flop's extra setup
     - -18
   * - left for logic and wire, derated
     - 546.6
   * - left for logic and wire before the 5% derate
     - 520

The slice's first run on its RTL met 690 ps at synthesis with 6 ps to spare by the layout
estimate, and placed with +20.8 ps worst slack on estimated wires (run slice-place-1), and
with +30.3 ps once the macro rows came down for revision B (slice-place-2). Its latest
paths are the bank's adder with its forwarding multiplexer and the slot counts of the
write reports. Routed and extracted, the slice has +24.5 ps of setup slack at the slow
corner and +11.0 ps of hold slack at the fast one (run slice-route-2). Sign-off's slack and
electrical groups pass on it, with +28.9 ps of setup at SS and +10.0 ps of hold at FF. The
first whole sign-off of the routed slice (run slice-signoff-1) passed 27 of its 28 checks,
timing, DRC, LVS, routing, power and IR drop among them. Its one miss is the record check,
because no recorded figures exist yet. The top placed at -679.9 ps with estimated wires
(Known weaknesses).

Macro paths
~~~~~~~~~~~

The macros' clock-to-Q is 218 ps in their typical-only view, which the constraints raise by
10% to 239.8 ps. The macro's output goes straight into the capture register beside it,
which then has 668.6 - 239.8 - 38 = 390.8 ps for a wire of a few microns, and the adder
works from that register in the next cycle. On the input side the macro's setup is 50 ps,
so a path from a flop through the arbiter to the address has 668.6 - 84 - 50 = 534.6 ps,
509 ps before derate. Both figures are estimates, since they rest on the typical view.

Band register stages
~~~~~~~~~~~~~~~~~~~~

The slices sit at x = 11.4, 202.5, 393.7 and 584.8 um, 179.7 um wide, and each slice's pins
are grouped by channel in the order of its pin-order file. Taking the receive units at about
50 um, the transmit units at about 650 um and the descriptor unit, link and clear logic at
the middle (350 um), ``harq_top`` gives each channel group a register about every 250 um
towards the slice and back (commit d391dfa). Every request chain ends in a register at the
slice edge. A return chain of no stages takes the slice's own output registers straight to
a unit within about 70 um. The middle requests of slices 1 and 2 have a second stage that
the length does not ask for, because the fill's write valid came late from the link into the
edge's credit count (commit 5030f5b). Stages towards the slice and back:

.. list-table::
   :header-rows: 1
   :widths: 10 30 30 30

   * - slice
     - west (receive)
     - middle (link, clears, descriptor unit)
     - east (transmit)
   * - 0
     - 1, 0
     - 2, 2
     - 3, 3
   * - 1
     - 1, 1
     - 2, 1
     - 2, 2
   * - 2
     - 2, 2
     - 2, 1
     - 1, 1
   * - 3
     - 3, 3
     - 2, 2
     - 1, 0

The registers at the slice's pins are held under the slice (Floorplan), and the other stages
are held to boxes along their chains (Routing).

We measured the stages against the routed top of run top-route-14 (the RTL of commit
58157db, its final DEF and timing report). In its two slowest relay hops, 419 and 434 um on
slice 0's east return, the buffered wire took 585 and 541 ps from the first register's
output to the next one's data pin, about 1.3 ps a micron. At that rate 250 um takes about
330 ps, and with a clock-to-Q of up to 133 ps, 41 ps of setup and 21 ps of uncertainty about
160 ps of the period is left for clock skew, so one buffered stage drives 250 um at
1.45 GHz. On the slower of those two paths the skew took 96 ps, since the launching register
sits behind its clock gate. Without skew the same figures put the longest hop that can
close at about 350 um.

The table gives, for each chain, the longest straight distance between a slice pin and a
register of the unit at the other end, the stages now and the stages that 250 um a hop
needs. A return chain needs a stage once the distance passes 70 um.

.. list-table::
   :header-rows: 1
   :widths: 10 15 15 15 15 15 15

   * - slice
     - west request
     - west return
     - middle request
     - middle return
     - east request
     - east return
   * - 0
     - 239 um: 1, 1
     - 356 um: 0, 2
     - 459 um: 2, 2
     - 436 um: 2, 2
     - 428 um: 3, 2
     - 560 um: 3, 3
   * - 1
     - 178 um: 1, 1
     - 258 um: 1, 2
     - 279 um: 2, 2
     - 230 um: 1, 1
     - 234 um: 2, 1
     - 369 um: 2, 2
   * - 2
     - 371 um: 2, 2
     - 484 um: 2, 2
     - 173 um: 2, 1
     - 168 um: 1, 1
     - 66 um: 1, 1
     - 178 um: 1, 1
   * - 3
     - 566 um: 3, 3
     - 646 um: 3, 3
     - 370 um: 2, 2
     - 313 um: 2, 2
     - 196 um: 1, 1
     - 228 um: 0, 1

By length these stages could go:

- slice 0's third east request stage (rate matcher reads and encoder writes, 428 um)
- slice 1's second east request stage (234 um)
- slice 2's second middle request stage (173 um), once the edge's credit count for fills and
  clears no longer takes the late fill valid straight from the link

Together they hold 483 registers in the flow's synthesis (run top-cut-port-2). No return
stage could go. Slice 0's west return (the delivery engine's write-back counts run 356 um)
and slice 3's east return (228 um) have no stage and run longer than 70 um, and slice 1's
west return runs 258 um on one stage. These figures rest on the unit registers as the placer
put them, not on the planned unit positions, which give the stages of the first table.

The number of stages is not what fails in that layout. The relays of a chain are not spread
evenly, and single hops of 400 to 600 um remain on slice 0's middle and east chains, on the
west returns of slices 2 and 3, on slice 3's west request and on its middle return (524 um
on slice 0's east return, 605 um on slice 3's west return). The routed top's worst path,
-169.7 ps, is such a hop.

Port budgets
~~~~~~~~~~~~

The specification's budgets are the outside's share of a cycle, counted from the mean clock
arrival at the port registers. What is left inside, after the 21 ps uncertainty, must hold
one register and the wire to the pin.

.. list-table::
   :header-rows: 1
   :widths: 30 20 25 25

   * - interface
     - budget (ps)
     - left inside (ps)
     - where the register is
   * - demapper in
     - 310
     - 358.6
     - band, west end
   * - decoder out
     - 275
     - 393.6
     - band, west end
   * - encoder in
     - 245
     - 423.6
     - band, east end
   * - modulator out
     - 310
     - 358.6
     - band, east end
   * - descriptors
     - 245
     - 423.6
     - band, middle
   * - spill and fill
     - 345
     - 323.6
     - rows above the slices
   * - APB
     - 4,000 of 10,000
     - 5,979
     - band, middle
   * - scan, in ``shift``
     - 2,500 of 10,000
     - 7,479
     - chain ends

The slice's own port budget gives the band 55% of the period (379.3 ps) for the run from
its last stage register, which stands under the slice, to the slice pin. The slice keeps
689.6 - 21 - 379.3 = 289.3 ps between its pins and its port registers in the south strip,
within 26 um of the pins. Ready and credit outputs keep their interface's figure.

Flat timing
~~~~~~~~~~~

Sign-off times each level on its own, the top with the slice's abstract. We also time both
levels as one design, so that the top's clock tree and wires are seen inside the slices and
the slices' own paths are seen from the top. ``make flat-timing`` links the top's routed
netlist with the slice's routed netlist in each of the four copies, reads the slice's SPEF
once for each copy under its instance name and the top's SPEF for the rest, and times each
mode at the slow and the fast corner in a session of its own, because with several corners
loaded the views and latencies mix. The constraints are the top's, as sign-off reads them,
with the slice's derates on its bank macros added. The run fails when a netlist or SPEF is
missing, when a driver with switching loads has no parasitics, when a corner's figure is
missing from a log, or when any slack is negative. Each session also prints the worst hold
between two registers of one copy, the worst setup and hold through each copy's pins, and the
same figures for the slice timed alone.

In the flat design the port budgets count from the mean clock arrival over every register,
the slices' included, while the top's own timing counts its own registers. On the clock tree
below that mean is 513.7 ps at SS and 311.3 ps at FF, against 516.3 and 303.1 ps, so a port
path can read up to 8 ps apart in the two.

Until the top is routed, ``make flat-timing-estimate`` takes the netlist of one of the top's
stages (``FLAT_TOP_STAGE``, placement by default) with wires estimated from it, and marks every
figure as an estimate. The placed top has no clock tree, so that run keeps every clock ideal,
the slices' too, and its hold figures say nothing about the trees. On the top of commit
29e1c7d with the routed slice, in ps (estimates, and resting on the macros' typical view):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - placed top, ideal clocks
     - top after its clock tree
     - slice alone
   * - setup, SS, ``func``
     - -135.4
     - -109.3
     - +13.0
   * - hold, SS
     - -5.8
     - +11.1
     - +18.5
   * - setup, FF, ``func``
     - +124.2
     - +83.1
     - +149.5
   * - hold, FF
     - -6.6
     - +3.6
     - +9.6
   * - setup, SS, ``shift``
     - +144.6
     - +218.7
     - +6,970.8
   * - hold inside each slice, SS
     - +35.4
     - +18.5
     - +18.5
   * - hold inside each slice, FF
     - +14.8
     - +9.6
     - +9.6

Hold in both modes reads the same. On the clock tree the worst setup path runs from slice 0's
response tag register to the delivery engine's row register, as in the top's own timing
(-109.9 ps with the abstract). Hold inside each slice reads the same flat as alone at both
corners, on the same pair of registers. The pair shares the slice's tree down to its seventh
buffer, and reconvergence pessimism removal takes out the shared part, the top's tree
included, so only the slew at the slice's clock pin changes, and that moved no figure by
0.1 ps. Through the slices' pins the worst hold is +14.3 ps at FF (slice 1). The routed top
has not been timed flat, since it has no SPEF yet.

Floorplan
---------

Outline and channels
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 20 66

   * - level
     - die (um)
     - derivation
   * - slice
     - 179.71 x 199.26
     - Four 16.72 um macros and two 56.20 um channels make the 179.28 um wide core
       (3,320 sites), with 0.22 um margins, sized for 63% utilization after routing. A south strip of 91 rows (24.57 um), two macro
       rows of 84 um, a north strip of 6.15 um and 0.27 um margins make the height (736
       rows).
   * - top
     - 775.87 x 276.21
     - Four slices and five channels of 11.40 um make the width (14,360 sites). The band
       (71.3 um), the slices (199.26 um) and 20 rows (5.4 um) above them for the link
       registers make the height (1,021 rows).

Channels are ``(775.87 - 4 x 179.71) / 5 = 11.40`` um between the slices and at the die
edges, within the specification's 12 um. The slices' origins sit on the 0.144 um grid that
the M3 and M5 tracks of both levels share, so the slice pins lie on the top's tracks. The
slices stand at y = 71.28 um, which leaves the band 71.3 um. The outline is 2.81:1.
Revision B takes 19 rows (5.13 um) off each, which is 2.5% of the slice's height rounded
up to whole rows.

The first top outline, 700.06 x 269.46 um with 7.82 um channels and a 64.5 um band, had the
same aspect. Its band had too few horizontal tracks for the buses that cross it, and the
global route overflowed (run top-route-1). The channels were widened to nearly the 12 um
that the specification allows and the height grown in step, which keeps the aspect and gives
the band 10% more tracks.

The south strip of each slice holds its port registers and steering. The slice's height
follows from its macro rows and strips, so its width sets the utilization. The first width,
3,052 sites, held the placed netlist at 62.5%, but routing raised it to 67.8%, because hold
repair adds about 20,600 buffers, most of them on scan inputs (run slice-route-2). The core
was therefore widened by 268 sites to 3,320, and the routed slice now fills 62.0% of it (run
slice-route-3). The wider slice also brings the top's outline to the planned aspect. The
south strip has 91 rows so that the north macro row and its halo end under the last row of
revision B's die (Revision B).

In the band, the rate dematcher and delivery engine are at the west end by the demapper
and decoder pins, the encoder write engine and rate matcher at the east end, and the
descriptor unit, APB and clock entry in the middle by the south pins. The two context
macros (16.72 x 42 um) stand at y = 8.64 um, on the M4 track grid that their pins need, on either side of a 20 um channel centred 80 um
from the east edge, the west one in MY and the east one in R0, so that both pin edges face
each other. They block M2 to M4 over two thirds of the band's height. At the die's middle,
where the slices' buses cross the band, the global route overflowed beside them, and at the
east end, which carries the fewest of those buses, it closed with free tracks (run
top-route-1).

Each slice port's registers at the slice's pins, with the logic and clock gates that serve
them alone, are held in a region under the slice. It spans the slice and takes as many rows
as its cells need at the band's fill measured at the floorplan (29 rows in runs top-place-5
and top-place-7). The other registers of a slice port, such as the credit counters that the
units read, are left to the placer. The 20 rows above the slices hold the link pins'
registers, their clock gates and hold logic, and the buffers that repair puts between them
and the pins. The placer's target density is the band's fill plus 0.10. With 0.05 it packed the band more
tightly, and the global route overflowed more (run top-route-1).

RTL freeze
~~~~~~~~~~

RTL freeze is declared at the RTL of commit 06e695b, with these outlines:

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - level
     - die (um)
     - core (um)
     - revision B die (um)
   * - slice
     - 179.71 x 199.26
     - 179.28 x 198.72
     - 179.71 x 194.13
   * - top
     - 775.87 x 276.21 (2.81:1)
     - 775.44 x 275.67
     - 775.87 x 271.08

The cores start 0.216 um and 0.27 um in from the die's corner. The slice's north strip of
19 rows is kept free of macros for revision B. The slice of this RTL passes sign-off (run
slice-signoff-6), and the routed top of run top-route-7 had its whole sign-off in run
top-signoff-3, whose misses stand in ``signoff/pending``. After the freeze an RTL change
names in its commit the report, review row or failing test that calls for it. The first
changes waiting were the dematcher's accept path and the delivery engine's beat load, which
the top's sign-off paths call for. They were built in runs top-route-8 and top-route-10 and
were not merged, because no detailed route closed with them. The closure of the top then
changed the RTL in these steps, each named in its commit: ``dec_tready`` and the combine
credits taken only into registers (commits f23f544 and 9f6fc82, sign-off's setup paths of
runs top-route-14 and top-revb-route-4), the dematcher's constant tables (commit d3aad48,
the RTL check's memory, run top-size-1), and the cuts for the top's cell budget (records
top-cut-rx-1, top-cut-tx-1 and top-cut-port). The outline did not change.

Macro placement
~~~~~~~~~~~~~~~

The bank macro's pins are all on its west edge in R0 (finding R9). Each slice holds two rows
of four at x = 0.22, 65.90, 82.62 and 148.30 um. From west to east the south row (y =
24.768 um) is MY, R0, MY, R0 and the north row (y = 108.84 um) is R180, MX, R180, MX. The
macros of a pair then face each other across a 48.96 um channel, which holds both banks'
queues, arbiters and combine units, the middle pair stands back to back, and the north row
turns its address and control pins towards the slice's middle. A 1 um halo surrounds every
macro.

The macro's signal pins are M4 stubs that the router reaches only along an M4 track. At
y = 24.84 um every pin of the south row lay half a track off, and none of its 1,068 pins
had an access point (run slice-route-1). The floorplan script therefore lowers each row to
the nearest place that puts its pins on the tracks. The south row comes down a track and a
half, to 24.768 um, since the facing M4 obstructions of the two rows must abut or stand the
72 nm spacing of wide M4 apart. The flipped north row is on the tracks already, and its top
stays at 192.84 um (Revision B).

Pins
~~~~

Pins are spread evenly over each edge's span in the order of the pin-order files
(``flow/top/harq_top.pins``, ``flow/slice/harq_slice.pins``), each on the nearest free track
of its layer. M5 pins keep 0.1 um clear of each pair of M5 straps.

.. list-table::
   :header-rows: 1
   :widths: 12 10 28 8 14 12 16

   * - edge
     - layer
     - ports
     - pins
     - span (um)
     - pitch (um)
     - tracks a pin
   * - west
     - M4
     - demapper
     - 396
     - 1 to 69
     - 0.172
     - 3.6
   * - west
     - M6
     - decoder
     - 396
     - 1 to 69
     - 0.172
     - 2.7
   * - east
     - M4
     - encoder
     - 140
     - 1 to 69
     - 0.489
     - 10.2
   * - east
     - M6
     - modulator
     - 140
     - 1 to 69
     - 0.489
     - 7.6
   * - north
     - M7
     - spill and fill links
     - 520
     - 199 to 519
     - 0.617
     - 9.6
   * - south
     - M5
     - slice chains 0 to 15, descriptors, clocks, resets, APB, ``scan_en``, chains 16 to 40
     - 298
     - 239 to 479
     - 0.808
     - 16.8
   * - slice south
     - M3, M5
     - every slice port, alternating layers
     - 680
     - 2 to 163.24
     - 0.475 a layer
     - 13.2 (M3), 9.9 (M5)

Track pitches are 0.036 um on M3, 0.048 um on M4 and M5 and 0.064 um on M6 and M7. The
west and east pins stay within the band's height. With ``tuser`` on the demapper stream
the west edge carries 792 pins (the review counted 782). On M4 alone they would stand
0.086 um apart, 1.8 tracks a pin, and split between M4 and M6 they get 3.6 and 2.7 tracks
(finding R10). Spill and fill nets cross the slices on M7, which the slices do not use.

Routing
~~~~~~~

The slice routes signals on M2 to M6 and its clock on M4 to M6. Global routing takes 20% of
the capacity of M2 to M5 and 10% of M6, where the power straps already take tracks. With no
cut on M6 the global route nearly cleared, but detailed routing started from about 8,300
violations and took ten times as long (run slice-route-2). The routed slice has no router
violation and no signal wire above M6, and 14 gcell edges stay over the reduced capacity,
all with free tracks. Its hot spots are the macros' pin edges that face the two channels.

The top routes signals on M2 to M7, with the same cuts on capacity as the slice and 5% on
M7, which carries the nets across the slices. Its global route closes with free tracks on
every edge once the context macros stand at the east end (run top-route-1). The detailed
route closes with no violation once the clock tree's double spacing is kept to its root
nets, clock gates keep a free site on each side, and the band's straps end below the slices
(run top-route-3). Hold is repaired once, on the extracted wires, because the global
routes' clock estimate runs about 70 ps late (run top-route-4). The slice ports' relay
registers are held to boxes at their share of the way along each chain (run top-route-5).

The top's repairs run at high effort in revision A (run top-route-13), which places it at
+3.1 ps on estimated wires, within 5% of the period. The route stage buffers long nets for
slew and routes the touched nets again, and a few of those buffers then drive wires longer
than they were sized for. An ECO stage on the routed database (``flow/top/eco.tcl``) gives
each buffer or inverter that takes over 120 ps on a failing path, or drives a pin over the
slew limit, the strongest cell of its kind, and routes the changed nets again. It changes
nothing else, because the repairs that we tried there (buffering, hold padding) lengthened
more routes than they mended.

Revision B
~~~~~~~~~~

Revision B keeps the frozen netlist and takes 2.5% of the slice's height off its north edge.
That is 4.98 um of revision A's 199.26 um, and on the 0.27 um row grid the slice gives up 19
rows (5.13 um). The top's die gives up the same 19 rows at its north edge. Its slices, band,
context macros and the pins of its west, east and south edges keep their places, and only
the north pins come down, in their order.

.. list-table::
   :header-rows: 1
   :widths: 10 20 20 14 18 18

   * - level
     - die, revision A (um)
     - die, revision B (um)
     - core rows
     - utilization, A
     - utilization, B
   * - slice
     - 179.71 x 199.26
     - 179.71 x 194.13
     - 736, 717
     - 57.6% placed, 62.0% routed
     - 58.9% placed, 63.2% routed
   * - top
     - 775.87 x 276.21 (2.81:1)
     - 775.87 x 271.08 (2.86:1)
     - 1,021, 1,002
     - not a target
     - not a target

Utilization counts cells and macros over the core, and the slice's figures are from run
slice-revb-1. Revision B's routed slice stays within the specification's 66%, and revision
A's within its 63%. Revision B's last row ends at 193.86 um, so the north macro row and its
1 um halo must end at 192.86 um at the most. The row ends at 192.84 um in both revisions,
and the floorplan script and the floorplan check hold it to that limit.

Revision B is built by the same scripts with ``FLOW_REVISION=B``, which changes the
outline, in build folders of its own. The frozen netlist is the logic of revision A's final
layout: the synthesized netlist with its scan chains and with the cones that timing repair
rebuilt, but without buffers, since revision B builds its own clock tree and repairs again.
Every cell starts at its place in revision A, which lies inside revision B's core, and the
slice's 661 port registers stay fixed there in revision A's sizes. Revision B's timing
repairs swap no pins and so rebuild no logic. We tried two simpler ways first (run
slice-revb-1). A fresh placement with new chains changed the scan input of 17,543 registers,
and revision A's chains on a fresh placement overflowed the global route.

``scripts/check_floorplan.py --revision B`` holds every west, east and south pin and every
macro to its coordinates in revision A's DEF and the north pins to their order. Sign-off's
``[frozen]`` table holds revision B's ports, logic, pin order and, in the slice, pin shapes
to revision A's final layout.

The slice's revision B is signed off (run slice-revb-1). The top's revision B has been
placed from revision A's final layout of run top-route-5 at -123.5 ps (TNS -2.9 ns), with
every west, east and south pin at its coordinates and the north pins in order (run
top-revb-place-2). It has not been routed.

Power grid and IR drop
----------------------

The specification allows 3% static drop on each rail. Since the drops of the two levels
add, we give 1.5% to the slice and 1.5% to the top, which is 9.45 mV each at 0.63 V. Each
SRAM is taken to draw 3.5 mW, which sign-off adds to its Liberty. A slice's eight banks
draw 28 mW (44 mA), and the top carries four slices and its two context macros (7 mW)
beside the band's own cells.

.. list-table::
   :header-rows: 1
   :widths: 12 14 74

   * - level
     - layer
     - grid as the flow builds it
   * - slice
     - M1, M2
     - rails 0.018 um wide on the rows' supply pins
   * - slice
     - M5
     - straps 0.12 um wide, VDD and VSS 0.072 um apart, every 5.4 um, over the macros,
       with vias to the macros' M4 supply bars
   * - slice
     - M6
     - straps 0.288 um wide, 0.096 um apart, every 5.4 um. They are the slice's supply pins
   * - top
     - M1, M2, M5, M6
     - as in the slice, in the band only (the slices' obstructions keep these layers off
       them)
   * - top
     - M7
     - straps 0.544 um wide every 10.8 um over the whole die, with vias to the slices' M6
       pins
   * - top
     - M8, M9
     - straps 1.6 um wide every 10.8 um over the whole die. The M9 straps are the top's
       supply pins
   * - top, revision B
     - M6
     - as in revision A, 0.8 um higher, so that a pair (VSS at 266.18 um) lies over the rows
       above the slices, where the M7 straps end in the north pins' span, and none under the
       pins

Sign-off reads the slice's static drop as 0.71% on VDD and 0.82% on VSS (run
slice-signoff-4), with ideal supplies at its M6 pins, and the top's own drop within its
1.5% (run top-signoff-1), both estimates since they rest on the SRAMs' assumed 3.5 mW.
With revision A's M6 offset, revision B's top read 4.76% on VSS at the north edge (run
top-revb-signoff-1). Its one M6 VSS strap above the slices lay under the north pins, where
the grid generator ends the M7 straps short of the pins, so the link registers' rows drew
VSS along their rails from beyond the pins' span. With its M6 pairs moved up it reads 0.85%
on VSS and 0.82% on VDD (run top-revb-grid-1).

Known weaknesses
----------------

These come from the derivations above and from the runs named in them. Each stays until a
run shows it fixed.

- The top is over its size. Run top-route-20 synthesizes 119,986 cells, against this plan's
  budget of 100,000 (Levels), the 105,000 that sign-off's size check passes and the
  specification's 70,000. The arrays stand at their derivations, and the dematcher and rate
  matcher spend most of their cells on per-row logic (a row of 7 lanes costs about 3,400
  cells). The cuts of this plan's units saved about 2,500 cells by count of unit, and taking
  the combine credits from registers cost about 2,600 in the dematcher's second request
  entries (records top-cut-rx-1, top-cut-tx-1 and top-cut-port). Still open, with their
  estimates: a fill buffer sized to the link rate (2 beats, about 2,350 cells, which needs
  ``FILL_DEPTH`` restated), a registered combine credit return from the slice ports in place
  of the second entries (about 2,600), register polarity per slice in the units that meet
  the slice ports (about 1,030), and the three request stages that the wire length does
  not need (483 registers, Band register stages).
- The top does not meet timing. Run top-route-20 ends at -101.5 ps of setup (TNS -9.23 ns)
  with +0.2 ps of hold at the fast corner. Its worst paths are clock gate enables inside the
  dematcher, from its row queues' flags and pass plan into the gates of its input and pass
  stages, which meet the gate's early clock, and demapper inputs into the dematcher's input
  register. The logic that decides each pass lies on the first. The return wires meet. The
  placement reads -139.5 ps, under the placed bar, because the relay search does not see
  the first relays behind slice 3's shared response register (below); the tree stage reads
  -89.6 ps and the global route -134.5 ps, with 1,890 tracks over capacity. The port
  registers spread from -33.4 to +49.6 ps about their mean arrival of 574.5 ps. The SLVT
  share is 27.5% of the cells, against the specification's 32%. Input hold depends on the
  port budgets, which count from a register at the mean clock arrival, and the 5% derates
  move that reference and the capture register with no reconvergence credit between them.
  The dematcher's input register sits behind its input stage's clock gate. The flow's final
  stage puts its clock 63 ps before the reference at the slow corner and 69 ps after it at
  the fast one, so the hold buffers on the demapper inputs (up to about 280 ps at the slow
  corner) cost their setup, and sign-off, whose reference at the fast corner is 82 ps
  before that register, still reads -13.1 ps of hold on 105 of them (run top-route-20).
- The band's west half, under the east end of slice 0 and the channel to slice 1, carries
  every westbound bus from slices 1 to 3. The global route overflows there in every run,
  and whether the detailed route closes after the repair on routed wires swings with the
  placement (runs top-route-6 and top-route-8 did not close). A relay behind buffers that
  the timed placement added is not held in its box, so slice 3's west return can keep a
  675 um hop (review row P21). Holding those relays too cuts the hops over 250 um from 800
  to 102, but the global route then overflows by 44,311 tracks in that half (run
  top-clock-1, step 2).
- The return wires' repeaters stand in the band's top rows under the slices, where the
  slice pins come down. One wire of the worst path spans 24 um between its pins there and
  is routed over 479 um (run top-route-14).
- Sign-off finds 2 pins over the slew limit at every corner (worst 364 ps, run
  top-route-20), spill beat registers in the rows above the slices, which the flow's own
  limit report did not list. Where the ECO stage has already made the driver a ``BUFx12f`` or
  ``INVx13``, the wire needs a buffer part way along. Buffering every
  output at the clock tree stage passes sign-off's port buffer and output setup items, once
  the north branch's clock buffer is held from the repairs' copies (runs top-route-12 and
  top-route-14). The SLVT share of the top's cells rose from 14.1% to 27.6% with the high
  repair effort, against the specification's 32%.
- The top's size is beyond what sign-off handles on this machine. Its first whole run to a
  verdict (run top-signoff-5) passes the DRC deck in about an hour with ten jobs, but the
  constraint audits reach their 180-minute time-out with a third of the ports done. The RTL
  check has passed since the dematcher's constant tables (run top-route-17).
- Revision B's top misses setup by 127.2 ps at the slow corner (TNS -30.32 ns), from the
  dematcher's row queues into the clock gates of its input stage, request entries and other
  queues, and from the delivery's output register to the decoder data outputs, whose clock
  arrives 118 ps after the mean (run top-revb-route-8). Its repairs keep normal effort,
  since high effort would rebuild revision A's logic.
- The relay search looks through one inverter or buffer. A register that feeds two chains,
  such as a slice port's shared first response register, gets a buffer tree from the timed
  placement, and the relays behind it are left free. Looking through four holds 1,560
  relays instead of 1,202 and places at -204.0 ps, but loses at the global route (run
  top-route-16).
- The memory's rule on ``spill_peer_up`` rests on reasoning from the fill side, which is
  model-checked (review rows P16 and P17).
- The routed slice's hold slack at sign-off is +8.1 ps at the fast corner (run
  slice-signoff-6). Flat timing of both routed levels reads the same +9.6 ps inside the
  slices as the slice alone, but -19.1 ps of hold on demapper input ports, whose budgets count
  from the mean arrival over every register, the slices' included (run top-route-5).
- The rate matcher lands two read runs a cycle, an even and an odd row, and the bench
  ``workload`` sends 128.000 bits a cycle and ``txqm`` 126.247 over all its TRANSMITs (RTL
  of commit 4a89c0a). Its unit bench reads 119.9 at Qm 10 with E 16,380 and a fixed
  19-cycle round trip, where the 22-entry pool is full.
- The rate dematcher still stalls at job ends. The unit bench's ``qm_all`` case loses 8
  cycles over 18 packets back to back, where every row closes its last words together
  (commit 0616091).
- The delivery rings leave slice 3, whose round trip is 14 cycles, one cycle of bank waits
  at a packet start on the slices that ended the one before (Sizes and depths). A band
  stage more on slice 3's receive channels would use it up.
- The 8 credits of ``cmb_`` at slice 3 and of ``tr_`` at slice 0 cover a loop of 8 cycles,
  and the band stages made those loops 10, so bursts to those slices run at 0.8 requests a
  cycle (unit bench ``port_tb``). The average need is 0.5 and 0.25.
- One calculation unit serves both kinds of descriptor. At Qm 10 with E 4,096 on both
  streams, two ``TRANSMIT`` (64 modulator beats) need about 58 cycles for their own context
  reads and calculations. A ``COMBINE``'s 21 cycles of calculation fit beside them only
  while they read their contexts, so the modulator loses about 15 to 16 cycles in 79
  (102.5 to 104.2 bits a cycle while both streams run, two 32-beat TRANSMITs for each
  64-beat COMBINE, 4 of each kind waiting; 102.5 to 103.4 with 8 waiting; bench case
  ``both_kinds`` over eight draws of its RVs, run ``short-combines-1``).
- A ``COMBINE`` starts without a free combine slot beside waiting ``TRANSMIT`` descriptors
  by a count of loaded ``TRANSMIT`` jobs, not of their beats (Descriptor unit), and its
  threshold of three is the only one that meets both bench cases ``both_kinds`` and
  ``short_combines``. Other mixes, such as ``TRANSMIT`` packets of 40 to 100 beats beside
  short ``COMBINE`` packets, are not measured.
- The link rate of 0.125 beats a cycle is met by the link bench's 792-word transfers with no
  other traffic (spill 0.160, fill 0.332), but with background traffic on every port its
  spills run at 0.097 and 0.113 (Sizes and depths). That bench's slice model hands on a read
  in 2 cycles of 3, answers 2 to 11 cycles later and stalls every port at random, which
  lengthens a spill read's round trip well past the slice's. No bench measures the link
  rate on the slice beside the sustained streams.

- The link rate of 0.125 beats a cycle counts one spilled beat for each combined beat, but a
  spill carries the whole codeblock, so a 10% block error rate at high code rates needs
  about 0.27 beats a cycle, and transmit codeblocks kept for retransmission add more. The
  rate is also stated without the peer's conditions (review rows T1 and T2).
- The top's clock latency target leaves out the fan-out to the clock gates, and run
  top-route-20 reads a mean of 574.5 ps against it (review row T3).
- Whether slice 0's delivery responses pass the shared first response register is not yet
  set against the stage tables (review row T6).
- The simulator's four-state mode warns that ``harq_desc`` reads ``fetch_low`` and
  ``fetch_op`` ahead of their declarations and that ``harq_tx_match`` writes ``row_fillers``,
  ``row_low`` and ``row_ends`` from two ``always_ff`` processes, one for each half of a row
  pair. Synthesis, lint and sign-off's checks accept both, and the bench passes.

Runs have fixed these earlier entries:

- The GDS is written without time stamps in a stage of its own (commit 0c6a5d4), so a level
  streamed again from the same database gives the same file, and the slices' sign-off runs
  stand for the top's levels check (runs slice-signoff-9 and slice-revb-signoff-4).
- The slice ports' return wires meet at the final stage, with the slices on a clock branch
  of their own (runs top-clock-1 and top-route-17).
- ``dec_tready`` and the slice ports' combine credits reach only registers (commits f23f544
  and 9f6fc82).
- No input port drives a clock gate's enable any more (commit 4c85a24, run top-route-7).
- The link registers above the slices stand within 10 ps of the mean clock arrival on
  extracted wires, where they were 92 ps early (run top-route-7).
- The top's gate-level runs start from all ones and random values and pass (run
  top-signoff-3), and the slice's from the top's fixed check as well (run slice-signoff-6).
- The whole top lints clean with every warning on, each waiver with its reason.
- The dematcher's aligned case now runs at the full rate, 1,584 beats in 1,584 cycles
  (commit 6f2fa20), with two-entry row queues whose room counts the same cycle's pop.
- The delivery engine takes a word straight from its response and reissues the entry in
  the same cycle (commit 59d0c49), and ``deliver_rate`` sends 864 beats in 864 cycles
  (commit a6aa6c4).
- The combined rate reaches 64.000 LLRs a cycle in the bench ``workload`` since the
  descriptor table holds 12 entries rather than 8 (commit 56a281b). With 8 the next
  ``COMBINE`` waited at the port and the rate was 63.474 (commit d9d9394).
- The slice port regions hold only the registers at the slice's pins and the cells that
  serve them alone, 29 rows at the band's fill, and no longer every stage and credit
  counter (commit 565bb07, run top-place-5).
- Every link pin has a register in the rows above the slices and a second one in the band
  (commit a8f541c), so the nets across the slices run from register to register with no
  logic. This is not yet placed.
