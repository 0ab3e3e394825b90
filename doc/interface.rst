Burlap-HARQ interface
=====================

Burlap-HARQ keeps the soft values of receive codeblocks and the coded bits of transmit
codeblocks in one banked store. This note gives what is seen at the top ports and the APB
registers of ``harq_top``, with every rule that a testbench needs. Sizes and the internal
structure are in the plan, Burlap-HARQ plan.

Conventions
-----------

- Bit and lane 0 are the least significant. A field ``[a:b]`` is a bit range of the word
  named in its table.
- An LLR is a two's-complement value, positive for a coded bit that is more likely 0.
- ``clk`` is the core clock (689.6 ps). Everything but the APB interface is on ``clk``.
- A *beat* is one cycle in which ``tvalid`` and ``tready`` are both 1. A *packet* is the
  beats up to and including the one with ``tlast``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - port
     - dir
     - clock
     - meaning
   * - ``clk``, ``pclk``
     - in
     -
     - core clock, APB clock (asynchronous to each other)
   * - ``rst_n``, ``presetn``
     - in
     -
     - active-low resets of the core and the APB domain; asserted asynchronously
   * - ``dm_tdata[383:0]``, ``dm_tvalid``, ``dm_tready``, ``dm_tlast``, ``dm_tuser[8:0]``
     - in (``tready`` out)
     - clk
     - demapper LLRs, 64 a beat
   * - ``dec_tdata[383:0]``, ``dec_tvalid``, ``dec_tready``, ``dec_tlast``, ``dec_tuser[8:0]``
     - out (``tready`` in)
     - clk
     - combined LLRs to the LDPC decoder, 64 a beat
   * - ``enc_tdata[127:0]``, ``enc_tvalid``, ``enc_tready``, ``enc_tlast``, ``enc_tuser[8:0]``
     - in (``tready`` out)
     - clk
     - coded bits from the encoder, 128 a beat
   * - ``mod_tdata[127:0]``, ``mod_tvalid``, ``mod_tready``, ``mod_tlast``, ``mod_tuser[8:0]``
     - out (``tready`` in)
     - clk
     - rate-matched bits to the modulator, 128 a beat
   * - ``desc_data[127:0]``, ``desc_valid``, ``desc_ready``
     - in (``ready`` out)
     - clk
     - descriptors from the L1 scheduler
   * - ``spill_data[255:0]``, ``spill_valid``, ``spill_credit``, ``spill_up``, ``spill_peer_up``
     - out (``credit``, ``peer_up`` in)
     - clk
     - spill link to the memory subsystem
   * - ``fill_data[255:0]``, ``fill_valid``, ``fill_credit``, ``fill_up``, ``fill_peer_up``
     - in (``credit``, ``up`` out)
     - clk
     - fill link from the memory subsystem
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``
     - in
     - pclk
     - APB requester signals
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - out
     - pclk
     - APB completer signals
   * - ``scan_en``, ``scan_in[40:0]``, ``scan_out[40:0]``
     - in, in, out
     - clk, pclk
     - scan; no function in functional mode, where ``scan_en`` must be 0

Streams
-------

All four streams are AXI4-Stream. ``tuser[0]`` is 1 on the first beat of a packet and
``tuser[8:1]`` carries the codeblock number on every beat. A packet offered before its
descriptor has been accepted waits for it: ``tready`` is low once the input register holds
its first beat.

- Demapper: LLR ``64b + k`` of a packet is ``dm_tdata[6k+5:6k]`` of beat ``b``. A packet
  carries the E LLRs of one ``COMBINE`` in transmission order, so it has ``ceil(E/64)``
  beats, and lanes past the end of the last beat are ignored.
- Decoder: LLR ``64b + k`` is ``dec_tdata[6k+5:6k]``, the stored 4-bit value sign-extended
  to 6 bits. Lanes past the end of the last beat are 0.
- Encoder: bit ``128b + j`` of the circular buffer is ``enc_tdata[j]`` of beat ``b``. A
  packet carries ``ceil(Ncb/128)`` beats, filler positions included (their value is not
  used). Bits past Ncb in the last beat are ignored.
- Modulator: output bit ``128b + j`` is ``mod_tdata[j]``. A packet has ``ceil(E/128)``
  beats, and bits past E in the last beat are 0.

Descriptors
-----------

A descriptor is accepted in a cycle with ``desc_valid`` and ``desc_ready`` both 1. Every
descriptor has ``op = desc_data[3:0]`` and ``cb = desc_data[11:4]`` (the codeblock number,
0 to 255). Unused bits must be 0.

