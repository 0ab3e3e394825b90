top-signoff-1
=============

The top's first whole sign-off, ``signoff run -j 3 signoff/harq_top.toml``, on the routed
database of run top-route-3 (RTL of commit 29e1c7d) with the slice of run slice-route-3. It
ran beside eight other place-and-route jobs and was stopped after 106 minutes, while the DRC
deck, the mutation check and the timing audit were still running, so it gave no verdict and
no report.json. Its lines up to then are below.

.. code-block:: text

   OPEN  size         1 of 2 items passed
           fail cells: 1.2419e+05 cells (at most 1.05e+05), buffers and ties aside; 70000 planned
   FAIL  structure    5 of 6 items passed
           fail unread_input: 69 unread inputs not listed under [[allow]] what = "unread_input": apb_penable, desc_data[100], ...
   FAIL  lvs          1 of 3 items passed
           fail gds/cells: 1 cells differ between the GDS and the database: harq_slice is not drawn as in its library
   FAIL  crossings    1 of 2 items passed
           fail unlisted/func: 486 crossings with no [[crossing]] entry
   ERROR rtl          0 of 1 items passed
           error run: read_slang: yosys exited with -9: no output
   FAIL  electrical   6 of 13 items passed
           fail slew/func/SS: 4 pins over; worst load_slew104638/A 0.4832 ns (at most 0.32)
           fail port_buffers: 14 ports meet logic with no buffer or pad between: apb_paddr[0], ...
   OPEN  slack        40 of 42 items passed
           fail setup/func/SS: -0.10422 ns (at least 0); 3387 of 78058 endpoints miss, by 94.06 ns in all
           fail output_setup/func/SS: -0.006277 ns (at least 0), u_rx_deliver.out_soft_n[234] to dec_tdata[350]
   FAIL  gatesim      0 of 24 items passed
           fail synth/test=workload: harq_slice.sv:439: Assertion failed in harq_tb.dut.u_g_slice[0].u_slice.a_one_rd_response
   FAIL  routing      6 of 7 items passed
           fail pending/*: nothing fails under the pending row harq_top:routing: remove the row

Lock, design, placement, grid, equivalence, bench, coverage, macros, parasitics, corners,
power and static IR drop passed. The IR check read the top's own drop within its 1.5%.

Diagnosis and fixes
-------------------

- **LVS.** The top's GDS held each slice as an empty cell. The layout reader takes a relative
  LEF path from the DEF's folder, so it missed the slice's LEF and made a dummy, with only a
  warning. The GDS step now passes absolute paths and fails on a placed macro that comes out
  empty (commit b91ba80, seen to fail on the old paths).
- **Structure.** The descriptor port's bits 60 to 127, which no descriptor uses, and
  ``apb_penable``, since an access is taken in its setup phase, are listed with their reasons.
- **Crossings.** The APB crossing's request and acknowledge, both resets and the held access
  and read data are listed with their schemes and reasons.
- **Gate simulation.** Every run stopped at time 0 on a slice assertion that sampled an
  unknown reset as released. The RTL's concurrent assertions are now held off while their
  reset is unknown.
- **RTL check.** The elaborator was killed (-9) for lack of memory beside the other jobs. It
  was not run alone.
- **Electrical.** The slew misses are buffers on long wires after the detailed route; the
  route stage now repairs slew on the extracted wires (run top-route-4). The 14 port paths
  without a buffer were not looked at further on this database.
- **Routing.** The detailed route is clean, so the open row for it was removed.

The next whole run is top-signoff-2, on the RTL and scripts with these fixes.
