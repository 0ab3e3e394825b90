Top placement on the planned band
=================================

We took the top through floorplan, power grid and placement on the slice's abstract, with
the flat netlist of commit ``99611af`` (198,975 cells, see the record "Top cell count by
unit"). The slice's outline is 165.24 x 199.26 um. Run top-place-1 used the abstract of the
slice's first placement and top-place-2 that of ``slice-place-2``, with the same outline and
pins. Six threads throughout.

The planned floorplan
---------------------

With the slice at 199.26 um, the die comes out at 700.06 x 269.46 um (2.60:1). The four
slices stand at y 64.53 um with channels of 7.78 to 7.85 um, over a band of 238 rows
(64.3 um) and under a strip of 16 rows for the link ports. The floorplan and the power grid
were clean, with every shape of both supply nets connected.

The band's rows hold 41,479 um2 and the north strip's 3,022 um2. The cells take 31,857 um2
after the scan flops are swapped in, which is 72% of all rows before any placement padding,
clock tree or repair, against 63% at the slice. The placer closes every region to cells
outside its group, so the four slice port regions (165 x 15.7 um each, 10,397 um2 of rows)
and the north strip serve only their own cells, and the rest of the band has 31,554 um2.

First placement (top-place-1)
-----------------------------

Placement stopped at its second pass, after the scan chains were stitched. By the placer's
count the cells, with their padding for timing-driven placement, took 33,779 um2 of the
31,554 um2 open to them (107%). The tools' own lines are among the log excerpts in
``tools/logs``.

The slice port regions were empty. The floorplan filled the regions before the scan flops
were swapped in, and the swap makes each flop anew, which drops it from its group. So the
ports' 8,894 registers were placed anywhere in the band (slice 0's from y 1 to 67 um, none
under its slice), while their regions kept 10,397 um2 of rows closed. The link strip kept
only the inverters and buffers next to the pins, without their registers. We moved the
filling of the regions after the swap.

Second placement (top-place-2)
------------------------------

