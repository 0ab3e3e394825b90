Top size: audit and elaboration scaling
=======================================

The top's constraint audits reach their time-out and its RTL check runs out of memory (runs
top-signoff-5 and top-rtl-1). We measured how both grow with the design, to set the cell
count that the top has to reach. Sign-off was not run. The audits' figures were read from
sign-off's folders and from the records of earlier runs. The RTL check's elaboration was run
by ``scripts/elaborate.sh``, one unit at a time, with one thread, a 12 GB address-space cap
and a 30-minute limit.

Constraint audits
-----------------

The clock, sdc, constrained and exception checks read one audit table a mode. Each table is
written by one OpenROAD session with one thread, at the slow corner only, so a level has two
audits (``func`` and ``shift``), which run side by side. The table has a row for every
non-clock port in each of two passes, one before the exceptions are applied and one after,
so an audit visits each port twice. Before the first visit the session reads the layout,
parasitics and SDC and lists every register data pin, which we call the setup below. The
four checks share the audit's time-out of 60 minutes times ``patience``.

Setup ends when the session writes its constraint dump, and the table's file times give the
end of the run or of the last block written before the time-out. Where the table was read
while it grew (the slice's run of 16:09, sampled every 10 s), the rate of each pass is
measured directly. Elsewhere the seconds per visit include the work between the passes, so
they are upper bounds.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 18 12 26

   * - run
     - mode
     - setup (s)
     - port visits
     - s per visit
     - end
   * - slice, whole run of 10:46 (pass, no record)
     - func
     - 277
     - 1,356 (2 x 678)
     - 0.26
     - 627 s
   * -
     - shift
     - 136
     - 1,356
     - 0.24
     - 465 s
   * - slice-revb-signoff-3
     - func
     - 138
     - 1,356
     - 0.23
     - 454 s
   * -
     - shift
     - 149
     - 1,356
     - 0.23
     - 455 s
   * - slice, whole run of 16:09, sampled (no record)
     - func
     - 284
     - 1,356
     - 0.34 and 0.36
     - 883 s
   * -
     - shift
     - 620
     - 1,356
     - 0.30 and 0.26
     - 1,106 s
   * - top-revb-signoff-1
     - func
     - 472
     - 2,529 of 3,568
     - 2.66
     - time-out, 120 min
   * -
     - shift
     - 443
     - 2,614 of 3,568
     - 2.52
     - time-out, 120 min
   * - top-signoff-4 (record)
     - func
     - -
     - about 1,040 of 3,568
     - about 6.1
     - stopped at 114 min
   * - top-signoff-5 (record)
     - func
     - -
     - 595 of 1,784 ports
     - 4.3 or 17
     - time-out, 180 min

Notes on the rows:

- Run slice-revb-signoff-3 ran alone with 14 jobs, so its audits ran beside the slice's
  other checks. The job count of the run of 10:46 is not known. The run of 16:09 emptied
  that run's folder, and ran beside the top's function checks and our elaborations.
- Revision B's top ran with 12 jobs, beside two layout runs of 4 threads. By the time-out
  each audit had finished its first pass (1,784 ports) and reached port 745 (func, at
  ``dm_tdata[286]``) or 830 (shift) of its second. Its record's figure of 1,186 ports after
  64 minutes was read during the first pass, and gives 2.84 s a visit.
- The tables of revision A's top are no longer on disk. For top-signoff-4 we took its
  86,968 lines, less the 84,886 rows that precede the ports in revision B's table, as
  about 1,040 first-pass ports after 106 minutes past setup. Top-signoff-5 does not say
  which pass its 595 ports were in. The second pass gives 4.3 s a visit and the first 17 s.
  Its rate of 22 ports a minute (2.7 s a port) fits neither count.

In the sampled slice run the visits are far from uniform. About 295 ports, mostly the read
requests and the responses (``rd_*``, ``rsp0_*``, ``rsp1_*``), took about 0.07 s each, and
the others 0.5 to 0.7 s. The time of a visit follows the logic that the port reaches.

How it scales
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 40 18 18 12

   * - figure
     - slice
     - top (revision B)
     - top / slice
   * - ports (clocks aside)
     - 678
     - 1,784
     - 2.6
   * - synthesized cells
     - 39,504
     - 120,411
     - 3.05
   * - placed cells
     - 65,516
     - 197,368
     - 3.0
   * - register data pins listed
     - 35,862
     - 79,093
     - 2.2
   * - timed endpoints
     - 74,934
     - 81,331
     - 1.09
   * - setup (s)
     - 136 to 284 (620 once)
     - 443 to 472
     - 1.6 to 3.5
   * - s per port visit
     - 0.23 to 0.36
     - 2.52 to 2.84
     - 7 to 12

A fixed cost a port would leave the time of a visit unchanged, and a cost in proportion to
the cells would triple it. It grew 7 to 12 times, mode for mode, which is the cell ratio
raised to a power of 1.8 to 2.2. The load of each run moves the figure, so we take a visit's
time as the square of the cell count. An audit therefore takes

.. code-block:: text

   T = setup + 2 P t(N),   setup = 472 s x N / 120,411,   t(N) = t0 x (N / 120,411)^2

with P = 1,784 ports, which the top's interface fixes. The audit grows with the product of
the ports and the square of the cells, not with either alone. At revision B's pace (t0 =
2.66 s) the top's functional audit needs 166 minutes, inside patience 3 but not patience 2.
At top-signoff-4's pace (about 6.1 s) it needs 6.2 hours.

