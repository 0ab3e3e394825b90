top-signoff-2
=============

Sign-off of the top's routed database of run top-route-5 (RTL of commit 4a89c0a), as
``signoff run -j 4 signoff/harq_top.toml --only`` every check but the function group,
which CI runs (lock, design, bench, coverage, mutants), and the RTL check, whose elaborator
was killed for memory at 36.6 GB in a first attempt of this run beside CI. The first
attempt was lost when its shell was restarted. This attempt ran beside CI run
``ci-a338ada`` and was stopped after 60 minutes, with the DRC deck, the routing check and
the clock and constraint audits still running.

.. code-block:: text

   OPEN  size         1 of 2 items passed
           fail cells: 1.1921e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
   PASS  placement, structure, grid, equiv, crossings, macros, lvs, parasitics, corners, power, ir
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 3 pins over; worst rebuffer17902/A 0.4109 ns (at most 0.32)
           fail port_buffers: 165 ports meet logic with no buffer or pad between
   OPEN  slack        38 of 42 items passed
           fail setup/func/SS: -0.12362 ns, dm_tvalid to u_rx_dematch.u_input.u_spare_gate.u_gate/ENA;
                990 of 81328 endpoints miss, by 23.71 ns in all
           fail output_setup/func/SS: -0.004155 ns, u_rx_dematch.u_input.in_ready to dm_tready
           fail hold/func/FF: -0.001449 ns, dm_tdata[82] to u_rx_dematch.u_input.spare_data[67]; 12 endpoints
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: harq_slice.sv:439: Assertion failed in ... a_one_rd_response

Against run top-signoff-1, the slices are now drawn in the top's GDS and LVS passes, the
unread inputs and the crossings are listed with their reasons and pass, and the static IR
drop passes again. Sign-off's setup figure, -123.6 ps, is within 4 ps of the flow's own
-120.3 ps.

The gate-level runs still stop at time 0. Sign-off simulates in two states, where the
slice's reset starts at a random or all-ones value, so holding the assertions off while the
reset is unknown did not help. The slew misses and the 165 bare input ports are not yet
diagnosed: the clock tree stage buffers every bare input, so a later repair must undo some
of that. DRC, routing, clocks, sdc, constrained and exceptions gave no result. Each open
item stands in ``signoff/pending``.