.. list-table::
   :header-rows: 1
   :widths: 14 6 80

   * - op
     - code
     - fields
   * - ``OPEN``
     - 1
     - ``[12]`` dir (0 receive soft values, 1 transmit coded bits), ``[20:13]`` base row,
       ``[35:21]`` Ncb, ``[44:36]`` Zc, ``[45]`` base graph (0 BG1, 1 BG2),
       ``[59:46]`` F (filler bits)
   * - ``COMBINE``
     - 2
     - ``[13:12]`` RV, ``[31:14]`` E, ``[35:32]`` Qm
   * - ``TRANSMIT``
     - 3
     - ``[13:12]`` RV, ``[31:14]`` E, ``[35:32]`` Qm
   * - ``SPILL``
     - 4
     - none
   * - ``FILL``
     - 5
     - none
   * - ``RELEASE``
     - 6
     - none

Codeblock parameters
~~~~~~~~~~~~~~~~~~~~

An ``OPEN`` gives the circular buffer length Ncb, the lifting size Zc, the base graph and the
filler count F of TS 38.212 (NR multiplexing and channel coding), section 5.4.2. With
``K = 22 Zc`` (BG1) or ``10 Zc`` (BG2), the filler positions of the circular buffer are
``fs <= p < fe`` with ``fe = K - 2 Zc`` and ``fs = fe - F``. An ``OPEN`` is valid when all of
these hold, and is otherwise rejected (see Errors):

- Zc is one of the lifting sizes of TS 38.212 table 5.3.2-1, and ``64 <= fs``.
- ``fe + 64 <= Ncb <= 66 Zc`` (BG1) or ``50 Zc`` (BG2).
- The codeblock's rows fit: ``base + rows <= 256``, with ``rows = ceil(W/32)`` and W the
  codeblock's number of words (see Spill and fill links).

A receive codeblock keeps only its ``L = Ncb - F`` non-filler values. They are numbered by
their *index* ``u``, which is the position for ``p < fs`` and ``p - F`` for ``p >= fe``.

``COMBINE`` and ``TRANSMIT`` are valid when the codeblock is open in the matching direction,
Qm is 1, 2, 4, 6, 8 or 10, and E is a non-zero multiple of Qm below 2^18.

Rate matching
~~~~~~~~~~~~~

Bit selection and interleaving follow TS 38.212, section 5.4.2, on the stored circular buffer.
``k0`` is 0 for RV 0, and ``floor(c * Ncb / (n Zc)) * Zc`` with ``n = 66`` and
``c = 17, 33, 56`` for RV 1, 2, 3 (BG1), or ``n = 50`` and ``c = 13, 25, 43`` (BG2). Selected
position ``e_k`` is the k-th non-filler position counted cyclically from k0. The E selected
values are written row by row into Qm rows of ``E/Qm`` and read column by column, so output
``n`` is ``e`` number ``(n mod Qm) E/Qm + floor(n/Qm)``.

- ``TRANSMIT`` sends the coded bit at each selected position in that order.
- ``COMBINE`` adds demapper LLR ``n`` to the stored value at the position that ``TRANSMIT``
  would have read for output ``n``.

Combining
~~~~~~~~~

Each LLR is first saturated to -16 ... 15, then added to the stored value, and the sum is
saturated to -8 ... 7 (4 bits). A receive ``OPEN`` clears every position to 0.

When one ``COMBINE`` reaches a position more than once (E above Ncb - F), the additions are
made in this order: LLRs of one interleaver row in their order in the row, and across rows in
the order in which the rate dematcher closes their words of the receive store (indices
``32i`` to ``32i+31``, see Spill and fill links). A row's word closes in the beat that carries
the row's last LLR in that word when the row's next LLR lies in another word (the next index
or the wrap). The word that holds a row's final LLR closes with the packet's last beat. Words closed in the same beat go in row order, and an
LLR takes effect when its word closes. The reference model (``model/harq_ref.py``)
implements exactly this order. With E at most Ncb - F no position repeats and the order has
no effect.

Delivery
~~~~~~~~

The context entry of a receive codeblock keeps the furthest position combined since its
``OPEN`` (or restored by ``FILL``). When every combine of a ``COMBINE`` is written back, the
codeblock is sent to the decoder as one packet: every non-filler position from 0 up to and
including the furthest, in position order. Filler positions are not sent; the decoder
inserts them from F. A first transmission at RV 0 with E at most Ncb - F therefore delivers
exactly E LLRs, and a retransmission delivers every position combined so far.