With the regions filled, the placement ran through: the slice port regions are 31 to 36%
full, and the rest of the band 98% (the placer's least feasible density 0.977, against the
flow's target of 0.55).

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - figure
     - top-place-1
     - top-place-2
   * - stage reached
     - placement, stopped
     - placement
   * - standard cells (um2)
     - 31,857
     - 34,586
   * - WNS, slow corner (ps)
     - -
     - -1,062.9
   * - TNS (ns)
     - -
     - -903.3
   * - worst hold, ideal clocks (ps)
     - -
     - +12.5
   * - global placement overflow
     - 0.096 (first pass)
     - 0.099

The floorplan check passed on top-place-2 (41 chains, SLVT 17.2%, channels 7.78 to
7.85 um), and so did the early sign-off (below).

Worst setup slack by the unit of the endpoint:

.. list-table::
   :header-rows: 1
   :widths: 20 10 10 60

   * - endpoint
     - slack (ps)
     - failing
     - worst path
   * - ``u_link``
     - -1,063
     - 842
     - ``fill_valid`` to ``fill_data_q``: the registers stand at the south edge of the band
       and their enable comes from the north pin through a tree of buffers
   * - ``u_rx_deliver``
     - -894
     - 564
     - slice 3's ``u_port.cmb_report`` to ``balance``, from the east end of the band to the
       west end in one cycle
   * - ``u_tx_match``
     - -789
     - 1,352
     - slice 0's ``u_port.tr_rsp_pipe`` to ``u_pool.data``, from the west end to the east
       end in one cycle
   * - spill pins
     - -699
     - 168
     - ``u_link.spill_data`` to ``spill_data``: the register stands in the north strip, but
       the buffers that repair put on its output join no region and went to the band
   * - ``u_rx_dematch``
     - -322
     - 4,726
     - ``last_beat`` to ``count_after``; ``count`` to ``plan``
   * - ``u_desc``
     - -294
     - 233
     - ``u_calc.job_bg`` to ``u_calc.remainder``, the row start division
   * - ``u_tx_write``
     - -260
     - 495
     - ``skid_read_index`` to ``enc_tready``
   * - ``fill_credit``, ``fill_up``
     - -256
     - 2
     - the synchronized core reset into ``fill_credit`` through a gate after the last
       register; the path into ``fill_up`` was not read
   * - slice ports
     - -186
     - 161
     - slice 0's ``settled`` to ``fw_pipe``
   * - decoder, modulator and demapper pins
     - -117 to -17
     - 35
     - ``u_rx_deliver.out_soft`` to ``dec_tdata`` -117; ``mod_tvalid`` -34 and
       ``dm_tready`` -17, whose paths were not read

The slices' own input pins met timing (+22 to +47 ps), since each port's registers now
stand under its slice.

Trials with a taller band
-------------------------

To see whether the band's size alone explains the misses, we placed the same netlist in a
band of 84 um (1,068 rows in place of 996, die 700.06 x 288.90 um, 2.42:1) at a placement
density of 0.72, and the flat netlist with inferred clock gates (156,932 cells) in the same
outline. These settings were not committed. Each was run once with the regions empty, as
in top-place-1, and once with them filled.

.. list-table::
   :header-rows: 1
   :widths: 24 19 19 19 19

   * - figure
     - band84-1, empty regions
     - band84-gated-1, empty regions
     - band84-2
     - band84-gated-2
   * - standard cells (um2)
     - 34,372
     - 31,424
     - 35,085
     - 31,496
   * - rows outside regions used
     - 75%
     - 69%
     - 69%
     - 61%
   * - WNS, slow corner (ps)
     - -682.1
     - -465.5
     - -1,649.4
     - -701.2
   * - TNS (ns)
     - -685.1
     - -1,012.6
     - -1,117.4
     - -1,632.2
   * - worst hold, ideal clocks (ps)
     - +10.5
     - -4.6
     - +15.9
     - -6.0
   * - global placement overflow
     - 0.096
     - 0.089
     - 0.100
     - 0.099

All four placed legally, and the floorplan check passed on band84-1. With gating, 6,144
clock gate test enables were joined to ``scan_en``. With the regions filled the worst paths
are again those from the slice ports to the units at the far end of the band: slice 3's
``cmb_report`` to ``u_rx_deliver.balance`` -1,649 ps and slice 0's ``tr_rsp_pipe`` to
``u_tx_match.u_pool.data`` -695 ps. The taller band does not shorten them, since they run
along the band. With the regions empty the port registers drifted towards the middle, and
the worst paths were the link's (-682 ps), inside ``u_desc`` (-287), ``u_rx_dematch``
(-272) and ``u_tx_match`` (-258), and the outputs that are forced low in reset (-304 to
-12 ps).

Early sign-off
--------------

The first early run, on top-place-1's power grid DEF, failed the constraint check on the
32 scan inputs that lead into the slices. In func mode the SDC gives them their shift
budget behind a false path, and no port budget of the sign-off configuration covered scan
ports in that mode. We added that budget (0 to 2.5 ns, as the SDC writes it) to the top's
configuration for func mode. The early runs on that DEF, on band84-1's placed DEF and on
top-place-2's placed DEF (``make signoff-early LEVEL=harq_top``) then gave the early run's
best verdict, partial, with lock, taps, exceptions, constraints and SDC passed. An early
run judges neither slack nor anything after placement.

What we concluded
-----------------

- The planned band holds the present top only at 98% of its open rows, where the placed
  slack is -1,063 ps. We propose to keep the band and bring the top down to the size
  check instead. At 105,000 cells with gating the cells would take about 20,000 um2 with
  scan and padding, 65% of those rows.
- A taller band would not meet timing by itself. An 84 um band (die 700 x 289 um, 2.42:1,
  further from the specification's 2.8:1) was 61 to 75% full in these trials and still
  missed by 465 to 1,649 ps. We made no change to the outline.
- The slice ports' responses and reports reach units at the far end of the band in one
  cycle (about 500 um and more). They need the register stages that the plan gives the
  request side, or the units that read them must sit in the middle.
- The link strip cannot hold a register apart from its hold multiplexer and from the
  buffers that repair adds, which join no region. The fill registers are not in the strip
  at all, since their data pass a multiplexer first. The link's port registers need
  clock gating or RTL without a hold multiplexer, and the strip must take repair buffers.
- The outputs that are forced low in reset are gated after their registers and miss by up
  to 304 ps. They need registers after the gate, or a copy of the reset near each edge.
- ``u_desc``, ``u_rx_dematch``, ``u_tx_match`` and ``u_tx_write`` miss by about 170 to
  330 ps inside the unit in every run without gating, wherever they are placed.

The placement bar of -35 ps was not met in any run. Not run: clock tree, routing and hold
repair. Slack was estimated from placement with ideal clocks.
