Runs
====

Each run that decided something has a record beside this table. Stage is the last stage
that the run reached. Slack is at the slow corner, in ps, as the stage's own timer reports
it (placement figures use estimated wires, so they are estimates), and hold from the clock
tree on is the worse of the slow and fast corners. Overflow after routing counts the gcell
edges over the global route's reduced capacity. Area is the cell area after the stage,
macros excluded. A dash means the stage does not measure the figure.

.. list-table::
   :header-rows: 1
   :widths: 22 12 10 10 10 10 8 18

   * - run
     - stage
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - slice-place-1
     - placement
     - +20.8
     - 0.0
     - -5.7
     - 0
     - -
     - 9,271
   * - slice-place-2
     - placement
     - +30.3
     - 0.0
     - -5.8
     - 0
     - -
     - 9,234
   * - slice-equiv-1
     - equivalence
     - -
     - -
     - -
     - -
     - -
     - -
   * - slice-cts-1
     - clock tree
     - +0.3
     - 0.0
     - +9.7
     - -
     - -
     - 10,146
   * - slice-route-1
     - final
     - +7.0
     - 0.0
     - +1.6
     - 1,418
     - 0
     - 10,672
   * - slice-route-2
     - final
     - +24.5
     - 0.0
     - +11.0
     - 14
     - 0
     - 10,975
   * - slice-gate-1
     - scan shift and X check
     - -
     - -
     - -
     - -
     - -
     - -
   * - slice-signoff-1
     - sign-off
     - +28.9
     - 0.0
     - +10.0
     - -
     - 0
     - 10,867
   * - slice-signoff-2
     - sign-off
     - +28.9
     - 0.0
     - +10.0
     - -
     - 0
     - 10,867
   * - slice-signoff-3
     - sign-off, pass
     - +28.9
     - 0.0
     - +10.0
     - -
     - 0
     - 10,867
   * - slice-route-3
     - final
     - +13.0
     - 0.0
     - +9.6
     - 10
     - 0
     - 10,733
   * - slice-signoff-4
     - sign-off, record failed
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - top-synth-1
     - synthesis
     - -857.8
     - -6,254.5
     - -
     - -
     - -
     - 28,582
   * - top-cells-units
     - synthesis
     - -633.5
     - -
     - -
     - -
     - -
     - 29,668
   * - top-cells-units-gated
     - synthesis
     - -499.1
     - -
     - -
     - -
     - -
     - 25,972
   * - top-cells-gated
     - synthesis
     - -948.4
     - -
     - -
     - -
     - -
     - 25,480
   * - top-place-1
     - placement, stopped
     - -
     - -
     - -
     - 0.096
     - -
     - 31,857
   * - top-place-2
     - placement
     - -1,062.9
     - -903.3
     - +12.5
     - 0.099
     - -
     - 34,586
   * - top-place-band84-1
     - placement
     - -682.1
     - -685.1
     - +10.5
     - 0.096
     - -
     - 34,372
   * - top-place-band84-gated-1
     - placement
     - -465.5
     - -1,012.6
     - -4.6
     - 0.089
     - -
     - 31,424
   * - top-place-band84-2
     - placement
     - -1,649.4
     - -1,117.4
     - +15.9
     - 0.100
     - -
     - 35,085
   * - top-place-band84-gated-2
     - placement
     - -701.2
     - -1,632.2
     - -6.0
     - 0.099
     - -
     - 31,496
   * - top-synth-2
     - synthesis
     - -1,096.1
     - -6,616.0
     - -
     - -
     - -
     - 26,418
   * - top-place-3
     - placement
     - -850.7
     - -2,499.3
     - not read
     - 0.098
     - -
     - 30,849
   * - top-place-4
     - placement
     - -817.5
     - -1,982.0
     - not read
     - 0.098
     - -
     - 30,920
   * - top-place-4-free
     - placement
     - -608.6
     - -1,370.0
     - -5.8
     - 0.098
     - -
     - 30,719
   * - top-place-5
     - placement
     - -672.6
     - -1,298.9
     - -5.6
     - 0.098
     - -
     - 30,931
   * - top-synth-3
     - synthesis
     - -706.9
     - -4,495.9
     - -
     - -
     - -
     - 26,443
   * - top-place-6
     - placement
     - -801.3
     - -906.8
     - -5.7
     - 0.099
     - -
     - 30,912
   * - top-place-7
     - placement
     - -679.9
     - -844.7
     - -5.7
     - 0.099
     - -
     - 31,012
   * - top-equiv-1
     - equivalence
     - -
     - -
     - -
     - -
     - -
     - -
   * - tx-match-cells-1
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 5,341
   * - top-cut-tx-0
     - synthesis, flat, 120,417 cells
     - -176.9
     - -98.4
     - -
     - -
     - -
     - 21,909
   * - top-cut-tx-7
     - synthesis, flat, 120,042 cells
     - -183.8
     - -238.0
     - -
     - -
     - -
     - 21,837
   * - ci-9cbf2b0
     - top placement, slice final
     - -389.4 (top), +24.5 (slice)
     - -579.0 (top), 0.0 (slice)
     - +11.0 (slice, fast)
     - -
     - 0 (slice)
     - -
   * - top-place-8
     - top placement
     - -389.4
     - -579.0
     - -
     - -
     - -
     - -
   * - top-route-1
     - top global route
     - -193.9
     - -303.8
     - -15.1 (fast)
     - 0 (27,104 tracks over the reduced capacity, all free)
     - -
     - 29,382
   * - top-route-2
     - top detailed route, 1,363 violations
     - -143.4 (global route)
     - -342.7 (global route)
     - +0.5 (fast, global route)
     - 0 (43,815 tracks over the reduced capacity, all free)
     - 1,363
     - 29,449
   * - ci-0d23bd8
     - top global route, slice final
     - -170.5 (top placed), -241.2 (top global route)
     - -60.4 (top placed), -240.9 (top global route)
     - -4.8 (top, fast, global route)
     - 0 (top, 15,418 tracks over the reduced capacity, all free)
     - 0 (slice)
     - 29,232 (top, global route)
   * - ci-8968694
     - top global route, slice final
     - -170.5 (top placed), -241.2 (top global route)
     - -60.4 (top placed), -240.9 (top global route)
     - -4.8 (top, fast, global route)
     - 0 (top, 15,418 tracks over the reduced capacity, all free)
     - 0 (slice)
     - 29,232 (top, global route)
   * - top-route-3
     - top final, GDS
     - -136.2
     - -122.8
     - +4.7 (fast)
     - 0 (9,215 tracks over the reduced capacity, all free)
     - 0
     - 29,675
   * - slice-revb-1
     - revision B sign-off, pass
     - +15.8
     - 0.0
     - +10.7
     - 3
     - 0
     - 10,565
   * - top-revb-place-1
     - revision B top placement
     - -105.7
     - -39.2
     - -
     - -
     - -
     - 25,486
   * - top-route-4
     - top final, GDS
     - -88.4
     - -75.5
     - +6.0 (fast)
     - 0 (10,657 tracks over the reduced capacity, all free)
     - 0
     - 28,354
   * - top-signoff-1
     - top sign-off, stopped
     - -104.2
     - -94.1
     - -
     - -
     - -
     - -
   * - top-route-5
     - top final, GDS
     - -120.3
     - -31.0
     - +0.6 (fast)
     - 0 (2,640 tracks over the reduced capacity, all free)
     - 0
     - 28,819
   * - top-revb-place-2
     - revision B top placement
     - -123.5
     - -2.9
     - -
     - -
     - -
     - -
   * - ci-a338ada
     - CI, top final
     - -120.3
     - -31.0
     - +0.6 (fast)
     - 0
     - 0
     - -
   * - top-signoff-2
     - top sign-off without the function group, stopped
     - -123.6
     - -23.7
     - -1.4 (fast)
     - -
     - -
     - -
   * - slice-signoff-5
     - sign-off, gatesim and record failed
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - slice-signoff-6
     - sign-off, SIGNOFF PASS
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - top-route-6
     - top detailed route, stopped
     - -302.0 (global route)
     - -215.7
     - -
     - 33,919 tracks
     - 2,732
     - -
   * - top-route-7
     - top final, GDS
     - -162.2
     - -117.2
     - +1.3 (fast)
     - 0 (4,117 tracks over the reduced capacity)
     - 0
     - 29,357
   * - top-route-8
     - top detailed route, failed after repair
     - -279.3 (first extraction)
     - -101.4
     - -
     - 0 (7,878 tracks over the reduced capacity)
     - 1,623
     - -
   * - top-revb-route-1
     - top revision B final, GDS
     - -169.6
     - -181.0
     - +1.2 (fast)
     - 0 (5,588 tracks over the reduced capacity)
     - 0
     - -
   * - ci-9b451e6
     - CI, top final
     - -162.2
     - -117.2
     - +1.3 (fast)
     - 0
     - 0
     - -
   * - top-signoff-3
     - top sign-off, stopped by the machine's shutdown
     - -159.7
     - -79.6
     - -5.3 (fast)
     - -
     - -
     - -
   * - top-route-9
     - top final, GDS (branch ``port-paths``)
     - -171.3
     - -66.2
     - -1.6 (fast)
     - 0 (5,064 tracks over the reduced capacity)
     - 0
     - 29,410
   * - top-route-10
     - top detailed route, failed (branch ``accept-path``)
     - -398.8 (first extraction)
     - -129.7
     - -
     - 0 (8,358 tracks over the reduced capacity)
     - 2,769
     - -
   * - slice-signoff-7
     - sign-off, SIGNOFF PASS
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - top-signoff-4
     - top sign-off, stopped in DRC (131 of 437 windows)
     - -159.7
     - -79.6
     - -5.3 (fast)
     - -
     - -
     - -
   * - top-rtl-1
     - top RTL check alone, elaborator killed at 47.7 GB
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-revb-route-2
     - top revision B final, GDS, rebuilt (same figures as top-revb-route-1)
     - -169.6
     - -181.0
     - +1.2 (fast)
     - 0 (5,588 tracks over the reduced capacity)
     - 0
     - -
   * - top-signoff-5
     - top sign-off, SIGNOFF FAIL (DRC passes; audits timed out)
     - -159.7
     - -79.6
     - -5.3 (fast)
     - -
     - 0 (outside stock rules)
     - -
   * - top-revb-partial-1
     - top revision B, DRC and layout checks only (DRC passes)
     - -
     - -
     - -
     - -
     - 0 (outside stock rules)
     - -
   * - slice-revb-signoff-2
     - slice revision B sign-off, every check but the record passes
     - +14.4 (flow)
     - 0.0
     - +12.4 (fast, flow)
     - -
     - 0 (outside stock rules)
     - -
   * - slice-revb-signoff-3
     - slice revision B sign-off, pass
     - +15.8
     - 0.0
     - +10.7 (fast)
     - -
     - 0 (outside stock rules)
     - 10,565
   * - top-revb-route-3
     - top revision B final, GDS, with the layout hook file
     - -148.1
     - -87.4
     - +0.3 (fast)
     - 0 (4,491 tracks over the reduced capacity)
     - 0
     - -
   * - top-revb-se-1
     - top revision B, sign-off's slack and electrical checks alone
     - -144.4
     - -76.8
     - -36.2 (fast)
     - -
     - -
     - -
   * - top-route-11
     - top final, GDS, high placement effort (build A); builds B and C stopped at detailed route
     - -170.0 (placed +3.1)
     - -14.0
     - +5.0 (fast)
     - 0 (5,974 tracks over the reduced capacity)
     - 0
     - -
   * - top-route-12
     - top final, GDS, outputs buffered and the north buffer held (build E); sign-off slack -160.4, hold -14.4 (fast)
     - -163.1
     - -84.6
     - -20.8 (fast)
     - 0 (4,807 tracks over the reduced capacity)
     - 0
     - -
   * - top-revb-signoff-1
     - top revision B whole sign-off, FAIL (IR drop; the rest passes or is listed)
     - -144.4
     - -76.8
     - -36.2 (fast)
     - -
     - 0 (outside stock rules)
     - -
   * - top-route-13
     - top final, GDS, high repair effort with buffered outputs and the held north buffer; three ECO trials (best -169.7)
     - -227.1 (placed +3.1)
     - -19.1
     - +1.0 (fast)
     - 0 (6,442 tracks over the reduced capacity)
     - 0
     - 175,027
   * - top-revb-grid-1
     - top revision B, grid trials, sign-off's IR check alone (VSS 0.85% with the M6 pairs moved)
     - -133.4
     - -52.0
     - +1.3 (fast)
     - -
     - 0
     - -
   * - top-route-14
     - top final, GDS, with the ECO stage; sign-off without audits, RTL, bench: setup -163.9, hold -6.8 (fast)
     - -169.7 (placed +3.1)
     - -14.6
     - +1.1 (fast)
     - 0 (6,442 tracks over the reduced capacity)
     - 0
     - 175,036
   * - top-revb-route-4
     - top revision B final, GDS, with the ECO stage; sign-off without audits, RTL, bench: setup -89.8, hold -5.1 (fast)
     - -85.6 (placed -119.0)
     - -14.6
     - +1.6 (fast)
     - 0 (4,289 tracks over the reduced capacity)
     - 0
     - 170,355
   * - handoff-1
     - hand-off of both levels and revisions from the final databases of runs top-route-14 and top-revb-route-4; no layout change
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-size-1
     - audit times read from sign-off's tables; units elaborated alone under a 12 GB cap, dematcher and top over it
     - -
     - -
     - -
     - -
     - -
     - -
   * - slice-signoff-9
     - sign-off on the GDS streamed without time stamps, SIGNOFF PASS (29 passed, outline goal included)
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - top-cut-rx-1
     - synthesis
     - -231.8
     - -415.7
     - -
     - -
     - -
     - 22,298
   * - top-cut-rx-2
     - synthesis
     - -221.0
     - -409.2
     - -
     - -
     - -
     - 22,211
   * - top-cut-rx-3
     - synthesis
     - -261.0
     - -317.7
     - -
     - -
     - -
     - 22,055
   * - top-cut-rx-4
     - synthesis
     - -342.7
     - -278.0
     - -
     - -
     - -
     - 22,160
   * - rx-fold-1
     - RTL check's passes on the dematcher and the top, before the tables; both killed by the 12 GB cap
     - -
     - -
     - -
     - -
     - -
     - -
   * - rx-fold-2
     - the same with the dematcher's constant tables, dematcher 0.47 GB and top 1.14 GB
     - -
     - -
     - -
     - -
     - -
     - -
   * - top-cut-rx-5
     - synthesis, netlist the same as top-cut-rx-4
     - -342.7
     - -278.0
     - -
     - -
     - -
     - 22,160
   * - top-cut-port-1
     - top synthesis, slice ports with a shared rsp0 register and write chains in one polarity
     - -172.0
     - -191.7
     - -
     - -
     - -
     - 21,884
   * - top-cut-port-2
     - top synthesis, and the APB registers' explicit clock gates
     - -249.4
     - -142.9
     - -
     - -
     - -
     - 21,762
   * - top-cut-port-4
     - top synthesis, and the APB read data register held inverted
     - -182.5
     - -241.3
     - -
     - -
     - -
     - 21,835
   * - ci-0c6a5d4
     - CI, top final, the same layout as run top-route-14
     - -169.7
     - -14.6
     - +1.1 (fast)
     - 0
     - 0
     - 175,036
   * - slice-revb-signoff-4
     - revision B sign-off on the GDS streamed without time stamps, SIGNOFF PASS (30 passed, outline goal included)
     - +15.8
     - 0.0
     - +10.7
     - -
     - 0
     - 10,565
   * - ci-4f53f03
     - CI, top final, the same layout as run top-route-17
     - -59.2
     - -0.76
     - +9.5 (fast)
     - 0
     - 0
     - 174,878
   * - top-route-15
     - top to global route on the new RTL with the old clock tree, stopped at detailed route
     - -107.4 (global route; placed -299.2)
     - -3.1
     - -34.1 (fast, global route)
     - 0 (1,818 tracks over the reduced capacity)
     - -
     - 170,285 (placed)
   * - top-route-16
     - top to global route with the new tree and the deeper relay search, not kept
     - -129.2 (global route; placed -204.0)
     - -6.4
     - -1.5 (fast, global route)
     - 0 (2,457 tracks over the reduced capacity)
     - -
     - 170,334 (placed)
   * - top-route-17
     - top final, GDS, new RTL and new clock tree
     - -59.2 (placed -299.2, global route -69.0)
     - -0.76
     - +9.5 (fast)
     - 0 (2,173 tracks over the reduced capacity)
     - 0
     - 174,878
   * - top-revb-route-5
     - top revision B final, GDS, frozen netlist of run top-route-17
     - -106.3 (placed -343.6, global route -159.4)
     - -31.1
     - +2.2 (fast)
     - 0 (2,868 tracks over the reduced capacity)
     - 0
     - 170,907
   * - slice-signoff-10
     - sign-off on the closure's RTL (bench), SIGNOFF PASS (29 passed)
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - slice-signoff-11
     - sign-off on the RTL repairs (bench), SIGNOFF PASS (28 passed)
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - top-route-18
     - top final, GDS, RTL repairs
     - -75.6 (placed -244.3, global route -93.7)
     - -2.04
     - +5.3 (fast)
     - 0 (2,020 tracks over the reduced capacity)
     - 0
     - 175,255
   * - top-revb-route-6
     - top revision B final, GDS, frozen netlist of run top-route-18
     - -120.0 (placed -179.2, global route -168.1)
     - -21.35
     - +1.7 (fast)
     - 0 (3,491 tracks over the reduced capacity)
     - 0
     - 170,762
   * - slice-revb-signoff-5
     - sign-off of revision B on the RTL repairs (bench), SIGNOFF PASS (29 passed)
     - +15.8
     - 0.0
     - +10.7
     - -
     - 0
     - -
   * - top-route-19
     - top final, GDS, descriptor unit's slot rule of 3c6be14
     - -127.0 (placed -220.9, global route -158.2)
     - -4.07
     - +4.6 (fast)
     - 0 (6,040 tracks over the reduced capacity)
     - 0
     - 174,733
   * - top-revb-route-7
     - top revision B final, GDS, frozen netlist of run top-route-19
     - -109.7 (placed -204.0, global route -149.2)
     - -24.16
     - +4.7 (fast)
     - 0 (5,825 tracks over the reduced capacity)
     - 0
     - 171,060
   * - slice-signoff-12
     - sign-off on the RTL of 2e03bcb (bench), SIGNOFF PASS (28 passed)
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - slice-revb-signoff-6
     - sign-off of revision B on the RTL of 2e03bcb (bench), SIGNOFF PASS (29 passed)
     - +15.8
     - 0.0
     - +10.7
     - -
     - 0
     - -
   * - slice-signoff-13
     - sign-off on the RTL of 1eaa316 (bench), SIGNOFF PASS (28 passed)
     - +22.4
     - 0.0
     - +8.1
     - -
     - 0
     - 10,733
   * - slice-revb-signoff-7
     - sign-off of revision B on the RTL of 1eaa316 (bench), SIGNOFF PASS (29 passed)
     - +15.8
     - 0.0
     - +10.7
     - -
     - 0
     - -
   * - top-route-20
     - top final, GDS, descriptor unit's start rule of e533e81
     - -101.5 (placed -139.5, global route -134.5)
     - -9.23
     - +0.2 (fast)
     - 0 (1,890 tracks over the reduced capacity)
     - 0
     - 174,905
   * - top-revb-route-8
     - top revision B final, GDS, frozen netlist of run top-route-20
     - -127.2 (placed -247.7, global route -194.9)
     - -30.32
     - +0.2 (fast)
     - 0 (2,801 tracks over the reduced capacity)
     - 0
     - 170,538
