top-revb-signoff-1
==================

The first whole sign-off of revision B's top, ``signoff run -j 12 --record
signoff/harq_top_revb.toml``, on the layout of run top-revb-route-3 (commit a516701's flow)
and the slice of run slice-revb-signoff-3, at patience 2. It took 2 h 49 min of wall time.
Beside it ran layout experiments on branches (runs top-route-11 and
top-route-12, and the grid trial below), at 4 threads each, from its first hour on.

.. code-block:: text

   PASS  lock, structure, placement, design, grid, bench, equiv, coverage, crossings,
         frozen, gatesim, macros, mutants, lvs, parasitics, corners, power, drc, routing,
         levels, goals
   FAIL  ir           1 of 2 items passed
                      fail drop/VSS: 4.7626 % (at most 1.5), 33.3 mV at
                      clkbuf_1_0_0_north_clock28602 (303.588, 270.27)
   OPEN  size         fail cells: 1.2006e+05 cells (at most 1.05e+05)
   OPEN  rtl          error run: read_slang: yosys exited with -9: no output
   OPEN  electrical   fail slew/func/SS: 1 pins over; worst load_slew22697/A 0.3485 ns
                      fail port_buffers: 196 ports meet logic with no buffer or pad between
   OPEN  slack        fail setup/func/SS: -0.14442 ns; 1855 of 81331 endpoints miss
                      fail hold/func/FF: -0.036203 ns, fill_data[246] to
                      u_link.fill_data_port[246]$_DFF_P_/D; 251 endpoints miss
   OPEN  clocks, sdc, constrained, exceptions
                      error run: openroad had not finished after 120 minutes
   SIGNOFF FAIL harq_top_revb (not signed off): 21 passed; failed: ir; open: size, rtl,
         slack, clocks, electrical, sdc, constrained, exceptions

Findings
--------

- **Layout and function.** DRC (437 windows, nothing outside the rules that stock blocks
  break), LVS, the frozen check against revision A's ports, logic and pin order, routing,
  grid, gate-level simulation, bench (64 combined LLRs and 128 sent bits a cycle), coverage
  and mutants pass, as in revision A.
- **IR drop** fails on VSS, a check that revision A passes: 4.76% (33.3 mV) against the
  top's 1.5% share, at the north branch's clock buffers in the top row above the slices.
  Revision B's die ends 5.13 um lower, while its M8 straps keep revision A's pitch and offset.
  Revision A's last VSS strap on M8 lies about 3 um below its north edge. In revision B that
  strap falls outside the die, and the last VSS strap on M8 lies 9 um below the edge, over
  the slices. VDD keeps a strap 6 um below the edge and passes.
  Its open row in ``signoff/pending`` was written while the run went on, after the check had
  reported, so the run counts it as a failure. It is the only check that fails unlisted.
- **Slack and electrical** read as in run top-revb-se-1: -144.4 ps of setup, -36.2 ps of
  hold on fill data inputs at the fast corner, 196 ports without a buffer and one pin over
  the slew limit.
- **Size and RTL** miss as in revision A: 120,060 cells against the size check's 105,000,
  and the RTL check's elaborator is killed by the kernel for memory.
- **Constraint audits** (clocks, sdc, constrained, exceptions) time out after 120 minutes,
  as their open rows expect. The functional mode's audit at the slow corner had written
  its first pass over the ports (1,186 of them after 64 minutes) and none of its second, so
  it would need about four hours at this pace. The tool's message names patience 3 where
  the configuration gives 2 and the time-out was 120 minutes.
- **Levels** passes with the slice's revision B run slice-revb-signoff-3.

Grid trial
----------

On a branch, revision B's M8 straps were moved down by the 5.13 um that its die loses, which
gives its north edge revision A's strap pattern (VSS on M8 from 266.3 to 267.9 um, VDD from
268.9 to 270.5 um, the die ending at 271.1 um). Built with 4 threads, the layout reached
-89.4 ps after the clock tree and -157.1 ps at global route, but the detailed route stopped
with 49 violations (32 shorts and 12 ties, on M7 at y = 270.5 um, where the spill data pins'
access meets the VDD strap's vias). A second trial with the pairs moved up by one strap
width put VSS lower rather than higher and was stopped at placement. The IR check was not
run on either. The fix must put a VSS strap on M8 within the north rows and keep the VDD
strap next to it clear of the pins' access, for example with a strap of its own or a
narrower pitch over the north rows.
