top-route-10
============

The three RTL changes of the branch ``timing-next`` (the dematcher's accept decision, the
delivery engine's beat load and the descriptor register trimmed to bits 59:0) on top of the
flow of run top-route-9, on the branch ``accept-path`` (commit adfb85b). The reason for the
RTL change is the worst setup path of sign-off's slack report in run top-signoff-3, from the
slice ports' combine credits through the dematcher's accept decision. Built with 4 threads
beside the top's whole sign-off.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure (slow corner unless named)
     - top-route-9
     - top-route-10
   * - synthesized cells
     - 120,417
     - 122,950
   * - after the clock tree, setup WNS (TNS)
     - -135.7 ps (-13.4 ns)
     - -88.2 ps (-10.0 ns)
   * - global route, setup WNS (TNS)
     - -232.5 ps (-119.7 ns)
     - -683.9 ps (-214.7 ns)
   * - global route, tracks over the reduced capacity
     - 5,064
     - 8,358
   * - detailed route
     - 0 violations
     - 2,769 violations, stopped

As in run top-route-8, the changed RTL gains after the clock tree and loses it at global
route, where the band's west half under slice 0 overflows and the repair on global routes
cannot recover the detours. Most of the router's violations are end-of-line and spacing
faults on M2 and M4 there. The RTL changes stay on their branch until the band's west half
has the routing room for them; the layout picture and the congestion map of this run were
not examined further.
