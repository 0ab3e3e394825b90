Design review
=============

The plan was reviewed against the requirements before design work started, and a second
review of the plan followed. Each finding below was shown with a failing case. Rows R1 to
R10 come from the first review and S1 to S6 from the second, and T1 to T8 from a review of
the plan's changes for the top's closure (link rate, credit and ready registers, shared
response register, clock tree, cell budget). Rows P1 to P7 are faults and
decisions that later work on the design found, reviewed in the same way. The table keeps the case, its
severity, what changed in the specification (*Burlap-HARQ plan* and *Burlap-HARQ
interface*), and the test or run that covers it.

Bench runs are named by their ``+test`` plusarg (*Top-level testbench*, Runs), and a run
that fails at present is listed with its cause in ``tb/pending``. Unit benches are in
``tests/unit/`` and the Murphi models in ``model/``. The models check the rules within the
sizes that their constants give. ``make model`` ran the bank model (as of commit c12eadf)
through 9,685,272 states in 174 s, and the message model after the SPILL and FILL order
change of commit da91ff6 through 31,513,122 states in 146 s, both with no error. After the
TRANSMIT start rule of commit b459648 the message model passes at 32,054,130 states in
236 s.

Sign-off's mutation check passes at the top with 26 of 30 mutants caught (RTL of commit
a338ada, CI run of that commit) and catches 49 mutants in the slice, with 3 equivalent, 1 set
aside and one survivor (slice RTL of commit 17b5484), above its bars of 85% and 70%. The
top's check also runs the top's smoke bench as an extra bench, which catches the combine
steering's room count mutant (M4), and the ``qmall`` run has a COMBINE at Qm 10 with E
20,000, whose last row starts past position 16,383, for a mutant of the dematcher's cursor
that the RTL of commit 4238bf4 drew. The top's survivors on commit a338ada are a slice
port's read credit sharing (M2, caught by the port bench), a bank's read count (M3, caught
by the slice bench), the link's clear of ``reading_partial`` in its idle state (M6) and the
reset of the rate matcher's run queue count (M7, caught by the smoke bench). The slice's
survivor is M1. The mutation check runs only the benches at the level's ports, so it still
counts M1 to M3 as survivors, and it has not been run again since M7's case was added. We saw
each new case fail on the mutant and pass on the RTL. For M4 the mutant was the check's own
mutated netlist of the top with the smoke bench. For M1 to M3 and M7 it was the mutant's
change written into a copy of its module outside the repository, in bank 7 alone for M3 and
in bank 5 of the write steering alone for M1. M7's case and M6's proof ran on the RTL of
commit f455bcc, which is unchanged since a338ada.

