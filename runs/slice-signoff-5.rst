slice-signoff-5
===============

A whole sign-off of the slice, as ``signoff run -j 3 signoff/harq_slice.toml``, after the
slice's assertions were made to wait for a first reset in simulation (commit ffde6d4). The
slice's netlist and layout were rebuilt from the scripts and came out identical to those of
run slice-route-3 (same final DEF). The run took 50 minutes. It read the working tree, in
which the top's RTL changed while it ran (commit 4c85a24), so it stands for no single commit
and was repeated as run slice-signoff-6.

It ended::

   FAIL  gatesim      4 of 24 items passed, 2596 s
           fail synth/test=workload: fails from ones: %Error: harq_tx_match.sv:1175: Assertion failed in harq_tb.dut.u_tx_match
   FAIL  record       28 of 31 items passed, 0 s
           fail bench_sent_bits_per_cycle: 128, recorded as 124.73 (within 2.49)
           fail bench_txqm_4_qm10_sent_bits_per_cycle: 128, recorded as 121.91 (within 2.44)
           fail bench_window_end_ns: 3355.6, recorded as 3429.4 (within 68.6)
   SIGNOFF FAIL harq_slice (not signed off): 26 passed; failed: gatesim, record

Both misses came from the top, whose RTL the slice's bench runs around the slice.

- The gate-level runs start the top's RTL from all ones. The rate matcher's check that a
  job's first run is row 0's read the oldest pool record while it was still the entry's
  earlier one, for the cycle after a record is allocated into an empty pool. The logic reads
  that record only for a filled entry, so only the check was wrong. It now reads the record
  only once the entry is filled (commit ada8e32). The RTL bench built with unknown starts
  then passed all 12 runs from all ones and from random values.
- The record held the sent rate of 124.7 bits a cycle from before the rate matcher's two
  landings a cycle, which gave 128. Both levels' bench figures were renewed with ``--only
  bench --record`` (commit 06e695b).

Every other check passed, with the top's slice assertions now waiting for a reset: the top's
gate-level run of ``workload`` from all ones, on the routed netlist of run top-route-5 with
the new slice RTL, ended in ``BENCH PASS`` where run top-signoff-2 stopped at time 0.
