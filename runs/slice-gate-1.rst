slice-gate-1
============

``make slice-scan-shift`` and ``make slice-xcheck`` simulate the placed netlist of
``slice-place-2`` on the kit's cell models, in four states and without timing. The netlist
is written from the placement database with its scan ports, without taps and end caps
(44,617 cells). Both runs take two threads.

Scan shift
----------

The script traces each chain from ``scan_in[k]`` through the scan flops' SI and QN pins to
``scan_out[k]``, through any buffers or inverters, and finds 8 chains that hold all 17,931
scan flops. 363 of the links between stages pass through buffers that repair added. The
bench then holds ``scan_en`` at 1, leaves every other input unknown and shifts twice the
longest chain at 100 MHz, so each chain is loaded and unloaded with a random pattern.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - chains
     - flops
     - polarity at scan_out
     - result
   * - 0, 1, 3, 4, 6
     - 2,241
     - inverted
     - every output unknown until edge 2,241, then 2,243 bits as expected
   * - 2, 5, 7
     - 2,242
     - as shifted in
     - every output unknown until edge 2,242, then 2,242 bits as expected

The lengths agree with the 2,241 and 2,242 that the stitching reported in ``slice-place-2``.
The check took 5.7 s, of which the trace was 3.0 s and the simulation 2.1 s.

X check
-------

The bench starts the netlist unknown, with every input but the clock and ``scan_en``
unknown for 4 cycles. It then resets the slice for 16 cycles with the request valids low
and the data inputs still unknown, keeps the ports closed for 16 cycles, and sends a
clear, 4 combines, 4 reads of each kind and 2 writes with unknown addends and data. After
they finish it sends them again and resets the slice while they are in flight, then sends
them a third time. Each of the 39 bits of ``cmb_credit``, ``rd_credit``, ``tr_credit``,
``wr_credit``, ``rsp0_valid``, ``rsp1_valid``, ``done_cmb``, ``done_wr`` and
``done_clear`` must be known at every falling edge from the second rising edge with
``rst_n`` low, and a response's tag must be known while its valid is high.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - figure
     - value
   * - control outputs known from
     - edge 6, the second edge of the first reset
   * - unknown control bits after the reset acted
     - 0
   * - requests after each reset
     - 4 responses of each kind, all with unknown data; 4, 4, 4 and 3 credits; 4 combines
       and 2 writes done; 1 clear
   * - requests cut by the second reset
     - no response; 3 credits on each port
   * - time
     - 3.4 s, of which the simulation was 0.9 s

Broken copies
-------------

Each check was run on copies of the netlist that its own case target writes
(``make slice-scan-shift-case``, 13.8 s for both copies, and ``make slice-xcheck-case``,
5.7 s), and each copy failed it.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - copy
     - result
   * - SE of flop 1,121 of chain 0 left open
     - chain 0 unknown or wrong in 1,140 of 2,243 bits from edge 2,241; the other chains pass
   * - SI of the middle flops of chains 0 and 1 swapped
     - the trace finds chain 0 ending at ``scan_out[1]`` and chain 1 at ``scan_out[0]``
   * - the reset input of the AND gate before the ``cmb_credit`` register left open
     - ``cmb_credit`` unknown at edge 6 and again while the combines return credits, and
       ``done_cmb`` unknown as they finish

What was not covered
--------------------

- Timing: cells have no delay, so hold in shift and the clock gates' timing are left to the
  timing checks.
- The capture cycle with ``scan_en`` low between loads, and any test pattern beyond the
  random load and unload.
- The data outputs and ``scan_out`` in the X check, beyond the tags under their valids.
- The top, whose placed netlist is not yet stable. Both scripts take the level and a
  hardened block's netlist as arguments, so the top can be added with the slice's netlist.