A ``COMBINE`` that wraps past Ncb - 1 sets the furthest position to Ncb - 1. The furthest
position is updated from the descriptor's E when the ``COMBINE`` starts, so a short packet
(see Errors) still extends it as if the packet had been whole.

Order and hazards
~~~~~~~~~~~~~~~~~

Descriptors start in issue order, with these exceptions and holds:

- A descriptor waits while an earlier descriptor on the same codeblock is unfinished,
  whether it is waiting or running. The one exception is a ``TRANSMIT`` behind an earlier
  ``TRANSMIT`` of its codeblock, which only keeps their kind's order (below), because
  neither writes the store.
- ``OPEN`` and ``FILL`` also wait while any earlier unfinished descriptor uses one of their
  rows (any codeblock).
- ``COMBINE``, transmit ``OPEN``, ``TRANSMIT``, ``SPILL`` and ``FILL`` each keep issue order
  within their kind, because their data streams and links carry one packet or transfer
  after another. A waiting one holds back later ones of its kind and no others, so
  ``RELEASE``, receive ``OPEN`` and descriptors of another kind may pass it.
- A ``COMBINE`` finishes when its packet has been delivered to the decoder, a transmit
  ``OPEN`` when every encoder write has reached the banks, a ``TRANSMIT`` when its last
  modulator beat is sent, a receive ``OPEN`` when its rows are cleared in every bank, a
  ``SPILL`` when its last beat is sent and every spill credit has come back, a ``FILL`` when every write has reached the banks,
  and a ``RELEASE`` at once.

The outcomes that follow from these rules:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - two combines into one word back to back
     - both additions are made, in request order, as if the first was written before the
       second was read
   * - a position reached twice in one ``COMBINE``
     - added in the order given under Combining
   * - ``COMBINE`` A during the delivery of an earlier ``COMBINE`` A
     - the second waits until the first delivery has ended; it then adds to the delivered
       values
   * - two ``TRANSMIT`` descriptors of one codeblock
     - the second starts once the first has started, and its packet follows the first's on
       the modulator stream. A later descriptor of another op on the codeblock waits for
       both to finish
   * - ``TRANSMIT`` after a transmit ``OPEN`` of the same codeblock
     - waits until every encoder write has reached the banks, so it reads the new bits
   * - ``SPILL``, ``FILL`` or ``RELEASE`` of a busy codeblock
     - waits until the earlier descriptors on it finish
   * - ``OPEN`` or ``FILL`` whose rows an earlier descriptor still uses
     - waits until that descriptor finishes; no earlier descriptor ever sees its clear or its
       writes
   * - ``COMBINE`` after ``FILL`` of the same codeblock
     - waits until every fill write has reached the banks
   * - two ``SPILL`` or two ``FILL`` descriptors of different codeblocks, the first waiting
       for its codeblock
     - the second waits as well, and each link carries the transfers in issue order
   * - descriptors of different codeblocks on disjoint rows
     - free order between kinds; the streams and links keep issue order within each kind

Errors
------

A descriptor that is not valid is not executed. It sets ``ERROR.bad_desc``, and a
``COMBINE``, transmit ``OPEN`` or ``TRANSMIT`` among them still takes its place in its
kind's order: the matching demapper or encoder packet is accepted and dropped, and a
rejected ``TRANSMIT`` sends nothing. A ``COMBINE`` of a codeblock marked invalid by an
interrupted ``FILL`` is treated the same way and sets ``ERROR.invalid_cb``.

Stream checks, for the demapper and the encoder alike:

- After a core reset every beat is dropped until one with ``tuser[0] = 1``.
- A packet whose codeblock does not match the oldest waiting descriptor of its kind is
  dropped up to and including its ``tlast``, sets ``ERROR.dm_cb`` or ``ERROR.enc_cb``, and
  the descriptor goes on waiting.
- A packet whose ``tlast`` comes before or after the length that its descriptor gives sets
  ``ERROR.dm_len`` or ``ERROR.enc_len``. When it is short, the descriptor ends with the data
  it has. When it is long, the extra beats are dropped up to and including ``tlast``.

