top-route-9
===========

The top from synthesis to its GDS on the RTL of commit 06e695b, with two changes to the flow
on the branch ``port-paths`` (commit 9957192), against run top-route-7. It was built with 4
threads beside the slice's and the top's whole sign-offs. It is not merged, because the
top's whole sign-off of this round (run top-signoff-4) runs on the database of run
top-route-7, and the next whole run should take both together.

Cause
-----

Sign-off found 87 output ports driven by logic with no buffer, and 260 outputs over their
setup budget, worst the spill data (run top-signoff-3). The flow's own final report shows
the cause of the second. The spill data leave their registers through seven hold cells:

.. code-block:: text

   49.8  712.9 v u_link.spill_data_inverted[78]$_DFF_P_/QN (SDFHx1_ASAP7_75t_SL)
   41.7  754.6 v rebuffer19435/Y (BUFx2_ASAP7_75t_L)
   55.8  810.4 v hold77082/Y (BUFx4_ASAP7_75t_R)
   ...
   57.3 1072.2 v hold77088/Y (BUFx2_ASAP7_75t_R)
  -153.7   slack (VIOLATED)

and hold at the same pin is +246.2 ps at the slow corner and +113.7 ps at the fast one. The
setup repair on global routes also mends hold (its log shows four hold passes, 5,399 hold
cells, worst end ``spill_data[57]`` at -77.8 ps), and at that stage the link registers above
the slices are still about 80 ps early. The route stage then brings them back to the mean
with three delay buffers, and the hold cells are no longer needed.

Fix
---

- The clock tree stage buffers every output that logic drives, as it does every input
  (468 outputs).
- After the north branch's delay buffers, the route stage takes the hold cells off the
  link's output paths (23 in this run), and the repair on extracted wires pads them again
  where the corrected clock needs it.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - top-route-7
     - top-route-9
   * - final setup WNS
     - -162.2 ps
     - -171.3 ps
   * - final setup TNS
     - -117.2 ns
     - -66.2 ns
   * - worst output setup
     - -153.7 ps (``spill_data[78]``)
     - -63.7 ps (``dm_tready``)
   * - final hold (fast)
     - +1.3 ps
     - -1.6 ps (``u_link.g_reorder[0].entry_held[18]``)
   * - route violations
     - 0
     - 0

The worst paths are unchanged in kind: the slice ports' combine credits through the
dematcher's accept decision (-171.3 ps), and demapper inputs into the dematcher's input skid
through hold cells. The second is a conflict of budgets and derates rather than a flow
fault. The input budgets count from a register at the mean arrival of about 630 ps, and with
5% derates early and late the reference and the capture register each move by 26 ps (fast)
to 45 ps (slow), with no reconvergence credit between an input's reference pin and its
capture. At the fast corner the capture register comes 63 ps after the reference's early
arrival, so the path needs hold cells that cost more than twice as much at the slow corner.

Not checked: the figures are the flow's own, not sign-off's. Sign-off's slack and
electrical checks were not run on this database.
