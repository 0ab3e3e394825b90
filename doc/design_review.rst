Design review
=============

The plan was reviewed against the requirements before design work started, and a second
review of the plan followed. Each finding below was shown with a failing case. The table
keeps the case, its severity, what changed in the plan (now ``doc/plan.rst`` and
``doc/interface.rst``), and the test or run that covers it. Bench runs are named by their
``+test`` plusarg (``tb/README.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 8 32 30 25

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - FILL 7, COMBINE 7, COMBINE 8: COMBINE 8 passes the waiting COMBINE 7 and takes
       codeblock 7's LLRs from the demapper stream. The same for transmit OPENs and
       TRANSMITs.
     - COMBINE, transmit OPEN and TRANSMIT keep issue order within their kind; only SPILL,
       FILL, RELEASE and receive OPEN may pass.
     - bench ``order``; message model (``model/messages.m``)
   * - R2
     - high
     - TRANSMIT at Qm 1 or 2: two words per cursor cannot cover a read round trip of 7 to
       11 cycles. With Qm 8 and E 16,384 all eight cursors ask one slice in one beat.
     - The cursors share one read pool sized from the worst round trip and from Qm requests
       queued at one port; the delivery engine's buffer follows the same rule.
     - bench ``txqm`` (sent rate at Qm 1, 2, 8, 10 and the aligned case), ``workload``
   * - R3
     - high
     - BG1, Zc 384, Ncb 25,344, E 11,264: delivering the whole buffer takes 396 beats for
       176 combined, so the combine rate falls to 28 LLRs a cycle.
     - Delivery sends positions 0 up to the furthest combined since OPEN. Rates are stated
       for the datapaths and their workload, with the limit for a long retransmission.
     - bench ``workload`` (FIGURE lines), ``retx`` (reports its rate)
   * - R4
     - high
     - RELEASE 3, OPEN 12 on the same rows, COMBINE 12 at once: a combine reaches a row
       before the low-priority clear and its sum is then wiped. A delivery read outranks the
       last combine read of a word.
     - Slices report written-back combines and clear done. A receive OPEN holds its
       codeblock until every slice has cleared; delivery or spill starts only when every
       combine sent has been reported.
     - bank model (``model/bank.m``); bench ``order`` and ``workload``
   * - R5
     - medium
     - Qm 2, Ncb 12,672, E 28,160: position 100 gets 0, +15 and -8; a standard-order model
       gives -1 and the bank, in word-close order, gives 7.
     - Repeated positions are added in the order their words close, rows in row order
       within a beat; the reference model follows that order.
     - bench ``repeat``; ``tests/test_ref.py``
   * - R6
     - high
     - Core reset alone during a FILL at full rate: credits are lost (hang) or returned twice
       (overrun), and the partner keeps a partial codeblock.
     - Each link has an up signal in each direction; credits are zero while either side is
       down, partial transfers are dropped, and a header beat carries codeblock and length.
     - message model; bench ``link`` and ``core_reset``
   * - R7
     - high
     - After one APB write both toggles are 1; presetn alone returns the request toggle to
       0 and the core writes register 0 again.
     - A four-phase request and acknowledge, idle at reset on both sides, reset by both
       resets; held data not reset by presetn.
     - bench ``apb_reset`` and ``core_reset``
   * - R8
     - high
     - rst_n after 100 of 300 beats of COMBINE 5 with the demapper not reset: every later
       codeblock is 200 beats out of step.
     - Replaced by S2 below: input streams carry a first-beat flag and the codeblock in
       ``tuser``; output packets flag their first beat.
     - bench ``core_reset``
   * - R9
     - medium
     - The fakeram's pins are all on its west edge; an unflipped row leaves 16 of 32
       macros without pin access.
     - South row MY, R0, MY, R0 and north row R180, MX, R180, MX, west to east.
     - floorplan check (``scripts/check_floorplan.py``)
   * - R10
     - medium
     - 782 demapper and decoder pins in the band's 64 um fit only 666 at two M4 tracks a
       pin.
     - Demapper pins on M4 and decoder pins on M6, all within the band's height.
     - floorplan check
   * - S1
     - high
     - TRANSMIT A, RELEASE A, receive OPEN B at A's base row while the modulator stalls: the
       OPEN passes and its clear zeroes rows that TRANSMIT A still reads.
     - OPEN and FILL wait while any earlier unfinished descriptor, waiting or running, uses
       one of their rows; the same-codeblock rule counts waiting descriptors too.
     - bench ``order``; message model
   * - S2
     - high
     - A core reset between demapper packets: dropping through the next tlast drops a whole
       good packet, and every later COMBINE takes its successor's LLRs with a correct
       length.
     - ``dm_tuser`` and ``enc_tuser`` carry a first-beat flag and the codeblock. After a
       reset beats are dropped only until a first beat; a packet whose codeblock differs
       from its descriptor is dropped.
     - bench ``core_reset`` (``after_reset`` case) and ``errors``
   * - S3
     - high
     - FILL A then COMBINE A: the last fill write waits in a bank queue, the combine read
       of that word goes first, and the fill write then erases the sum.
     - Slices report landed writes per write slot on ``done_wr``; FILL and transmit OPEN
       finish only when every write is reported.
     - bench ``order`` and ``link``
   * - S4
     - high
     - A slice's total write-back count reaches COMBINE A's total through COMBINE B's
       combines while A's last one still waits, so delivery reads a word without its
       addends.
     - Combine requests carry one of four slots, and ``done_cmb`` reports a count for each
       slot.
     - bench ``workload`` and ``stalls``
   * - S5
     - high
     - A memory-side reset in mid-FILL: the FILL never finishes and every later COMBINE
       waits behind it.
     - An interrupted SPILL restarts from its header; an interrupted FILL ends with
       ``ERROR.fill_cut`` and marks the codeblock invalid, and a COMBINE of an invalid
       codeblock drops its packet.
     - bench ``link``; message model
   * - S6
     - medium
     - BG1, Zc 384, F 448, E 9,984: delivering fillers takes 163 decoder beats for 156
       demapper beats, so the sustained rate is 61.3 LLRs a cycle.
     - Filler positions are not sent to the decoder. The workload uses F 448.
     - bench ``workload``