``ERROR_CB`` holds the codeblock of the most recent error: for a packet with the wrong
codeblock the packet's, for ``fill_hdr`` the ``FILL``'s, and of errors raised in one cycle
that of any one of them. A rejected ``COMBINE`` or transmit ``OPEN`` still takes a packet of
``ceil(E/64)`` or ``ceil(Ncb/128)`` beats, checked against its codeblock like any other.
A ``COMBINE`` with E = 0 or a transmit ``OPEN`` with Ncb = 0 still takes one packet, and
whether that packet sets ``dm_len`` or ``enc_len`` is free.
``SPILL``, ``FILL`` and ``RELEASE`` of a codeblock that is not open, and unknown op codes, are
rejected. An ``OPEN`` of an open codeblock replaces its context. A ``COMBINE`` or
``TRANSMIT`` of an invalid codeblock is dropped like a rejected one and sets only
``invalid_cb``, a ``SPILL`` of it is rejected with only ``invalid_cb``, and ``FILL`` and
``RELEASE`` of it are carried out. A rejected ``OPEN`` changes nothing. Software must
``RELEASE`` a codeblock before it opens another on the same rows; the block holds the
``OPEN`` until earlier descriptors on those rows finish, but does not refuse it. ``DONE_COUNT`` counts every accepted descriptor,
rejected ones included. Encoder bits past Ncb and at filler positions are stored and spilled
as they came.

Spill and fill links
--------------------

Both links carry 256-bit beats with credit flow control. The sender sends a beat only while
it holds a credit and spends one a beat. The receiver returns one credit a cycle on its
``credit`` output for each beat it has taken out of its buffer. Each side drives its ``up``
output (``spill_up`` for our side of the spill link, ``fill_up`` for the fill link) and reads
the other side's on ``peer_up``.

- ``up`` is 0 while the core is in reset and for at least 4 cycles after, then 1.
- While either side is down, both hold zero credits. A sender drops any partial transfer and
  a receiver discards any partial transfer and credits that arrive.
- The memory holds ``fill_peer_up`` low for at least 4 cycles each time it falls. The credits
  that our receiver grants before it sees the fall through its two register stages reach the
  memory up to 3 cycles after the fall, and a memory that counts them on top of the credits
  granted at link-up overruns the fill buffer. The same holds for ``spill_peer_up``, because
  spill beats sent on earlier credits leave our pins up to 3 cycles after it falls.
- When both are up, the receiver grants the free places of its buffer, one credit a cycle in
  consecutive cycles: its full depth less the beats of a complete transfer that it kept.
  Our fill receiver's depth is ``FILL_DEPTH`` (at most 8 beats). Our spill sender
  takes the length of that first run of credits as the memory's depth (at most 255), and
  sends nothing until the run has ended.
- Every transfer starts with a header beat: ``[7:0]`` codeblock, ``[8]`` dir, ``[31:16]``
  number of data words W, ``[47:32]`` delivery length (the number of values delivered, 0
  for a transmit codeblock). Data beat ``j`` carries word ``2j`` in ``[127:0]`` and word
  ``2j+1`` in ``[255:128]``. W is ``ceil(L/32)`` (receive) or ``ceil(Ncb/128)``
  (transmit), so a transfer has ``1 + ceil(W/2)`` beats, and for odd W the upper half of the
  last beat is 0. A receive word ``i`` holds the values of indices ``32i`` to ``32i+31``
  (index ``32i+m`` in bits ``[4m+3:4m]``, 0 past L), and a transmit word ``i`` holds positions
  ``128i`` to ``128i+127`` as bits.
- ``SPILL`` sends the codeblock's header and words. It has finished when its last beat is
  sent and every credit is back, that is when the sender holds every credit of the
  link-up run again. If the link goes down before that, it starts again from its header once the link
  is up. The memory subsystem can therefore see a complete transfer twice, and must keep
  the last complete one.
- ``FILL`` takes one transfer from the fill link into the (open) codeblock's rows and sets its
  delivery length from the header. A header whose codeblock, dir or W differs from the
  codeblock's context sets ``ERROR.fill_hdr``, the transfer (header and ``ceil(W/2)`` data
  beats by the header's W) is discarded, the ``FILL`` finishes and the codeblock is left as
  it was. If the link goes down while the ``FILL`` runs and before its last data beat is
  taken, the ``FILL`` ends once the writes it issued have landed, ``ERROR.fill_cut`` is set
  and the codeblock is marked invalid until the next ``OPEN`` or a complete ``FILL``. A
  ``FILL`` that starts while the link is down waits for it. After a link-down the memory
  sends again, from its header, every transfer that it had not sent whole, except one whose
  ``FILL`` ended with ``fill_cut``.

