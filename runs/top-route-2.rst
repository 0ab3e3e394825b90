top-route-2
===========

The top's first detailed route (``make top-route``, 6 threads), on the RTL of commit e19867a
with the scripts of commit b0e79fb and the context macros at y = 8.64 um (the setting of
commit d2a2b9f). It ran beside other work and took 38 minutes from the slice's clock tree on,
31 of them in detailed routing.

A first attempt with the macros at y = 8.1 um stopped at once: the router found no access
point for any of the context macros' 224 pins, none of which lay on a track of its layer.

The macro's M4 pins sit 0.06 um above its origin, and at y = 8.1 um none of them lay on the
0.048 um M4 grid. At 8.64 um, which is on that grid and on the rows, every pin has access.

Global route and repairs
------------------------

.. list-table::
   :header-rows: 1

   * - figure
     - top-route-1
     - top-route-2
   * - synthesized cells
     - 128,103
     - 128,103
   * - slow setup after the global route
     - -193.9 ps, TNS -303.8 ns
     - -143.4 ps, TNS -342.7 ns
   * - fast hold after the global route
     - -15.1 ps
     - +0.5 ps
   * - gcell edges over the reduced capacity
     - 27,104 tracks, all free
     - 43,815 tracks, all free

Detailed route
--------------

The router stopped after 16 rounds with 1,363 violations, after falling to 984 on the way.
Most are end-of-line keep-out and spacing faults on M2 and M4 (342 and 240 keep-out, 121 and
77 end-of-line spacing) and 128 shorts on M2. Its worst places, with 16 to 22 faults each,
have more nets than tracks at about x = 103 to 115 um, and the cells under them on the low
layers are mostly clock gates (79 ICGx2 and 7 ICGx1) and 26 scan flops. The router's lines
are among the log excerpts in ``tools/logs``.

The stage then failed in extraction, which keeps no parasitics while the layout has shorts,
so the top has no routed timing and no GDS.

The violations gather in the west of the band, 100 to 120 um from the west edge, where the
receive units meet the demapper and decoder pins, and on the low layers above clock gates.
An ICGx2 has more pins in less width than the flops that it clocks, and the inferred gates
stand in clusters beside their registers. What we would try next, in this order: leave the
clock gates a site of padding (set_placement_padding on the ICG masters) before the detailed
placement, give the west end more room by lowering the band's density there, and take cells
out of the receive units. The first was tried on commit fcf5bbb with one site of padding
on every ICG master at global placement: the global route left 7,092 tracks over the
reduced capacity instead of 43,815, but its slow setup fell to -742.2 ps, and the detailed
route stood at 1,930 violations in round 11, where this run had 1,314. We stopped it there
and kept the flow without padding. The other two have not run. Timing is also far from met (-143 ps after
the global route), so the route would need a second pass in any case.