M6 is equivalent for a memory that keeps the fill link's rules, its minimum down time
included (row P16). ``make link-proof`` proves by k-induction on the link alone, against a
model of such a memory and with the link's other inputs free, that the fill reader's idle
state never holds ``reading_partial``, so the idle term never changes it. The same target
runs a bounded check on a copy of the link whose link-down no longer clears the flag, and
that check must fail on the same property (it does at step 14). Without the memory's rules a
bounded check from reset reaches the idle state with the flag set in 16 cycles, after 9
beats have gone into the 8-beat buffer. The mutation check's proofs leave every input free,
and M6 stays a survivor there. No other survivor was found equivalent.
Figures name the commit of the run that made them.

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
     - bench ``order`` (FILL 7, COMBINE 7, COMBINE 8, and TRANSMITs among transmit OPENs,
       one waiting on its encoder writes), message model ``model/messages.m``, unit bench
       ``desc_tb`` (jobs of each kind in issue order)
   * - R2
     - high
     - TRANSMIT at Qm 1 or 2: two words per cursor cannot cover a read round trip of 7 to
       11 cycles. With Qm 8 and E 16,384 all eight cursors ask one slice in one beat.
     - The cursors share one read pool sized from the worst round trip and from Qm requests
       queued at one port; the delivery engine's buffer follows the same rule.
     - bench ``txqm`` (rate of each TRANSMIT at Qm 1, 2, 8 and 10, with E/Qm 4,096 putting
       every cursor on one bank), unit bench ``tx_match_tb`` (a slice model with the band
       stages and every slice combining at the full rate, all cursors on one slice), unit
       bench ``rx_deliver_tb`` (case ``deliver_rate``). The read pool holds 22 entries for
       a worst round trip of 19 cycles (commit 3382fcb). ``txqm`` sends 124.099 bits a
       cycle over all its TRANSMITs (commit b459648), below 128, and is listed as a
       weakness in the plan. ``deliver_rate`` sends 864 beats in 864 cycles (commit
       a6aa6c4) with 11-cycle reads, and was not run at the farthest slice's 14
   * - R3
     - high
     - BG1, Zc 384, Ncb 25,344, E 11,264: delivering the whole buffer takes 396 beats for
       176 combined, so the combine rate falls to 28 LLRs a cycle.
     - Delivery sends positions 0 up to the furthest combined since OPEN. Rates are stated
       for the datapaths and their workload, with the limit for a long retransmission.
     - bench ``workload`` (its two FIGURE lines, 64.000 and 124.735 at commit b459648
       against the specification's 64 and 128, the sent rate open) and ``retx`` (37.0 LLRs
       a cycle at commit 99611af, the limit for long deliveries)
   * - R4
     - high
     - RELEASE 3, OPEN 12 on the same rows, COMBINE 12 at once: a combine reaches a row
       before the low-priority clear and its sum is then wiped. A delivery read outranks the
       last combine read of a word.
     - Slices report written-back combines and clear done. A receive OPEN holds its
       codeblock until every slice has cleared; delivery or spill starts only when every
       combine sent has been reported.
     - bank model ``model/bank.m`` (with the hold rules kept by its environment, no error
       in 9,685,272 states), message model (the holds), bench ``order`` (RELEASE 42, OPEN
       43 on its rows, COMBINE 43 at once) and ``workload`` (deliveries under transmit load)
   * - R5
     - medium
     - Qm 2, Ncb 12,672, E 28,160: position 100 gets 0, +15 and -8; a standard-order model
       gives -1 and the bank, in word-close order, gives 7.
     - Repeated positions are added in the order their words close, rows in row order
       within a beat; the reference model follows that order.
     - bench ``repeat`` (the review's case and ten COMBINEs with repeats at every Qm), the
       reference model's tests ``tests/test_ref.py``, unit bench ``rx_dematch_tb`` (case
       ``repeat``)
   * - R6
     - high
     - Core reset alone during a FILL at full rate: credits are lost (hang) or returned twice
       (overrun), and the partner keeps a partial codeblock.
     - Each link has an up signal in each direction; credits are zero while either side is
       down, partial transfers are dropped, and a header beat carries codeblock and length.
     - bench ``link`` (memory-side cuts in mid-spill and mid-fill) and ``core_reset`` (a
       SPILL stalled and a FILL part-sent at the reset), unit bench ``link_tb``, message
       model. The model resets only the memory side as ``make model`` runs it, since its
       switch for our side's reset is off
   * - R7
     - high
     - After one APB write both toggles are 1; presetn alone returns the request toggle to
       0 and the core writes register 0 again.
     - A four-phase request and acknowledge, idle at reset on both sides, reset by both
       resets; held data not reset by presetn.
     - bench ``apb_reset`` (``presetn`` alone in each phase of an access, then an access in
       the first cycle) and ``core_reset``, unit bench ``apb_tb``
   * - R8
     - high
     - rst_n after 100 of 300 beats of COMBINE 5 with the demapper not reset: every later
       codeblock is 200 beats out of step.
     - Replaced by S2 below: input streams carry a first-beat flag and the codeblock in
       ``tuser``; output packets flag their first beat.
     - bench ``core_reset`` (case ``after_reset``)
   * - R9
     - medium
     - The fakeram's pins are all on its west edge; an unflipped row leaves 16 of 32
       macros without pin access.
     - South row MY, R0, MY, R0 and north row R180, MX, R180, MX, west to east.
     - floorplan check ``scripts/check_floorplan.py`` on the placed slice, and the same
       check seen to fail on ``tests/cases/floorplan/slice_flipped_macro.def``
   * - R10
     - medium
     - 782 demapper and decoder pins in the band's 64 um fit only 666 at two M4 tracks a
       pin.
     - Demapper pins on M4 and decoder pins on M6, all within the band's height.
     - floorplan check of the top's pin sides and layers, which passes on the placed top
       (runs top-place-2 and top-place-7)
   * - S1
     - high
     - TRANSMIT A, RELEASE A, receive OPEN B at A's base row while the modulator stalls: the
       OPEN passes and its clear zeroes rows that TRANSMIT A still reads.
     - OPEN and FILL wait while any earlier unfinished descriptor, waiting or running, uses
       one of their rows; the same-codeblock rule counts waiting descriptors too.
     - bench ``order`` (TRANSMIT 40, RELEASE 40, OPEN 41 on its rows, issued while the
       TRANSMIT runs), message model (rows held against later OPEN and FILL). No run stalls
       the modulator during this case
   * - S2
     - high
     - A core reset between demapper packets: dropping through the next tlast drops a whole
       good packet, and every later COMBINE takes its successor's LLRs with a correct
       length.
     - ``dm_tuser`` and ``enc_tuser`` carry a first-beat flag and the codeblock. After a
       reset beats are dropped only until a first beat; a packet whose codeblock differs
       from its descriptor is dropped.
     - bench ``core_reset`` (case ``after_reset``, led by packet remainders) and
       ``errors`` (a packet of another codeblock), unit bench ``rx_dematch_tb`` (case
       ``errors``)
   * - S3
     - high
     - FILL A then COMBINE A: the last fill write waits in a bank queue, the combine read
       of that word goes first, and the fill write then erases the sum.
     - Slices report landed writes per write slot on ``done_wr``; FILL and transmit OPEN
       finish only when every write is reported.
     - bench ``order`` (FILL 7 then COMBINE 7, a TRANSMIT waiting on its encoder writes)
       and ``link``, message model
   * - S4
     - high
     - A slice's total write-back count reaches COMBINE A's total through COMBINE B's
       combines while A's last one still waits, so delivery reads a word without its
       addends.
     - Combine requests carry one of four slots, and ``done_cmb`` reports a count for each
       slot.
     - bench ``workload`` and ``stalls``, unit bench ``rx_deliver_tb`` (fails on any read
       before its job's combines are all reported)
   * - S5
     - high
     - A memory-side reset in mid-FILL: the FILL never finishes and every later COMBINE
       waits behind it.
     - An interrupted SPILL restarts from its header; an interrupted FILL ends with
       ``ERROR.fill_cut`` and marks the codeblock invalid, and a COMBINE of an invalid
       codeblock drops its packet.
     - bench ``link`` (a memory-side cut in mid-fill, then a COMBINE dropped with
       ``invalid_cb`` and a complete FILL), unit bench ``link_tb``, message model
   * - S6
     - medium
     - BG1, Zc 384, F 448, E 9,984: delivering fillers takes 163 decoder beats for 156
       demapper beats, so the sustained rate is 61.3 LLRs a cycle.
     - Filler positions are not sent to the decoder. The workload uses F 448.
     - bench ``workload`` (F 448, decoder packets of E values), the reference model's
       test of first-transmission delivery
   * - P1
     - medium
     - BG1, Zc 384, F 440 stored with its fillers. The filler run covers positions 7,240 to
       7,679, so a row's LLRs in one beat can lie on both sides of it. Since fillers are
       not delivered (S6), every decoder beat after the run starts 24 values into a stored
       word and spans three words. Each cursor needs a filler jump and delivery a
       repacker, the largest part of the receive logic in a top already over its cell
       limit (P3).
     - A receive codeblock stores only its ``L = Ncb - F`` values, by index. Cursors wrap
       at L, delivery reads words in order, and a receive transfer carries
       ``W = ceil(L/32)`` words.
     - the reference model's tests (word layout, spill and fill round trip), bench
       ``qmall`` (both base graphs, with fillers), ``workload`` and ``link``, unit bench
       ``rx_dematch_tb``
   * - P2
     - high
     - SPILL A sends its last beat and is taken as finished, RELEASE A and OPEN B on A's
       rows follow, and the memory side drops the link before it has taken A's last
       beats. The memory discards the partial transfer, and A's values are lost (found by
       the message model).
     - A SPILL finishes when its last beat is sent and every spill credit has come back.
       A link drop before that restarts it from its header, and the memory keeps the last
       complete transfer.
     - message model (a SPILL ends with all credits back), bench ``link`` (a cut in
       mid-spill, and a link-down after the last beat of a SPILL whose credits are held,
       sent again in full), unit bench ``link_tb`` (a spill restarted after two cuts)
   * - P3
     - high
     - The top's cell count is far over the specification's limit of 70,000 cells. It is
       estimated at about 160,000, which is also beyond the 110,000 cells that sign-off
       fits in one level.
     - Open. Synthesis gives 198,975 cells (run top-synth-1) and 153,221 with clock gates
       inferred at the top (run top-synth-3, RTL of commit 0616091), 1.46 times the size
       check's 105,000. P1 took out part of the receive logic, and the link, slice ports
       and rate matcher have shrunk since. CI run ``ci-9cbf2b0`` gives 135,841 cells, still over 105,000.
     - sign-off's size check in the top's configuration, of which no run is recorded. The
       run records *Top cell count by unit* and *Clock gates at the top only* count
       the cells
   * - P4
     - medium
     - One calculation unit serves every COMBINE and TRANSMIT, at 29 to 37 cycles from
       acceptance to job (unit bench ``desc_tb``, commits 99611af and ee4f742). At Qm 10 with E about
       4,096 on both streams, two TRANSMITs (64 modulator beats) need about 58 cycles for
       their context reads and calculations, and a COMBINE's 21 cycles of calculation
       between them can leave the modulator idle for up to about 15 cycles in 79.
     - Open. The plan states the bound for one kind (packets of at least about 30 beats at
       Qm 10) and lists the shared case as a weakness with its measured loss, about 15 to
       16 cycles in 79 (run ``short-combines-1``).
     - unit bench ``desc_tb`` measures the latency; bench case ``both_kinds`` (run
       ``retx``) runs 64-beat COMBINEs and 32-beat TRANSMITs back to back and fails below
       102.4 bits a cycle
   * - P5
     - low
     - ``BANKS`` is to be set after the first synthesis so that a slice comes nearest
       58,000 placed instances. With 8 banks the slice places 48,309 (run slice-place-2),
       and a linear estimate from that one count puts 10 banks at about 57,700.
     - 8 kept. With 10 or 12 banks NB is 40 or 48, so every unit that forms an address
       needs a division by NB at each cursor start and a modulo counter at each step, in a
       top already over its cell count (P3). Of the counts whose NB is a power of two, 8
       comes nearest. The store's capacity is unchanged.
     - run record *Banks per slice*. No other bank count was synthesized
   * - P6
     - high
     - FILL A waits on its codeblock and FILL B of another codeblock passes it. The fill
       link carries transfers in issue order, so B takes the transfer that the memory sends
       for A. Likewise a SPILL that passes a waiting SPILL leaves the spill link out of
       issue order. Found by the bench's ``link`` run.
     - SPILL and FILL each keep issue order within their kind, in the descriptor unit and
       in the interface note (Order and hazards). The message model takes the same rule,
       and each of its engines checks that no earlier descriptor of its kind is waiting
       when it takes a job (commit da91ff6).
     - bench ``link`` (a FILL held behind a later SPILL, commit 87eb254, and FILLs two at a
       time on two codeblocks, commit c43a621), unit bench ``desc_tb`` (SPILL and FILL of
       another codeblock behind a waiting SPILL and FILL, which fails when they pass,
       commit ee4f742), message model (no error in 31,513,122 states, and each new check
       seen to fail with its rule taken out)
   * - P7
     - medium
     - TRANSMIT of E 100 at Qm 6. The check that E is a multiple of Qm compared modulo
       2^18 and passed every E, so the block sent a modulator packet for a descriptor that
       the specification rejects. Found by the bench's ``errors`` run.
     - E/Qm is E shifted by the power of two in Qm and multiplied by the inverse of its odd
       part modulo 2^18, and the check no longer wraps. Commit e0b1018 multiplied the
       product back in a wider sum, and since commit ee4f742 the product must be at most
       0x15555 (Qm 6) or 0xCCCC (Qm 10), which holds exactly for a multiple.
     - bench ``errors`` (rejected TRANSMITs of E 100 at Qm 6 and of E 1,002 at Qm 10, the
       second added in commit abba428 so that the run also fails when the check passes
       every E), which passes
   * - P8
     - high
     - Global route of the top with the context macros in the middle of the band. They block
       M2 to M4 over 42 of the band's 64.5 um where the slices' buses cross, and 5,417 nets
       had to cross the middle against 4,345 tracks, so the route could not finish.
       Found by the top's first global route.
     - The macros stand 80 um from the east edge, where the fewest buses cross, and the top
       widened to 717.98 x 276.21 um with 11.40 um channels at the same 2.60:1, which gives
       the band 71.3 um.
     - runs top-route-1 (global route with free tracks on every edge) and ``ci-0d23bd8``
       (step ``grt_top``)
   * - P9
     - high
     - Detailed route with the context macros at y = 8.1 um. Their M4 pins then lie off the
       0.048 um M4 grid, and the router finds access to none of their 224 pins.
       Found by the top's first detailed route.
     - The macros stand at y = 8.64 um, on the M4 grid and on the rows.
     - run top-route-2, in which every pin had access
   * - P10
     - medium
     - Mutation check on the dematcher of commit ecaf2ce. Its loops over 64 lanes inside the
       loops over rows took the check's elaborator past its unroll limit, so the check could
       not read the RTL and failed. Found by CI on commit d2a2b9f.
     - The lane cut masks are written as a shifted mask (commit 8e62a50).
     - CI run ``ci-0d23bd8`` (step ``function_top``)
   * - P11
     - high
     - Detailed route of the top in the widened outline. The tree builder's double spacing on
       the upper half of the clock tree's levels (3,096 nets) put the trunks to the west end
       on the same horizontal layers as the dematcher's buses, and the router's estimate rose
       from no crowded area after placement to 74,618 violations after the tree.
       Found by the top's route (run top-route-3).
     - Double spacing on the root nets alone, a free site beside each clock gate at legal
       placement, and the band's straps ending below the slices.
     - run top-route-3 (0 violations)
   * - P12
     - medium
     - Hold repair on the top's global routes. Their clock estimate put the registers' mean
       arrival 70 ps later than extraction did, and unevenly, so the repair added 20,045 hold
       cells, one of which drove 25 um of wire on the worst setup path.
       Found by the top's route (run top-route-3).
     - Hold is repaired once, on the extracted wires of the detailed route.
     - run top-route-4 (final -136.2 to -88.4 ps, 17,000 fewer inserted cells)
   * - P13
     - high
     - The top's GDS held each slice as an empty cell. The layout reader took the slice's
       relative LEF path from the DEF's folder, missed it and made a dummy, with only a
       warning. Found by sign-off's LVS on the route of run top-route-3.
     - Absolute LEF paths, and the GDS step fails on a placed macro that comes out empty.
     - run top-signoff-1, and the GDS step of every later top final stage
   * - P14
     - medium
     - ``dec_tlast`` and ``mod_tlast`` stayed unknown after reset until the first beat of
       their stream, because their registers had no reset. Found by the top's X check.
     - Both are reset with their valids.
     - ``make top-xcheck`` and its broken-reset case
   * - P15
     - low
     - The top's gate-level simulation stopped at time 0 on the slices' response assertions,
       which sampled an unknown reset as released. Found by sign-off's gate simulation
       (run top-signoff-1).
     - The RTL's concurrent assertions are held off while their reset is unknown as well as
       low. That did not help, since the check's two-state simulator starts the reset at a
       random or all-ones value, so in simulation they now also wait until a reset has been
       seen (commit ffde6d4). No logic changed.
     - the top's gate-level run of ``workload`` from all ones on the routed netlist of run
       top-route-5 (``BENCH PASS``), and sign-off's gatesim check in run top-signoff-3
   * - P16
     - medium
     - The memory drops ``fill_peer_up`` for one cycle as the fill link comes up. The
       receiver sees the drop two register stages late, and the credit it granted before
       then reaches the memory after it is up again. The receiver then grants its full depth
       of 8, the memory holds 9 credits, and its ninth beat goes into the full fill buffer.
       Found by a bounded model check of the link against a memory model.
     - The memory holds ``fill_peer_up`` low for at least 4 cycles each time it falls
       (*Burlap-HARQ interface*, Spill and fill links), so that every credit granted before
       the receiver sees the fall reaches it while it is down. No design change.
     - ``make link-proof`` (k-induction at depth 4 against a memory that keeps the rule,
       which also carries M6's proof, and a bounded check of a memory that is down for 3
       cycles, which must overrun the buffer and does at step 23, on the link of commit
       05b2af3)
   * - P17
     - medium
     - The spill link's mirror of P16: our spill beats pass three register stages, so beats
       sent on credits from before ``spill_peer_up`` fell leave our pins up to 3 cycles
       after it. A memory that is up again by then would take them on top of the depth it
       grants afresh. Found by reasoning from P16; not model-checked.
     - The memory holds ``spill_peer_up`` low for at least 4 cycles as well
       (*Burlap-HARQ interface*, Spill and fill links). No design change.
     - none; a model check of the spill side, as ``make link-proof`` does for the fill side,
       is open
   * - P18
     - high
     - Input ports drove clock gate enables: ``dm_tvalid`` the dematcher's input spare,
       ``dec_tready`` the decoder output register, ``enc_tvalid`` the encoder skid entries.
       After the tree a gate's clock pin stands 150 to 270 ps ahead of its registers and its
       enable has 62 ps of setup, so these missed by up to 120 ps after the port budget.
       Found by the top's final timing (run top-route-5).
     - The spare and the skid entries load whenever they are free, which registers alone
       decide, and never count a beat that did not come. The decoder's output register is
       clocked whenever a beat waits, and ``dec_tready`` selects between the new and the
       held beat (commit 4c85a24).
     - runs top-route-7 and top-signoff-3, whose worst paths hold no port-driven gate
       enable
   * - P19
     - medium
     - On extracted wires the link registers above the slices came 92 ps ahead of the mean
       clock arrival at the slow corner, although the tree stage's estimates had them within
       6 ps. The link's port budgets count from that mean, and sign-off's clock check wants
       port registers within 5% of the period of it. Found by the flow's port register
       report (run top-route-5).
     - The route stage measures the branch on the first extraction and puts delay buffers
       ahead of its branch buffer until it is within half a buffer's delay (commit 514b949).
     - run top-route-7 (three buffers, 79.7 to 8.4 ps; the core's port registers within
       -21.9 and +27.5 ps of the mean)
   * - P20
     - low
     - The rate matcher's check that a job's first run is row 0's read the oldest pool
       record in the cycle after a record is allocated into an empty pool, when it still
       holds the entry's earlier record. From an all-ones start it failed every gate-level
       run of the slice's sign-off, while the logic reads that record only for a filled
       entry. Found by sign-off's gatesim check (run slice-signoff-5).
     - The check reads the record only once the entry is filled (commit ada8e32).
     - run slice-signoff-6 (gatesim 24 of 24), and the RTL bench from all-ones and random
       starts (12 runs each)
   * - P21
     - medium
     - A relay register behind two buffers that the timed global placement had put on its
       D pin was not taken for a relay, so slice 3's west return kept both of its band
       stages beside the delivery engine, 675 um from the edge register (-109.3 ps placed).
       Found by the top's placement (run top-route-6).
     - None yet. Searching through any run of buffers held 690 more relays in boxes, and the
       global route overflow rose from 4,117 to 33,919 tracks, so the search stays as it
       was. Searching only through repeaters that drive nothing else, with the scan inputs
       left out of a chain's end, held 705 more and cut the hops over 250 um from 800 to
       102, but the overflow rose from 8,831 to 44,311 tracks in the band's west half. Boxes
       only for hops over about 250 um are the next try. A search through up to four
       inverters or buffers held 1,560 relays against 1,202 and lost at the global route
       (-129.2 against -69.0 ps, run top-route-16).
     - runs top-route-6, top-clock-1, top-route-16
   * - P22
     - low
     - The top's revision B sign-off configuration lacked the crossings, the unread inputs and
       the smoke bench that revision A's had been given since, and its structure check failed
       on 69 unread inputs. Found by the first sign-off of the top's revision B.
     - Revision B's configuration is revision A's with only the layout files, the frozen
       table and the slices' views changed.
     - the next whole sign-off of the top's revision B
   * - T1
     - high
     - The link rate counts one spilled beat for each beat combined, but a spill carries the
       whole codeblock. BG1 with Zc 384 and F 448 spills 390 beats; at Qm 8 and E 9,216 the
       combine takes 144 cycles, so a 10% block error rate needs 0.27 beats a cycle, 2.2
       times the stated 0.125. Transmit codeblocks kept for retransmission add 0.35 to 0.5.
     - None yet. The rate and the spill reorder buffer (2 words a slice) must be derived
       again from the largest codeblock over the shortest combine, and the interface must
       say whether transmit codeblocks are kept or encoded again.
     - open (plan, Known weaknesses)
   * - T2
     - medium
     - The interface states the link rate with no condition on the peer. At ``FILL_DEPTH``
       1 and a memory that answers in 4 cycles the fill runs at 0.10 beats a cycle, and a
       spill memory of depth 1 with a credit return of 3 cycles holds the spill under
       0.125, while the block behaves as specified.
     - None yet. The rate is to be stated under the peer's conditions (depth, answer time,
       link up throughout) as an average from first to last beat.
     - open (plan, Known weaknesses)
   * - T3
     - medium
     - The top's latency target of 530 ps leaves out the fan-out to about 6,000 clock gates.
       Only one of four placements met it (534, 564, 594 and 573.5 ps), and in run
       top-route-17 the port registers spread from -32.7 to +39.9 ps about their mean,
       beyond the 20 ps aimed at.
     - None yet. The band's latency is to be derived with the gates' fan-out, and the slices'
       pins padded to it or the band held to an insertion delay target, with a check of the
       mean and spread at the clock tree stage.
     - runs top-clock-1, top-route-17
   * - T4
     - high
     - The open measures for the top's size (fill buffer, credit return, polarity, three
       request stages) remove about 6,500 cells, which leaves about 114,400 against the
       budget of 100,000 and the size check's 105,000.
     - None yet. The top's size stays a listed miss. A partition for the receive units
       (the dematcher alone is about 42,500 cells) is the measure large enough to close it,
       and needs its own review.
     - sign-off's size check, pending row ``harq_top:size``
   * - T5
     - low
     - The read round trip table gave slices 1 and 2 a middle round trip of 10 cycles, where
       their stages give 11, and the spill reorder derivation quoted 10 to 12.
     - The table and the derivation now give 11 and 11 to 12.
     - plan, Sizes and depths
   * - T6
     - low
     - The shared first response register starts both return chains, yet slice 0's west
       return is listed with no stage, so either its delivery round trip is 10, not 9, or
       the register is not shared at slice 0. The bench's round trips predate the change.
     - None yet. To be read from the RTL of commit cdd9916 and the tables set to it.
     - open
   * - T7
     - low
     - The plan put the clock entry at x = 371 um in one section and 400 um in another, the
       RTL freeze section did not record the RTL changes after the freeze, and the budget's
       formula read x as a difference.
     - The clock entry is at 400 um (the pin's place in the layout), the freeze section lists
       the later changes with what called for them, and x is a ratio.
     - plan, Clocking, RTL freeze and Levels
   * - T8
     - low
     - If synthesis puts a clock gate in place of the skid register's hold multiplexer,
       ``dec_tready`` drives a gate's enable, which meets the gate's early clock.
     - None yet. The output register is kept ungated (``TOP_GATE_EXCEPT``); the skid
       register is to be checked in the netlist.
     - open
   * - M1
     - low
     - Slice mutant 17 holds bank 5's write room count at its reset value of 2. While
       combines wait in the bank no write is granted, the two write queue entries fill, and
       the third write is still handed on and overwrites the first, so that write never
       lands or is reported.
     - No design change. Case ``writes behind combines``: 12 combines and then 4 writes to
       each bank in turn, with every word read back.
     - unit bench ``slice_tb``, which passes, and which reports requests still open from
       bank 5 on and words read back as 0 with the change
   * - M2
     - low
     - Top mutant 4 sticks ``edge_dl_held == 0`` at 1 in slice 0's port, so every read
       credit that the slice returns goes to spill reads while any are in the slice. The
       credits then no longer go to the two units in turn (*Burlap-HARQ plan*, Units and
       their interfaces), and delivery reads can starve while spill reads wait in the slice.
     - No design change. Phase ``share`` of the port bench: delivery and spill reads always
       offered, the slice model handing on one read every fourth cycle, and each unit must
       take at least a third of the reads.
     - unit bench ``port_tb`` (seeds 1 and 2: 100 delivery and 100 spill reads at every
       slice, 0 and 200 with the change)
   * - M3
     - low
     - Top mutant 12 sticks bit 2 of ``rd_count + rd_push`` at 0 in bank 7 of slice 0. A
       delivery read queue that fills to 4 entries with no grant then computes a next count
       of 0, asks for no permit again and never drains, so the slice hangs.
     - No design change. Case ``reads behind combines in every bank``: a combine, then a
       delivery read and two rate-matcher reads of the same bank, at gaps of 0 to 5 cycles,
       in each bank.
     - unit bench ``slice_tb``, which passes, and which hangs in that case with the change
   * - M4
     - low
     - Top mutant 101 sticks ``bank_pop[1]`` at 0 in ``!bank_pop[b]`` of slice 1's combine
       steering. A hand and a pop in one cycle then lower the room count, which can fall to 1,
       so the bank takes one combine every 4 cycles, where its queue of 3 is sized for one
       every 2 (*Burlap-HARQ plan*, Buffers and queues). Results stay exact.
     - No design change. The top's smoke bench sends COMBINEs at Qm 2, 4 and 8 with E/Qm
       1,024, so that every row closes a word of the same bank in the same beat, and
       requires one demapper beat a cycle from beat 16 on.
     - unit bench ``top_smoke_tb`` (seeds 1 and 2: 112 cycles for beats 16 to 127 at Qm 8,
       117 on the mutated netlist)
   * - M5
     - low
     - Top mutant 105 inverts ``allocate[1]`` as the condition that loads the descriptor
       unit's bad-entry flag of entry 1. The flag then takes the verdict of each descriptor
       inserted into another entry, and a descriptor waiting in entry 1 can take a later
       one's.
     - No design change and no new case.
     - unit bench ``desc_tb``, case ``run_bad_open_waits``
   * - M6
     - low
     - Top mutant 11 of commit a338ada sticks ``read_state == READ_IDLE`` at 0 where it clears
       ``reading_partial`` in the link. Every path into the idle state clears the flag first
       (a link-down or the end of the incoming transfer), so the term changes nothing while
       the fill buffer never overflows. A ninth beat into the full buffer overwrites the
       header at its head, and the reader can then reach the idle state with the flag set.
     - No design change. A proof by k-induction on the link alone that the idle state never
       holds the flag, against a memory that keeps the fill link's rules (row P16).
     - ``make link-proof`` (proved at depth 4 in about 10 s, and its broken copy of the link
       fails at step 14)
   * - M7
     - low
     - Top mutant 22 of commit a338ada removes the reset of the rate matcher's run queue
       count. A core reset with runs in that queue leaves a stale count, which the
       ``core_reset`` run does not reach, since its reset falls when the queue is empty. In
       the new case the count is 2 when ``rst_n`` falls, so the queue reads as full after the
       reset, no run issues, and the TRANSMIT after the reset sends nothing.
     - No design change. Case ``core reset with runs queued`` of the smoke bench: the
       modulator takes 8 beats of a TRANSMIT at Qm 2 with E 8,192 and then stalls for 60
       cycles, ``rst_n`` falls, and a TRANSMIT of the reopened codeblock at Qm 4 with E 4,096
       must come out whole after the reset.
     - unit bench ``top_smoke_tb`` (seeds 1 and 2: 32 modulator beats after the reset, none
       with the change, which fails at the bench's limit of 2,000 cycles)
