top-route-6
===========

The top on the RTL of commit 4c85a24, which takes every input port off the clock gates'
enables, with a change to the relay boxes: a relay was found through any run of buffers and
inverters in front of its D pin, where the first version looked through one. Stopped in the
detailed route. Built in a scratch folder with 4 to 6 threads.

Why the change was tried
------------------------

On the first placement of this RTL the worst path was slice 3's west return:

.. code-block:: text

   g_slice[3].u_port.g_west_return[0].g_first.edge_rsp[0] -> g_slice[3].u_port.band_dl_rsp[266]   -109.3 ps

``band_dl_rsp[266]`` is the first bit of the second relay stage. It stood at x = 79.8 um,
beside the delivery engine, 675 um from the edge register at x = 754.7 um. The timed global
placement had put two buffers between the edge register's output and that relay's D pin, so
the relay was not taken for one, its chain started at the third stage, and both stages were
placed next to the delivery engine.

What happened
-------------

With the deeper search, 2,189 relays were held in boxes instead of 1,499. The new ones were
the response chains (``band_dl_rsp`` of slices 2 and 3, ``band_tr_rsp`` of slice 0,
``band_sp_rsp`` of slices 0 and 3, 133 bits a stage). The slice port paths left the worst
placed paths, but the design's routing did not survive it:

.. list-table::
   :header-rows: 1

   * - figure
     - relays as before (run top-route-7)
     - deeper relay search
   * - placed setup, slow
     - -109.3 ps, TNS -2.1 ns
     - -91.6 ps, TNS -2.9 ns
   * - global route overflow
     - 4,117 tracks
     - 33,919 tracks
   * - global route wire length
     - 3.24 m
     - 3.72 m
   * - setup on global routes, slow
     - -214.8 ps, TNS -147.6 ns
     - -302.0 ps, TNS -215.7 ns
   * - detailed route
     - 0 violations
     - 2,732 after 8 rounds, stopped

The overflow gathered between x = 150 and 250 um and y = 20 and 80 um, where the new boxes
for slices 0 and 1 stood in the band's crowded west half. The deeper search was taken back,
and the long hop stays open (*Burlap-HARQ plan*, Known weaknesses). Holding only the chains
whose hop would exceed about 250 um, or spreading their boxes wider, are the next tries.
