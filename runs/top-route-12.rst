top-route-12
============

Two builds of the top from the placement of the committed flow (commit a516701, the
reference of run top-route-11), on a branch, 4 threads each, beside revision B's sign-off.
They take up the output buffers of run top-route-9, whose branch is not in this repository,
to meet sign-off's rule of a buffer between logic and every port (87 outputs fail it in run
top-signoff-5). They are not merged.

- **D**: the clock tree stage puts a ``BUFx2`` on every output port (872), as it does on
  every bare input.
- **E**: as D, with the north branch's clock buffer held from the repairs
  (``set_dont_touch``) from the clock tree stage on, and released by the route stage only to
  insert its delay buffers ahead of it.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure (slow corner unless named)
     - reference
     - D
     - E
   * - after the clock tree
     - -145.1 ps
     - -134.5 ps, TNS -9.4 ns
     - -123.7 ps, TNS -10.9 ns
   * - global route, after its repair
     - -214.8 ps
     - -199.4 ps, TNS -111.2 ns
     - -204.3 ps, TNS -114.5 ns
   * - tracks over the reduced capacity
     - 4,481
     - 3,935
     - 4,807
   * - registers behind the north buffer at the route stage
     - 521
     - 48
     - 521
   * - detailed route
     - 0 violations
     - 0 violations
     - 0 violations
   * - final setup
     - -162.2 ps, TNS -117.2 ns
     - -147.1 ps, TNS -51.6 ns
     - -163.1 ps, TNS -84.6 ns
   * - final hold
     - +1.3 ps (fast)
     - -12.0 ps (fast)
     - -1.1 ps (slow), -20.8 ps (fast)
   * - worst pin slew in the final report
     - within 320 ps
     - 471.8 ps
     - 505.9 ps
   * - core port registers against the mean arrival (slow)
     - -25.1 to +44.3 ps
     - -96.6 to +24.0 ps
     - -33.4 to +34.9 ps

In build D the repairs copied the north buffer as in run top-route-11, so 473 of the 521
link registers took their clock from the band's leaves, and the port registers spread to
-96.6 ps. Holding the buffer (E) kept them together. In both builds the worst hold path at
the fast corner runs from a slice's read response pin into its edge register in the band
(``g_slice[0].u_port.g_east_return[0].g_first.edge_rsp[4]``), which the reference met, and
the final stage finds a pin over the slew limit behind a load buffer.

Sign-off's slack and electrical checks alone were run on build E (``signoff run -j 8 --only
slack,electrical signoff/harq_top.toml`` on the branch, 26 minutes, after revision B's whole
run had ended):

.. code-block:: text

   OPEN  electrical   7 of 13 items passed
         fail slew/func/SS: 16 pins over; worst load_slew32443/A 0.4787 ns (at most 0.32)
   OPEN  slack        37 of 42 items passed
         fail setup/func/SS: -0.16035 ns, u_link.fill_read[0]$_SDFFE_PP0P_/QN to
              g_slice[0].u_port.g_middle_request[0].middle_write_held[10]$_DFF_P_/D;
              2087 of 81331 endpoints miss, by 79.06 ns in all
         fail hold/func/FF: -0.014389 ns, g_slice[0].u_slice/rsp1_data[4] to
              g_slice[0].u_port.g_east_return[0].g_first.edge_rsp[4]$_DFF_P_/D; 39 miss

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - sign-off item
     - top-signoff-5 (reference layout)
     - build E
   * - port buffers
     - 87 ports fail
     - pass
   * - output setup
     - -85.2 ps at 260 of 831 outputs
     - pass
   * - setup, slow corner
     - -159.7 ps, 1,969 ends, 79.6 ns
     - -160.4 ps, 2,087 ends, 79.1 ns
   * - hold, fast corner
     - -5.3 ps on demapper inputs
     - -14.4 ps on slice 0's read responses (39 ends)
   * - pins over the slew limit, slow corner
     - 5 (worst 386 ps)
     - 16 (worst 479 ps)

The output buffers clear the port buffer and output setup misses. Build E is not taken
because it adds hold misses on the slices' read responses and slew misses behind load
buffers. These two stay the next flow change, with a repair of those misses.