Each link carries at least one beat in 8 cycles (0.125 beats a cycle) over a transfer of
the largest codeblock, from the start of its ``SPILL`` or ``FILL`` to its end, beside the
sustained demapper, decoder, encoder and modulator streams. A receive transfer of 792 words
(397 beats) therefore ends within 3,176 cycles. The rate covers the receive codeblocks that
fail to decode, about a tenth of what is combined (the plan, Sizes and depths, gives the
derivation).

``FILL_DEPTH`` is at most 8. A fill beat goes to two slices, and a slice takes a fill write
at most every other cycle, from 4 write credits that it shares with clears. When the memory
sends a beat k cycles after it saw a credit on ``fill_credit``, the buffer place of that beat
is credited again k + 6 cycles after the first credit at the earliest. ``FILL_DEPTH`` credits
therefore allow ``FILL_DEPTH``/(k + 6) beats a cycle, so the stated rate holds at a depth of 8
while k is at most 58.

Our spill sender puts a beat on ``spill_data`` 6 cycles after the credit for it was on
``spill_credit`` at the earliest. When the memory returns the credit of a beat k cycles after
it took the beat, a memory depth of D credits therefore allows D/(k + 6) beats a cycle, and
the credits keep the stated rate while k is at most 8D - 6 (58 at a depth of 8, 10 at a
depth of 2).

APB registers
-------------

APB accesses take at least two ``pclk`` cycles; ``apb_pready`` rises when the access is
complete. Core registers are reached through a four-phase crossing and take a few core
cycles more. An access to a core register while the core is in reset completes with
``apb_pslverr = 1`` (reads return 0), and so may one that starts within 5 ``pclk`` cycles
after ``rst_n`` rises. So does an access to an unmapped address or a write to a read-only
register. An address that is not a multiple of 4 is unmapped.

.. list-table::
   :header-rows: 1
   :widths: 10 14 8 10 58

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4851_0001
     - identification, answered in the APB domain (works while the core is in reset)
   * - 0x004
     - ``STATUS``
     - RO
     - 0
     - ``[0]`` descriptor unit idle, ``[1]`` spill link up (both sides), ``[2]`` fill link up,
       ``[3]`` demapper stream aligned, set when a demapper beat with ``tuser[0] = 1`` is
       taken after a core reset and kept until the next core reset, ``[4]`` the same for the
       encoder stream
   * - 0x008
     - ``ERROR``
     - RW1C
     - 0
     - ``[0]`` bad_desc, ``[1]`` dm_len, ``[2]`` dm_cb, ``[3]`` enc_len, ``[4]`` enc_cb,
       ``[5]`` fill_hdr, ``[6]`` fill_cut, ``[7]`` invalid_cb. An error raised in the core
       cycle in which a write clears its bit stays set.
   * - 0x00C
     - ``ERROR_CB``
     - RO
     - 0
     - ``[7:0]`` codeblock of the most recent error (Errors)
   * - 0x010
     - ``FILL_DEPTH``
     - RW
     - 8
     - ``[3:0]`` credits granted on the fill link, 1 to 8; any other value of the written
       word, bits above ``[3:0]`` included, is stored as 8. Taken at the next link-up
   * - 0x014
     - ``DONE_COUNT``
     - RO
     - 0
     - ``[31:0]`` descriptors finished since the core reset, wrapping
   * - 0x018
     - ``SCRATCH``
     - RW
     - 0
     - ``[31:0]`` free for software

``FILL_DEPTH`` and ``SCRATCH`` are the core's configuration and keep their values through an
APB reset alone.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - event
     - outcome
   * - core reset (``rst_n`` low)
     - every ready, valid, last, credit and up output is low as soon as ``rst_n`` is low, before
       any ``clk`` edge, until some cycles after it is released. All codeblocks become free
       and unopened, all descriptors are lost, errors and counters clear, configuration
       returns to its reset value. The descriptor port is ready again at most 300 cycles
       after the release, when the context table is initialised. Both input streams then
       realign as under Errors. An APB access to a core register completes with
       ``apb_pslverr`` during the reset, and an access that was waiting when it came
       completes with ``apb_pslverr``.
   * - APB reset alone (``presetn`` low)
     - ``apb_pready`` and ``apb_pslverr`` are low during it; an access in progress is
       abandoned and never reaches the core later. Core registers keep their values and the
       core keeps running.
   * - both
     - as for a core reset, and the APB side as for an APB reset
   * - first access after a reset
     - an APB access that starts in the first ``pclk`` cycle after ``presetn`` rises
       completes normally; a descriptor or beat offered in the first cycle with its
       ``ready`` high is accepted
