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

This plan is the specification of the block. What is seen at the ports and registers is in
``doc/interface.rst``; this note gives the structure, the internal interfaces, and the sizes
and budgets with their derivations.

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
       arbiter, write queue and combine unit; port registers and request steering
     - 58,000 instances
   * - top
     - ``harq_top``
     - descriptor unit, context table (two ``fakeram_256x64``), rate dematcher, delivery
       engine, encoder write engine, rate matcher, spill/fill engine, four slice ports, APB
       registers and crossing, reset synchronizers
     - 35,000 instances

The slice is hardened once and placed four times. ``BANKS`` is 8 (the accepted range is 4 to
12), which gives NB = 32 banks, 32 store macros and 34 macros in all. Sign-off fits about
110,000 synthesized cells a level, so neither level can be flattened into the other.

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
- A receive codeblock of the largest size (BG1, Zc 384, Ncb 25,344) has 792 words, so 25
  rows; a transmit one has 198 words, so 7 rows. The 256 rows hold ten of the first kind.

Units and their interfaces
--------------------------

Every channel between units is valid/ready unless it is called a pulse. Widths are in
``rtl/harq_pkg.sv``.

Descriptor unit (``harq_desc``)
  Takes descriptors, checks them (``doc/interface.rst``, Codeblock parameters), reads and
  writes the context table, computes k0, the filler range, the Qm row starts and the
  delivery length, and starts the engines. It keeps a table of eight unfinished
  descriptors. Each entry holds op, codeblock, row range and a running flag, and a
  descriptor starts only when no earlier entry blocks it under the rules of
  ``doc/interface.rst`` (Order and hazards). ``desc_ready`` is low while the table is full
  and while the context table is being initialised after a reset.

  The row start of row ``i`` is k0 advanced by ``i E/Qm`` non-filler positions, wrapping at
  Ncb. For an rx job it is given as an index, ``(u0 + i E/Qm) mod L`` with u0 the index of
  the first non-filler position from k0, the job's ``ncb`` field carries L, ``fs`` and
  ``fe`` are both L (no fillers in index space), and the delivery length counts values.
  A tx job gives positions. The unit computes one row start a few cycles after the last, so a descriptor takes
  some tens of cycles. It works ahead on the next descriptor while the engines run, so a
  ``COMBINE`` or ``TRANSMIT`` with E of at least 4,096 follows the previous one with no idle
  beat on its stream.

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
  the link engine with the fill's outcome and the header's delivery length). A receive
  ``OPEN`` sends one clear command (first row, row count) to every slice and is finished
  when all four ``done_clear`` pulses have come back. ``RELEASE`` frees the context entry.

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

  Requests to one slice keep the order of ``doc/interface.rst`` (Combining). When E exceeds
  Ncb - F (positions repeat) the dematcher issues requests in that order even if it must
  stall the demapper. Otherwise requests to different words may be issued in any order.
  At the end of a packet it passes a delivery job (the rx job's cb, slot, base row,
  delivery length, and the number of requests issued to each slice) to the delivery
  engine. The stream checks of ``doc/interface.rst`` (Errors) are made here.

  The demapper stream is accepted at one beat a cycle while rx jobs are waiting. The
  per-slice request queues are sized so that the worst alignment of the Qm cursors on one
  slice does not stop the stream (Sizes and depths below).

Delivery engine (``harq_rx_deliver``)
  Holds up to four delivery jobs (one a slot). A job starts when each slice's write-back
  count for its slot (from ``done_cmb``) has reached the number issued. It then reads words
  0 up to ``ceil(length/32) - 1`` in order, two words a cycle over the slices' ``rd_``
  ports, sign-extends the values to 6 bits and sends them as the decoder packet, 64 a beat,
  with the lanes past the length at 0. No packing is needed, since the store holds no
  fillers. Reads carry a tag that names a slot of the
  engine's reorder buffer, and a read is issued only with a free slot, since responses
  have no ready. When the last beat is sent it pulses done with the slot, and the slot's
  counts are cleared.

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
  at Ncb.

Spill and fill engine (``harq_link``)
  Runs the two credit links of ``doc/interface.rst`` (Spill and fill links). A spill reads
  the codeblock's words over the ``rd_`` ports, two a beat, with tags into its own buffer.
  A fill writes two words a beat over the ``wr_`` ports with write slot 2 or 3 and finishes
  when ``done_wr`` has counted them.

Slice port (``harq_slice_port``, one a slice)
  The band's registers and credit counters for one slice. It merges the units' channels
  into the slice's ports: ``cmb_`` from the dematcher; ``rd_`` from delivery (tag bit 5 = 0)
  and spill (tag bit 5 = 1), delivery first; ``tr_`` from the rate matcher; ``wr_`` from
  clears, encoder writes and fill writes, in that priority. It splits ``rsp0_`` by tag bit
  5 and passes ``rsp1_`` and ``done_`` on. Each of the slice's four input ports has 8
  credits, which the counter holds from reset. The parameter ``STAGES`` sets the number of
  register stages between the units and the slice edge, so that no net runs more than about
  250 um between registers.

APB (``harq_apb``)
  The APB completer in the ``pclk`` domain, the four-phase crossing and the core registers
  of ``doc/interface.rst``.

Slice (``harq_slice``)
  Port registers and input queues of 8 entries for each of ``cmb_``, ``rd_``, ``tr_`` and
  ``wr_``; steering of each request to its bank; ``BANKS`` banks; response and report
  collection. A queue returns a credit a cycle for each entry it hands on.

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
     - ``wr_op`` 0 writes ``wr_data`` at ``wr_addr``; ``wr_op`` 1 clears rows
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
- The crossing's request and acknowledge registers are reset by both resets, each
  synchronized into the other domain. The held address and data are not reset.
- Modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` is 1 and both clocks run at
  100 MHz.
