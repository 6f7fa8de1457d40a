Runs
====

Every run that decided something, with its record. Figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% derates and 30 ps setup uncertainty.
Placement runs have ideal clocks and no hold repair, and their overflow is a
global-route estimate. Routed runs are timed with extracted parasitics, with
hold at the fast corner, and their DRC is the router's count.

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - stage
     - outline (um)
     - cells placed
     - cell area (um2)
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
   * - :doc:`slice-trial-s4 <slice_trial>` a
     - 554814d, S = 4, 48-tap interpolator
     - placement
     - 90 x 135
     - 46,534
     - 5,614
     - -73.7
     - -29,323
     - -13.4
     - not run
     - not run
   * - :doc:`slice-trial-s4 <slice_trial>` b
     - 554814d
     - placement
     - 90 x 135
     - 44,019
     - 5,678
     - -39.0
     - -161.3
     - not read
     - not run
     - not run
   * - :doc:`slice-trial-s4 <slice_trial>` c
     - 554814d
     - placement
     - 101.52 x 152.28
     - 44,479
     - 5,701
     - -21.1
     - -163.3
     - -13.2
     - 0
     - not run
   * - :doc:`slice-synth-s4, slice-synth-s2 <samples_per_visit>`
     - 8f058ed at S = 4 and S = 2
     - synthesis
     - 
     - 35,384 and 29,273 (synthesis)
     - 4,571 and 3,894
     - 
     - 
     - 
     - 
     - 
   * - :doc:`slice-trial-s4 <slice_trial>` d, clock tree
     - 8f058ed, S = 4
     - clock tree and repair
     - 96.12 x 144.18
     - 39,952
     - 5,332
     - +0.9
     - 0
     - +15.8
     - not run
     - not run
   * - :doc:`slice-place-s2 <slice_place_s2>` a
     - 07f23a2
     - placement
     - 96.12 x 144.18
     - 29,265
     - 4,141
     - +134.5
     - 0
     - -16.9
     - not run
     - not run
   * - :doc:`slice-place-s2 <slice_place_s2>` b
     - 07f23a2
     - placement
     - 90.72 x 136.08
     - 29,144 (27,679 without taps)
     - 4,136
     - +138.9
     - 0
     - -17.0
     - not run
     - not run
   * - :doc:`top-trial-s2 <top_trial>` c
     - f0be97e, slice ``slice-place-s2`` b
     - placement
     - 443.88 x 294.16
     - 42,566 own (with taps)
     - 5,278
     - -301.4 (own paths)
     - -15,341 (own paths)
     - not meaningful
     - not run
     - not run
   * - :doc:`top-trial-s4 <top_trial>`
     - 554814d, slice stand-in at S = 4
     - placement
     - 441 x 290
     - 45,182 own (with taps)
     - 5,375
     - -321 (own paths)
     - -56,938 (own paths)
     - not meaningful
     - 0
     - not run
   * - :doc:`top-place <top_place>` a
     - 5410026, anchors
     - placement
     - 443.88 x 294.16
     - 
     - 
     - -226.7 (own paths)
     - -13,339 (own paths)
     - not meaningful
     - not run
     - not run
   * - :doc:`top-place <top_place>` d
     - f644ea2
     - placement
     - 443.88 x 294.16
     - 42,192 own (with taps)
     - 5,247
     - -114.6 (own paths, scan ports); register to register met
     - -364 (own paths)
     - not meaningful
     - not run
     - not run
   * - :doc:`top-place <top_place>` e
     - f644ea2, folded chains, repair at placement
     - placement
     - 451.656 x 300.1
     - 42,446 own (with taps)
     - 5,242
     - -3.0 (own paths)
     - -8.2 (own paths)
     - not meaningful
     - not run
     - not run
   * - :doc:`slice-route <slice_route>` d
     - 5410026, first outline
     - ECO, GDS, sign-off
     - 90.72 x 136.08
     - 30,775
     - 4,364
     - +75.4
     - 0
     - +5.7 (FF)
     - 0
     - 0
   * - :doc:`slice-route <slice_route>` e
     - f644ea2, frozen outline
     - ECO, GDS, sign-off
     - 92.664 x 139.05
     - 30,754
     - 4,360
     - +61.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
   * - :doc:`slice-route <slice_route>` r
     - f644ea2, ``make -k -j2 signoff`` from a clean clone of commit 4fd798d
     - ECO, GDS, sign-off
     - 92.664 x 139.05
     - 30,754
     - 4,360
     - +61.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
   * - :doc:`slice-hd <slice_hd>` a
     - f644ea2 with ``eco/hd/rtl.patch`` (commit c04b13c)
     - ECO, GDS, sign-off
     - 92.664 x 139.05
     - 33,190
     - 4,714
     - +78.0
     - 0
     - +4.2 (FF)
     - 0
     - 0
   * - :doc:`top-route <top_route>` a
     - f644ea2, frozen die
     - GDS, sign-off
     - 451.656 x 300.1
     - 51,220 own (with taps)
     - 6,066
     - -158 (sign-off, SS)
     - -2,034 (62 endpoints)
     - -71 (FF, 466 endpoints)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` b
     - f644ea2, frozen die, slice views from the start
     - global route, detailed route stopped
     - 451.656 x 300.1
     - 
     - 
     - -84 (global route, SS)
     - 
     - -22 (global route, SS)
     - 0
     - 18,678 after the fourth pass
   * - :doc:`top-route <top_route>` c
     - f644ea2, run b's tree stage
     - GDS, sign-off
     - 451.656 x 300.1
     - 53,814 own (with taps)
     - 6,252
     - -128 (sign-off, SS)
     - (359 endpoints)
     - -86 (FF, 634 endpoints)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` d
     - f644ea2, clock balance and repair on the global route, finer M8 mesh
     - GDS, sign-off
     - 451.656 x 300.1
     - 56,320 own (with taps)
     - 6,449
     - -152 (sign-off, SS)
     - (129 endpoints)
     - -39 (FF, 64 endpoints)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` d2
     - f644ea2, run d's tree stage, a second repair on the global route
     - GDS, sign-off
     - 451.656 x 300.1
     - 56,422 own (with taps)
     - 6,467
     - -71 (sign-off, SS)
     - (20 endpoints)
     - -41 (FF, 79 endpoints)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` d2 + ECO
     - f644ea2, run d2 with the ECO stage (insertions only)
     - ECO, GDS, sign-off
     - 451.656 x 300.1
     - 57,054 own (with taps)
     - 6,519
     - -43 (sign-off, SS)
     - -484 (26 endpoints)
     - +1.9 (met at SS, TT and FF)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` e
     - f644ea2, tree cut to 60 um wires, far tree, leaf balance, folded chains
     - detailed route; ECO stopped (DRT-1231)
     - 451.656 x 300.1
     - 
     - 
     - -57.8 (ECO's extraction, SS)
     - -342 (22 endpoints)
     - -17.1 (FF, 49 endpoints)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` e4
     - f644ea2, run e with the ECO of commit dfdcd76 (clock step,
       incremental route)
     - ECO, GDS
     - 451.656 x 300.1
     - 
     - 
     - -35.7 (sign-off, SS)
     - -131 (8 endpoints)
     - -3.7 (FF, 1 endpoint)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` e9
     - f644ea2, run e with the ECO of commit d2c928f (3 ps setup margin,
       full route)
     - ECO, GDS
     - 451.656 x 300.1
     - 
     - 
     - -80.3 (ECO's extraction, SS)
     - -561 (9 endpoints)
     - -7.1 (FF, 10 endpoints)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` e10
     - f644ea2, run e with the ECO of commit 05cfb17 (incremental route)
     - ECO, GDS, sign-off
     - 451.656 x 300.1
     - 52,997 own (with taps)
     - 6,213
     - +1.8 (sign-off, SS)
     - 0
     - -3.8 (FF, 1 endpoint)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` e8
     - f644ea2, run e with the ECO of commit 157d8b5 (chain replacement,
       incremental route)
     - ECO; route stopped (DRT-1231)
     - 451.656 x 300.1
     - 
     - 
     - 
     - 
     - 
     - 0
     - 
   * - :doc:`top-route <top_route>` e10p2
     - f644ea2, a second ECO pass on run e10 (commit 05cfb17)
     - ECO; route stopped (DRT-1231), retry left 249 violations
     - 451.656 x 300.1
     - 
     - 
     - +1.8 (before the pass)
     - 0
     - -3.8 (FF, before the pass)
     - 0
     - 249 (router)
   * - :doc:`top-route <top_route>` e10p3
     - f644ea2, the second pass with one free site beside new cells
     - ECO; DRT-1231, then the full route left 249 violations
     - 451.656 x 300.1
     - 
     - 
     - +1.8 (before the pass)
     - 0
     - -3.8 (FF, before the pass)
     - 0
     - 249 (router)
   * - :doc:`top-route <top_route>` f
     - f644ea2, run e's tree, global route of commit c6b6aef (slices 60 ps late)
     - global route; route stopped
     - 451.656 x 300.1
     - 
     - 
     - -22.4 (global route)
     - -45.8
     - -4.1 (FF)
     - 0
     - 
   * - :doc:`top-route <top_route>` f2
     - f644ea2, run e's tree, slices 25 ps early, run e's slice views
     - global route
     - 451.656 x 300.1
     - 
     - 
     - -0.0 (global route, before a full route that was taken out)
     - -0.0
     - +7.1 (FF)
     - 0
     - 
   * - :doc:`top-route <top_route>` f3
     - f644ea2, run e's tree, flow of commit b1ac0fc, ECO of commit 81de665, run r's views
     - ECO, GDS, sign-off
     - 451.656 x 300.1
     - 52,307 own (with taps)
     - 6,156
     - -28.4 (sign-off, SS, 3 endpoints)
     - -54.8
     - -9.1 (FF, 152 endpoints)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` f3g
     - f644ea2, run f3's detailed route, ECO of commit 67b003b
     - ECO, GDS, sign-off
     - 451.656 x 300.1
     - 
     - 5,849 (sign-off)
     - -2.6 (sign-off, SS, 1 endpoint)
     - -2.6
     - +3.8 (FF)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` f3h
     - f644ea2, run f3's detailed route, ECO of commit 3520205
     - ECO, GDS, sign-off
     - 451.656 x 300.1
     - 41,086 placed
     - 5,850 (sign-off)
     - +3.4 (sign-off, SS)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (router and deck)
   * - :doc:`top-hd <top_hd>` a
     - f644ea2 with ``eco/hd/rtl.patch``, functional ECO of commit 2e4b0a6 on run e10
     - functional ECO, proven; not routed
     - 451.656 x 300.1
     - +27, -11 cells
     - 
     - not timed
     - 
     - not timed
     - 
     - 
   * - :doc:`top-hd <top_hd>` b
     - f644ea2 with ``eco/hd/rtl.patch``, functional and timing ECO of commit c31267f on run f3h
     - ECO, GDS, sign-off (fails)
     - 451.656 x 300.1
     - +27, -11 cells, 23 delay cells
     - 
     - -11.6 (sign-off, SS, 7 endpoints)
     - -36.9
     - +3.5 (FF, ECO's reading)
     - 0
     - 0 (router)
   * - :doc:`slice-route <slice_route>` r2
     - clean clone of 3f68133 (``make -k -j2 signoff``)
     - sign-off
     - 92.664 x 139.05
     - 29,254
     - 4,317
     - +61.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
   * - :doc:`top-route <top_route>` r2
     - clean clone of 3f68133 to detailed route; ECO of commit 22cecee (rules of 5d881a7)
     - ECO, GDS; not signed off
     - 451.656 x 300.1
     - 
     - 
     - -22.4 (ECO's extraction, SS, 21 endpoints)
     - -156.5
     - +4.4 (FF, ECO's reading)
     - 0
     - 0 (router)
   * - :doc:`slice-route <slice_route>` r3
     - clean clone of b6f37f6, LEF obstructions over the outline
     - sign-off
     - 92.664 x 139.05
     - 29,254
     - 4,317
     - +61.6
     - 0
     - +5.8 (FF)
     - 0
     - 0
   * - :doc:`slice-hd <slice_hd>` b
     - clean clone of c21eb7e, revision patch
     - sign-off, ``frozen`` passes
     - 92.664 x 139.05
     - 31,690
     - 
     - +78.0
     - 0
     - +4.2 (FF)
     - 0
     - 0
   * - :doc:`top-route <top_route>` g1 to g4
     - global-route stage alone on run r2's tree, commits 3aaefe5 to 4eaf7c4
     - global route
     - 451.656 x 300.1
     - 
     - 
     - -80.6, -113.2, -113.2, 0.0 (flow, sign-off reference)
     - -235.0 to 0.0
     - +3.1 (FF, flow)
     - not read
     - not run
   * - :doc:`top-hd <top_hd>` b, passes 2 and 3
     - second and third timing ECO passes on run b (commit 7d15d23)
     - ECO; not signed off
     - 451.656 x 300.1
     - 
     - 
     - -1.8, then -0.7 (ECO's extraction, SS, 1 endpoint)
     - -0.7
     - +4.9 (FF, ECO's reading)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` r3
     - clean clone (synthesis to tree at c21eb7e, global and detailed route at 4eaf7c4, ECO at e2242b1)
     - sign-off FAIL on port skew (53.4 ps against 50); before the ECO -28.0 ps at SS on 23 endpoints
     - 451.656 x 300.1
     - 
     - 5,919
     - +9.8 (sign-off, SS)
     - 0
     - +5.1 (FF)
     - 0
     - 0
   * - :doc:`top-route <top_route>` r3p
     - run r3's route with the ECO of e6dd0df (port-skew step), same clone
     - sign-off PASS, recorded
     - 451.656 x 300.1
     - 
     - 5,919
     - +9.0 (sign-off, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 0
   * - :doc:`top-hd <top_hd>` c
     - run b with ECO passes 2 to 4, the fourth with the Vt swap (commit e80946a)
     - sign-off: slack, electrical, frozen, drc, lvs pass; macros open
     - 451.656 x 300.1
     - 
     - 5,856
     - +9.8 (sign-off, SS)
     - 0
     - +5.0 (FF)
     - 0
     - 0
   * - :doc:`top-hd <top_hd>` d
     - functional ECO and two timing-ECO passes on run r3p (commit e6dd0df), clean clone
     - sign-off PASS, ``frozen`` passing, recorded
     - 451.656 x 300.1
     - 
     - 5,924
     - +8.8 (sign-off, SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` r3s
     - run r3's route with the ECO of 9b44044 (buffers before slice inputs over 60 ps), clean clone
     - sign-off PASS, recorded; flat timing -2.0 ps on one scan path
     - 451.656 x 300.1
     - 
     - 5,927
     - +7.4 (sign-off, SS)
     - 0
     - +5.2 (FF)
     - 0
     - 0
   * - :doc:`top-route <top_route>` r3t
     - run r3's route with the ECO of 1d01b66 (slice-input buffers clear of the slices, 10 ps more margin at slice inputs), trial outside make
     - first ECO pass stopped in detailed route at 1 violation (43 iterations, 92 minutes)
     - 451.656 x 300.1
     - 
     - not read
     - not read
     - not read
     - not read
     - 0
     - 1 (router)
   * - :doc:`top-route <top_route>` r3u
     - run r3's route with the ECO of 7764dd7 (slice-input buffers on free sites, 10 ps more margin at slice inputs), clean clone
     - sign-off PASS, recorded; flat timing passes (scan +12.5 ps, functional +10.0 ps at SS)
     - 451.656 x 300.1
     - 
     - 5,924
     - +10.0 (sign-off, SS)
     - 0
     - +5.4 (FF)
     - 0
     - 0
   * - :doc:`top-route <top_route>` r3v
     - run r3's route with the ECO of 7649e3b (the setup search takes every endpoint under its limit), clean clone
     - sign-off PASS, recorded; flat timing passes (scan +22.0 ps, functional +8.5 ps at SS)
     - 451.656 x 300.1
     - 
     - 5,923
     - +8.5 (sign-off, SS)
     - 0
     - +4.9 (FF)
     - 0
     - 0
   * - :doc:`top-hd <top_hd>` e
     - functional ECO and two timing-ECO passes on run r3s (commit 9b44044), clean clone
     - sign-off PASS, ``frozen`` passing, recorded; flat timing passes
     - 451.656 x 300.1
     - 
     - 5,931
     - +10.8 (sign-off, SS)
     - 0
     - +5.3 (FF)
     - 0
     - 0 (router)
   * - :doc:`top-hd <top_hd>` f
     - functional ECO and two timing-ECO passes on run r3u (commit 7764dd7), clean clone
     - sign-off PASS, ``frozen`` passing, recorded; flat timing passes (scan +1.1 ps at SS)
     - 451.656 x 300.1
     - 
     - 5,928
     - +7.4 (sign-off, SS)
     - 0
     - +4.7 (FF)
     - 0
     - 0 (router)
   * - :doc:`top-hd <top_hd>` g
     - functional ECO and two timing-ECO passes on run r3v (commit 7649e3b), clean clone
     - sign-off PASS, ``frozen`` passing, recorded; flat timing passes (scan +19.6 ps at SS)
     - 451.656 x 300.1
     - 
     - 5,928
     - +10.8 (sign-off, SS)
     - 0
     - +4.9 (FF)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` r4
     - clean clone from an empty build on a new machine, begun at 255c791 and ended at 106746c
     - sign-off PASS, recorded, release PASS; flat timing passes (scan +33.5 ps, functional +13.0 ps at SS); delivered
     - 451.656 x 300.1
     -
     - 5,922
     - +13.0 (sign-off, SS)
     - 0
     - +5.5 (FF)
     - 0
     - 0 (router)
   * - :doc:`top-route <top_route>` r4g
     - run r4's global-route stage rerun on its tree, same machine and 8 threads
     - does not repeat run r4: the placer's second legalization attempt differs; not routed
     - 451.656 x 300.1
     -
     -
     - +0.3 (global route, SS)
     -
     - +11.5
     - 0 (first global route)
     - not run
   * - :doc:`top-hd <top_hd>` h
     - functional ECO and two timing-ECO passes on run r4 (commit 106746c), clean clone
     - sign-off PASS, ``frozen`` passing, recorded; flat timing passes (scan +28.5 ps at SS); delivered
     - 451.656 x 300.1
     -
     - 5,926
     - +13.6 (sign-off, SS)
     - 0
     - +4.8 (FF)
     - 0
     - 0 (router)

Cell counts include taps and end caps unless stated. The hold figures are
before the clock tree and before hold repair.