RTL check's elaborator
----------------------

The check reads the RTL with Yosys's built-in read_slang (its options as the check gives
them, slice black-boxed at the top), then flattens and maps to single-bit gates: ``proc``,
``flatten``, ``opt_expr -keepdc``, ``wreduce``, ``alumacc``, ``memory_map``, ``techmap``,
``dfflegalize`` and ``opt_clean``. The script runs the same passes, with Yosys's own
techmap library in place of the check's map file for ``$shiftx`` and ``$pmux``, and the
kit's cells and the memory models as black boxes. It samples resident memory once a second
against the pass that is running. The units ran alone on their default parameters (one
stage a side for ``harq_slice_port``). From ``harq_rx_dematch`` on, other jobs shared the
machine, which lengthens the wall times but not the memory.

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 16 28

   * - unit
     - wall time
     - peak memory
     - gates after mapping
     - result
   * - ``harq_context``
     - 0.1 s
     - 0.04 GB
     - 132
     - done
   * - ``harq_apb``
     - 0.2 s
     - 0.04 GB
     - 2,406
     - done
   * - ``harq_slice_port``
     - 0.4 s
     - 0.05 GB
     - 3,019
     - done
   * - ``harq_tx_write``
     - 0.4 s
     - 0.05 GB
     - 5,346
     - done
   * - ``harq_link``
     - 1.1 s
     - 0.08 GB
     - 18,216
     - done
   * - ``harq_rx_deliver``
     - 1.6 s
     - 0.11 GB
     - 34,944
     - done
   * - ``harq_desc``
     - 2.9 s
     - 0.16 GB
     - 39,100
     - done
   * - ``harq_tx_match``
     - 9.4 s
     - 0.41 GB
     - 148,837
     - done
   * - ``harq_rx_dematch``
     - 5 min 39 s
     - over 12 GB
     - -
     - killed by the cap in ``techmap`` (0.85 GB up to ``alumacc``)
   * - ``harq_top``, slice black-boxed
     - 6 min 41 s
     - over 12 GB
     - -
     - killed by the cap in ``techmap`` (0.97 GB up to ``opt_clean``)

Each killed run ended with ``std::bad_alloc`` at 10.3 to 10.4 GB resident, where the 12 GB
of address space ran out. Every pass up to ``memory_map`` stays under 1 GB for both. The
growth is in ``techmap`` alone, which is where arithmetic cells become gates.

What grows
~~~~~~~~~~

We stopped the dematcher after ``memory_map`` and listed its arithmetic cells by source
line. It holds 1,272 modulo cells, 888 divisions and 768 multiplications, all of 32-bit
operands that are not constant, which ``techmap`` builds as full array dividers and
multipliers. They come from three places in ``rtl/harq_rx_dematch.sv`` (commit ffb7155):

.. list-table::
   :header-rows: 1
   :widths: 24 40 36

   * - lines
     - construct
     - cells
   * - 84, called at 820 and 821
     - ``source_lane`` (``% q`` and ``q * lane``) inside the ``if`` of the deinterleaving
       loop, for each row, lane and mode
     - 768 modulo, 768 multiplications, and 768 ``$bmux`` reads of ``addend``
   * - 102 and 103, called at 322, 346 and 679
     - ``full_count`` (``% q`` and ``/ q``) behind a ``?:`` and in the ``else`` branch of
       the count registers
     - 120 modulo, 120 divisions
   * - 312 to 314
     - the last-beat table (``v / qm_value(i)``, ``v % qm_value(i)``) inside
       ``if (pending.last_count == v)``
     - 384 modulo, 768 divisions

In each case a constant function (``mode_qm``, ``qm_value``, ``mode_phase``) is called
inside a branch of a procedural block. On the path where the branch is not taken, the
reader leaves the function's result undefined, so the divisor is a multiplexer between the
constant and an undefined value. The check's ``opt_expr -keepdc`` keeps undefined values,
so the multiplexer stays and the division is built for any divisor. Synthesis takes the
undefined value as a don't-care and folds these, which is why the top's synthesized count
does not show them.

Two trials confirm it. Without ``-keepdc`` the dematcher still ran into the cap (7 min 23
s). With ``opt_expr -mux_undef -keepdc``, which drops undefined inputs of multiplexers, no
division, modulo or multiplication was left after ``wreduce`` (0.90 GB). The dematcher then
elaborated in 3 min 56 s at 0.86 GB, to 374,368 gates, and the whole top in 4 min 47 s at
1.40 GB, to 632,022 gates. That trial is not the check's pass list, so it shows only where
the memory goes.

Budget
------

**Audits.** With the law above, each audit ends within 180 minutes (patience 3) when

