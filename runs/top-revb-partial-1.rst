top-revb-partial-1
==================

Sign-off checks on the top's revision B of run top-revb-route-2, in three runs with
``--only``, each in a folder of its own, beside the tail of revision A's whole run
top-signoff-5. None of them is a sign-off. The whole run of revision B has not been made,
because revision A's whole run took the session, and the slice's revision B has not had its
whole run again on this machine, which the top's level check needs.

.. code-block:: text

   signoff run signoff/harq_top_revb.toml --only drc -j 10                        (top-revb-drc-1)
   PASS  drc          3 of 3 items passed, 3695 s
         note: the deck ran on 437 of the die's 2184 windows; --seed draws others
         note: 388628 markers lie in 17 rules that stock blocks break too, and are not judged

   signoff run signoff/harq_top_revb.toml --only lock,design,size,structure,equiv,frozen,
     placement,macros,grid,routing,ir,lvs,corners -j 6                             (top-revb-layout-1)
   PASS  lock, structure, design, placement, grid, macros, equiv
   FAIL  size         fail cells: 1.2006e+05 cells (at most 1.05e+05), buffers and ties aside

The size check fails as in revision A, since the netlist is revision A's. It reads FAIL and
not OPEN because revision B had no open rows when it ran.

The second run was stopped by our own memory watch at 21:52, when the machine had less than
6 GB free beside revision A's run. A third run of the frozen, routing and IR checks alone
(top-revb-layout-2) was stopped the same way at 22:09, while the power analysis that the IR
check needs was simulating the activity. The frozen, routing, IR, LVS and corner checks of
revision B, and its slack, electrical, parasitics, power, gate-level simulation, crossing,
RTL, audit and level checks, have therefore not run.

What this gives
---------------

The DRC deck passes on revision B's GDS, as it does on revision A's in top-signoff-5. The
lower outline leaves the placement, the power grid and the macros' views clean, and the
routed netlist is still equivalent to the synthesized one. Revision B's timing is known only
from the flow (run top-revb-route-2: -169.6 ps of setup at the slow corner, +1.2 ps of hold
at the fast one) and from flat timing.
