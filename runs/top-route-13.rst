top-route-13
============

The top built from its committed floorplan (commit b3df723) on a branch, 8 threads, with the
changes of runs top-route-11 and top-route-12 together: high repair effort, a price of 20% of
area for each 1% of period and the closing of ends within reach in every stage of revision
A, every output port buffered at the clock tree stage, and the north branch's clock buffer
held from the repairs except while the route stage puts its delay buffers ahead of it.

Build
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - reference (run top-route-7)
     - this run
   * - placed setup
     - -109.3 ps, TNS -2.1 ns
     - +3.1 ps, TNS 0
   * - after the clock tree
     - -145.1 ps
     - -52.5 ps, TNS -0.3 ns
   * - global route, after its repair
     - -214.8 ps
     - -355.8 ps, TNS -55.3 ns, hold -71.4 ps
   * - tracks over the reduced capacity
     - 4,481
     - 6,442
   * - first detailed route, before the repair on routed wires
     - -172.3 ps, TNS -95.9 ns
     - -163.4 ps, TNS -13.7 ns
   * - final setup
     - -162.2 ps, TNS -117.2 ns
     - -227.1 ps, TNS -19.1 ns
   * - final hold
     - +1.3 ps (fast)
     - +1.0 ps (fast), +9.5 ps (slow)
   * - core port registers against the mean arrival (slow)
     - -25.1 to +44.3 ps
     - -15.5 to +24.2 ps
   * - pins over the slew limit in the final report
     - 0
     - 1 (726.4 ps)

The clock tree stage took 20 minutes at high effort, against about 3 before. The global
route's hold misses are the spill outputs, whose registers run early until the route stage
delays the north branch. The first detailed route is better than the reference's in both
figures. The route stage's repair then added 186 buffers for slew, resized 23 cells for
setup and added 17,112 hold buffers (15,732 in the reference), and once the touched nets were
routed again the worst path had lost 64 ps:

.. code-block:: text

   g_slice[0].u_port.g_east_return[0].g_first.edge_rsp[131] -> g_slice[0].u_port.band_tr_rsp[399]
    103.8   960.7 v rebuffer195767/Y (BUFx3_ASAP7_75t_L)
    268.8  1229.5 v load_slew436326/Y (BUFx3_ASAP7_75t_L)
   -227.1   slack (VIOLATED)

The slow stage is a buffer of the route stage's slew repair (``load_slew436*``), sized for the
net before it was routed again, on a return bus from the slice edge down to the band.

ECO trials
----------

Three ECO scripts were tried on this run's routed database, 6 threads each, each followed by
the final stage's reports:

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ECO
     - final setup
     - final TNS
     - worst pin slew
   * - slew repair, then setup and hold repair at the route stage's margins
     - -322.2 ps
     - -16.6 ns
     - 712.3 ps
   * - slew repair, setup by sizing alone, hold only where it misses
     - -279.5 ps
     - -16.5 ns
     - 757.7 ps
   * - the strongest buffer or inverter on each driver slower than 120 ps on a failing path
       or driving a pin over the slew limit (48 cells), nothing else
     - -169.7 ps
     - -14.6 ns
     - 617.0 ps

The first added 5,001 hold buffers for ends within the 5 ps margin, and its setup repair
was taken back by the repair itself. In the first two, the new slew buffers' nets came out of
the incremental route longer than the repair had timed them. The third changes cells in place
and routes 0 violations, with hold at +1.1 ps (fast). It becomes the top's ECO stage
(``flow/top/eco.tcl``). The remaining worst path goes through the same net, now driven by a
``BUFx12f``, still at 232.9 ps of wire delay. The one slew pin ends another return wire of
the same kind (``load_slew436376``, also a ``BUFx12f`` now, into ``load_slew50411/A``).

The ECO's netlist is equivalent to the RTL (``make top-equiv``, 71 s), and the placement
passes the floorplan check (17.17% SLVT) and sign-off's early run.

Not done on this branch: any sign-off check of the routed layout, and revision B.