.. code-block:: text

   472 x + 3,568 t0 x^2 <= 10,800 s,   x = N / 120,411

.. list-table::
   :header-rows: 1
   :widths: 44 20 36

   * - pace at the top's size
     - t0 (s)
     - cells for 180 minutes
   * - revision B's audit (top-revb-signoff-1)
     - 2.66
     - 125,500
   * - top-signoff-5, second pass
     - 4.3
     - 99,000
   * - top-signoff-4
     - 6.1
     - 83,500

A linear law in place of the square would give 58,000 at the slowest pace, but the slice and
the top do not support it. The slowest pace comes from line counts of a table that no longer
exists, and it is the one we plan with, because both of revision A's runs were as loaded as
a whole run normally is.

**RTL check.** Its memory does not follow the cell count. With the dematcher's three
constructs as they stand, the check needs more than 12 GB for that unit alone, at any size
of the rest of the top. Once they fold (the trial above), the whole top takes 1.40 GB for
120,411 synthesized cells (about 12 KB a cell), and half the machine, 23.5 GB, would hold
far more than 100,000 cells. The check is then bound by the constructs and not by the count.

**Result.** The top's budget is 83,000 synthesized cells, set by the audits, with the
dematcher's constant functions out of procedural branches (or replaced by constant tables)
so that the RTL check elaborates. This is below the 100,000 that we allow under the size
check's 105,000. At 83,000 cells and 1,784 ports each audit is expected to end in about 3
hours at the slowest pace seen, and in about 80 minutes at revision B's.

The plan (Levels) takes the size check's 100,000 as the budget instead. Revision B's audit ran
on the same netlist as revision A's and is the only pace read directly from a table, while
the slowest pace is inferred from line counts. At 100,000 cells an audit would take about 2
hours at the measured pace and would run past the time-out at the inferred one. The first whole
top run at the new size settles which pace holds.

Not measured
------------

- The audits were not run. Their figures come from three slice runs, one top run whose
  tables are on disk, and two top records. No run measured a visit's time on a quiet
  machine, so the law's power (1.8 to 2.2) carries the load of each run.
- How the audit time depends on the ports' cones rather than the cell count was not
  separated. A top with fewer cells but the same wide buses into the dematcher may save less
  than the law says.
- The elaborations of ``harq_rx_dematch`` and ``harq_top`` were killed by the 12 GB cap, so
  their full memory under the check's passes is known only as more than 12 GB (top-rtl-1 saw
  47.7 GB). The elaborator was not tried with a unit's parameters reduced.
- Whether other units hold the same construct on a smaller scale was not looked for. Each
  of them stays under 0.5 GB.
- ``harq_slice_port`` ran on its default parameters, not on each slice's stage counts.

Dematcher constants folded
--------------------------

The dematcher's divisions, remainders and products by Qm now come from localparam tables
that its constant functions fill at elaboration (commit ``d3aad48``). ``SOURCE_LANE`` holds
the demapper lane of each mode, row and lane with a valid bit, ``FULL_SHARE`` the LLRs of
each mode's row in a full beat, and ``TAIL_QUOTIENT``, ``TAIL_QUOTIENT_UP`` and
``TAIL_REMAINDER`` the quotient and remainder of a last beat's count by each Qm, whose
values the table ``QM`` gives in place of ``qm_value``. ``full_count`` now only combines
``FULL_SHARE`` entries, and its three calls were moved ahead of their branches so that its
row stays a constant. After ``alumacc`` neither the dematcher nor the top holds a division,
modulo or multiplication cell, and no arithmetic cell left is wider than 8 bits.

We ran ``scripts/elaborate.sh`` on commit ``f3ba078`` (run rx-fold-1) and on ``d3aad48``
(run rx-fold-2), each unit alone with one thread and the 12 GB cap, beside other jobs. The
script needs bash, because ``sh`` on this machine does not take its arrays.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - unit
     - run
     - wall time
     - peak memory
     - result
   * - ``harq_rx_dematch``
     - rx-fold-1
     - 7 min 13 s
     - over 12 GB
     - killed by the cap in ``techmap`` (10.38 GB resident)
   * -
     - rx-fold-2
     - 22 s
     - 0.47 GB
     - done, 136,016 gates
   * - ``harq_top``, slice black-boxed
     - rx-fold-1
     - 6 min 50 s
     - over 12 GB
     - killed by the cap in ``techmap`` (10.36 GB resident)
   * -
     - rx-fold-2
     - 51 s
     - 1.14 GB
     - done, 402,295 gates

The flow's synthesis of the top with 4 threads (run top-cut-rx-5) gave 121,803 cells, 39,847
of them registers, as run top-cut-rx-4, and its netlist is the same byte for byte.
Synthesis already took the undefined values as don't-cares, so only the RTL check sees the
change. The unit bench gave the same lines as before, with qm_all's 8-cycle stall still a
listed miss. The bench passed all twelve runs (workload 64.000 and 128.000) and the top's
smoke bench passed both seeds.

The RTL check itself was not run, since sign-off was not run, and the top's equivalence
check was not run because it needs a placed netlist.
