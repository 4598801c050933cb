====
Runs
====

One row per run that reached a stage worth recording. Slack is setup at the
slow corner (SS, 0.63 V, 100 C) with 5% derates, 10% on the SRAMs, the
locked uncertainty and ideal clocks until the clock tree is built. Area is
the placed cell area including macros. Hold is not judged before the tree.

``signoff.csv`` holds the main figures of the last whole sign-off run of
each level, written by ``signoff run ... --record``; its record check
compares later runs with it. ``signoff/`` holds short excerpts of the whole
runs, and the PNG files are the layout pictures that ``flow/picture.py``
draws from each level's GDS; ``snr_engine_cd43a85_routed.png`` is the top
laid out again after release 1.6 (signoff-engine-13), ``snr_engine_1_6_routed.png`` the top of
release 1.6 (signoff-engine-12), ``snr_engine_1_5_routed.png`` the ECO's top of release 1.5
(signoff-engine-eco-4), the two named ``_1_4_`` are the layouts of
release 1.4 (commit 1064ce3, signoff-slice-13 and signoff-engine-8, which
the release rebuild reproduced), and ``snr_engine_0ef13bf_routed.png`` the
top of signoff-engine-10. ``drop_maps/`` holds the pictures of static drop that
``scripts/drop_map.py`` draws (``make drop-maps-record``), and
``own_checks.txt`` an excerpt of the project's own checks.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - first-synthesis
     - 0a8f8d4
     - snr_slice
     - synthesis, both lane counts
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,866 (4 lanes)
   * - placed-1
     - 0a8f8d4
     - snr_slice
     - detailed placement
     - +71.7
     - 0
     - not judged
     - not run
     - not run
     - 8,827
   * - placed-1
     - 0a8f8d4
     - snr_engine
     - detailed placement
     - +103.7
     - 0
     - not judged
     - not run
     - not run
     - 65,284
   * - routed-1
     - 016ff90
     - snr_slice
     - GDS
     - +46.0
     - 0
     - +11.1 (FF)
     - 0
     - 0 (router)
     - 9,019
   * - routed-1
     - 016ff90
     - snr_engine
     - GDS
     - +21.5 (sign-off: -31)
     - 0
     - +6.0 (FF)
     - 0
     - 0 (router)
     - not recorded

   * - signoff-slice-1
     - 76524f4
     - snr_slice
     - whole sign-off: FAIL (ir, slack, electrical, mutants, record)
     - +51.3
     - 0
     - -57.5 (capture, SS)
     - 0
     - 0 (sign-off drc)
     - 9,066
   * - slice-closure-1
     - 7f29e8e
     - snr_slice
     - views; sign-off slack, electrical, routing, grid, ir pass; clocks fail (2 pins, 62 ps at TT)
     - +76.0 (sign-off)
     - 0
     - +10.5 (capture, FF)
     - 0
     - 0 (router)
     - not recorded
   * - slice-closure-2
     - 7f29e8e
     - snr_slice
     - views (leaves aimed at 28 ps); not signed off again
     - +37.6
     - 0
     - +9.8 (FF)
     - 0
     - 0 (router)
     - 9,240
   * - engine-closure-1
     - 7f29e8e
     - snr_engine
     - detailed route failed (1,313 violations)
     - +73.1 (before the route's repair)
     - 0
     - -10.0 (FF)
     - 67
     - 1,313 (router)
     - not recorded
   * - engine-closure-2
     - 7f29e8e
     - snr_engine
     - final; sign-off slack and electrical fail, routing passes
     - +10.7 (sign-off: -4.5)
     - 0 (sign-off: -5.8)
     - -60.9 (sign-off: -61.3)
     - 40
     - 0 (router)
     - 65,835
   * - engine-closure-3
     - 7f29e8e
     - snr_engine
     - detailed route failed (34,034 violations, M6 shorts)
     - +34.5 (global route)
     - 0
     - +5.4 (FF, global route)
     - 72
     - 34,034 (router)
     - 65,730
   * - engine-closure-4
     - 7f29e8e
     - snr_engine
     - final; sign-off slack and routing pass, electrical fails (105 slew pins)
     - +35.1 (sign-off: +49.1)
     - 0
     - +5.2 (FF; sign-off: +4.5)
     - 54
     - 0 (router)
     - 65,799
   * - signoff-slice-2
     - 43519ff
     - snr_slice
     - whole sign-off: FAIL (clocks: 14 pins at 75 ps, limit 60, at TT)
     - +41.1 (sign-off)
     - 0
     - +9.6 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 5,845 (cells only)
   * - signoff-slice-3
     - 25c4a8e
     - snr_slice
     - whole sign-off stopped after ir failed (0.54% VDD, 0.56% VSS)
     - not recorded
     - 0
     - not recorded
     - 0
     - not run
     - not recorded
   * - signoff-slice-4
     - 0eb2d68
     - snr_slice
     - whole sign-off: PASS, 27 checks
     - +71.7 (sign-off)
     - 0
     - +7.0 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 9,185 (5,790 cells)
   * - engine-closure-5
     - 93490e4
     - snr_engine
     - final with the ECO stage; sign-off groups: hold capture FF -13.2 ps on 8 endpoints, the rest pass
     - +48.7
     - 0
     - +5.5 (FF)
     - 192
     - 0 (router)
     - 65,630
   * - engine-closure-6
     - 2bf9e0b
     - snr_engine
     - final with the listed hold endpoints; sign-off slack, electrical, clocks, routing, grid and ir pass
     - +48.7
     - 0
     - +5.5 (FF)
     - 192
     - 0 (router)
     - 65,630
   * - signoff-engine-1
     - aed81fa
     - snr_engine
     - whole sign-off: FAIL (drc: 2,665 M4.W.3 markers inside the slices; levels: the slice's run was not in its folder)
     - +57.7 (sign-off)
     - 0
     - +0.6 (capture, FF)
     - 192
     - 2,665 markers (sign-off drc)
     - 65,571 (3,042 cells)
   * - signoff-engine-2
     - a787895
     - snr_engine
     - whole sign-off: OPEN, 28 checks passed, drc open on its pending row
     - +57.7 (sign-off)
     - 0
     - +0.6 (capture, FF)
     - 192
     - 2,665 markers (pending)
     - 65,571 (3,042 cells)
   * - s3-slice-slack
     - c742c83
     - snr_slice
     - sign-off slack only, parasitics from OpenROAD's extraction in the flow: pass
     - +71.7 (sign-off)
     - 0
     - +7.0 (FF)
     - 0
     - not run
     - not recorded
   * - s3-top-slack
     - c742c83
     - snr_engine
     - sign-off slack only, ECO on extracted hold, no endpoint list: pass
     - +29.6 (sign-off)
     - 0
     - +7.1 (capture, FF)
     - 0
     - not run
     - not recorded
   * - drc-slice-seed11, drc-slice-seed12
     - c742c83
     - snr_slice
     - sign-off drc with seeds 11 and 12, 36 of 168 windows each: pass
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 (14,942 and 15,448 stock markers)
     - n/a
   * - drc-top-seed21
     - c742c83
     - snr_engine
     - sign-off drc with seed 21, 180 of 900 windows: open on M4.W.3 alone
     - n/a
     - n/a
     - n/a
     - n/a
     - 5,197 M4.W.3, all over the slices' SRAMs
     - n/a
   * - drc-top-seed22
     - c742c83
     - snr_engine
     - sign-off drc with seed 22, 180 of 900 windows: open on M4.W.3 alone
     - n/a
     - n/a
     - n/a
     - n/a
     - 7,666 M4.W.3, all over the slices' SRAMs
     - n/a
   * - signoff-slice-5
     - 1947334
     - snr_slice
     - first release run, whole sign-off in a fresh clone: PASS, 28 checks
     - +71.7 (sign-off)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sign-off drc)
     - 9,114 (5,790 cells)
   * - signoff-engine-3
     - 1947334
     - snr_engine
     - first release run: FAIL (electrical: 3 pins at up to 348 ps of slew, limit 320, on 245 um nets down the west gap); drc open on its pending row
     - +29.6 (sign-off)
     - 0
     - +7.1 (FF)
     - 0
     - 3,127 M4.W.3 (pending)
     - 65,603 (3,075 cells)
   * - slice-release-1
     - 1947334
     - snr_slice
     - signoff run --release on the slice of the first release run: PASS, 29 checks, recorded figures compared
     - +71.7 (sign-off)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sign-off drc)
     - 9,114 (5,790 cells)
   * - s3-top-eco
     - cda53af
     - snr_engine
     - ECO lifts the three west-gap nets to M6 and M7; sign-off electrical, slack, routing pass
     - +29.6 (sign-off)
     - 0
     - +7.1 (FF)
     - 0
     - 3,127 M4.W.3 (drc, pending)
     - not recorded
   * - signoff-slice-6
     - cda53af
     - snr_slice
     - release 1.0: whole sign-off in a fresh clone: PASS, 28 checks
     - +71.7 (sign-off)
     - 0
     - +7.0 (FF)
     - 0
     - 0 (sign-off drc)
     - 9,114 (5,790 cells)
   * - signoff-engine-4
     - cda53af
     - snr_engine
     - release 1.0: whole sign-off: OPEN, 28 checks passed, drc open on its pending row
     - +29.6 (sign-off)
     - 0
     - +7.1 (shift, capture, FF)
     - 0
     - 3,127 M4.W.3 (pending)
     - 65,603 (3,075 cells)
   * - engine-release-1
     - cda53af
     - snr_engine
     - signoff run --release on the release clone: FAIL, 29 checks passed, drc failed on its pending row (nothing may be open)
     - +29.6 (sign-off)
     - 0
     - +7.1 (FF)
     - 0
     - 3,127 M4.W.3
     - 65,603 (3,075 cells)
   * - signoff-slice-7
     - 6341e2b
     - snr_slice
     - release 1.1: whole sign-off in a fresh clone: OPEN, 27 passed, goals open on the two area targets of 1.1
     - +53.3 (sign-off)
     - 0
     - +7.4 (FF)
     - 0
     - 0 (sign-off drc)
     - 8,954 (5,630 cells)
   * - signoff-engine-5
     - 6341e2b
     - snr_engine
     - release 1.1: whole sign-off: FAIL, 26 passed, goals failed on power (181.2 mW against 178), drc and levels open
     - +62.1 (sign-off)
     - 0
     - +11.4
     - 0
     - 2,651 M4.W.3 (pending)
     - 65,060 (2,531 cells)
   * - s5-slice-gates
     - c3cf7a5
     - snr_slice
     - fifth closure, scratch: whole sign-off with the SRAM clock gates, no --record: FAIL on goals (the pending rows of the two area targets, then met) and record (power 22.4 mW, recorded 35.5); every other check passed
     - +62.4 (sign-off)
     - 0
     - +8.1 (FF)
     - 0
     - 0 (sign-off drc)
     - 8,918 (5,594 cells)
   * - signoff-slice-8
     - 1987080
     - snr_slice
     - release 1.2: whole sign-off in a fresh clone: PASS, 28 checks
     - +62.4 (sign-off)
     - 0
     - +8.1 (FF)
     - 0
     - 0 (sign-off drc)
     - 8,918 (5,594 cells)
   * - signoff-engine-6
     - 1987080
     - snr_engine
     - release 1.2: whole sign-off: OPEN, 28 passed, drc open on its pending row; goals met, power 109.3 mW
     - +36.3 (sign-off)
     - 0
     - +10.1 (FF)
     - 0
     - 3,223 M4.W.3 (pending)
     - 65,024 (2,495 cells)
   * - slice-release-2
     - 1987080
     - snr_slice
     - signoff run --release on the release clone of 1.2: PASS, 29 checks, recorded figures compared
     - +62.4 (sign-off)
     - 0
     - +8.1 (FF)
     - 0
     - 0 (sign-off drc)
     - 8,918 (5,594 cells)
   * - engine-release-2
     - 1987080
     - snr_engine
     - signoff run --release on the release clone of 1.2: FAIL, 29 checks passed, drc failed on its pending row (nothing may be open)
     - +36.3 (sign-off)
     - 0
     - +10.1 (FF)
     - 0
     - 3,223 M4.W.3
     - 65,024 (2,495 cells)
   * - signoff-engine-eco-1
     - 2a80370
     - snr_engine, ECO
     - whole sign-off, FAIL (bench runs, drc, levels, goals, record)
     - +36.4
     - 0.0
     - +10.1
     - 0
     - 3,215
     - 2,521.9
   * - eco-layout-1, -2, -3
     - 22a3679
     - snr_engine, ECO
     - three ECO layouts (record of the functional ECO)
     - +33.0, +33.2, −23.3
     - 0.0, 0.0, −343.9
     - +10.1
     - 0
     - 0 router
     - n/a
   * - signoff-slice-9
     - e7c4618
     - snr_slice
     - release 1.3, whole sign-off, PASS
     - +62.4
     - 0.0
     - +8.1
     - 0
     - 0
     - 5,593.8
   * - signoff-engine-eco-2
     - e7c4618
     - snr_engine, ECO
     - release 1.3, whole sign-off, OPEN (drc, goals)
     - +36.4
     - 0.0
     - +10.1
     - 0
     - 3,215
     - 2,521.9
   * - slice-release-3
     - e7c4618
     - snr_slice
     - release 1.3, --release, PASS
     - +62.4
     - 0.0
     - +8.1
     - 0
     - 0
     - 5,593.8
   * - engine-eco-release-1
     - e7c4618
     - snr_engine, ECO
     - signoff run --release on the release clone of 1.3: FAIL, 29 checks passed, drc and goals failed on their pending rows (nothing may be open)
     - +36.4
     - 0.0
     - +10.1
     - 0
     - 3,215
     - 2,521.9
   * - spares-layout-1
     - 1eb7fec to 297bb4d
     - snr_engine
     - release 1.4, five layouts to detailed routing, each stopped after three to six iterations (record of the first layouts with spare cells)
     - n/a
     - n/a
     - n/a
     - 59 to 370
     - 2,244 to 4,601 in the iteration counts
     - n/a
   * - signoff-slice-10
     - 4303c2d
     - snr_slice
     - release 1.4, first slice with spares, whole sign-off, FAIL (goals: cell area)
     - +43.1
     - 0.0
     - +9.0
     - 0
     - 0
     - 5,669.4
   * - crosstalk-1
     - 4303c2d, top of cbdfb11
     - both, flat
     - crosstalk bound, glitch estimate and exposure (record of the first crosstalk bound)
     - flat -317.7 under the bound
     - n/a
     - top -138.7 under the bound
     - n/a
     - n/a
     - n/a
   * - signoff-slice-11
     - 297bb4d
     - snr_slice
     - release 1.4, whole sign-off, FAIL (ir, goals, record)
     - +52.5
     - 0.0
     - +5.1
     - 0
     - 0
     - 5,657.3
   * - top-route-1
     - 297bb4d
     - snr_engine
     - release 1.4, detailed routing clean after 28 iterations
     - +55.5 (flow)
     - 0.0
     - +11.1 (flow, FF)
     - 246
     - 0
     - 2,498.5
   * - signoff-engine-7
     - 297bb4d
     - snr_engine
     - release 1.4, first top with spares, whole sign-off, FAIL (electrical: 4 slew pins; levels; record), drc OPEN
     - +65.4
     - 0.0
     - +11.1
     - 246
     - 3,085
     - 2,498.5
   * - signoff-slice-12
     - 18be556
     - snr_slice
     - release 1.4, whole sign-off, OPEN (ir, goals, record on their pending rows)
     - +72.9
     - 0.0
     - +4.5
     - 0
     - 0
     - 5,668.6
   * - slice-layouts-2
     - working tree between 18be556 and dee29ee
     - snr_slice
     - release 1.4, ten layouts for the register pick, the drop at macro row ends, the port cells and the placer's seed (record of the second slice layouts with spare cells)
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - 5,642.4 to 5,683.9
   * - signoff-slice-13
     - dee29ee (same DEF and GDS at 1064ce3)
     - snr_slice
     - release 1.4, whole sign-off, FAIL on four pending rows with no failure left under them, since removed; record OPEN on the wire length
     - +63.7
     - 0.0
     - +8.2
     - 0
     - 0
     - 5,651.2
   * - signoff-engine-8
     - 1064ce3
     - snr_engine
     - release 1.4, whole sign-off on the slice of signoff-slice-13, FAIL on three pending rows with no failure left under them (since removed) and on the recorded cell area of 1.2; drc and levels OPEN
     - +57.2
     - 0.0
     - +7.4
     - 0
     - 2,651
     - 2,550.4
   * - crosstalk-2
     - 1064ce3
     - both, flat
     - crosstalk bound, glitch estimate and exposure on the layouts of signoff-slice-13 and signoff-engine-8 (record of the second crosstalk bound)
     - flat -135.0 under the bound
     - n/a
     - flat -37.6 under the bound
     - n/a
     - n/a
     - n/a
   * - signoff-slice-14
     - bc7fd2a, fresh clone
     - snr_slice
     - release rebuild of 1.4, whole sign-off with --record, FAIL on the pending row of the record it wrote again (28 passed), since removed
     - +63.7
     - 0.0
     - +8.2
     - 0
     - 0
     - 5,651.2
   * - signoff-engine-9
     - bc7fd2a, fresh clone
     - snr_engine
     - release rebuild of 1.4, whole sign-off with --record, FAIL on the pending row of the record it wrote again (27 passed), drc and levels OPEN
     - +57.2
     - 0.0
     - +7.4
     - 0
     - 2,651
     - 2,550.4
   * - slice-release-4
     - d7cc17d on the build of bc7fd2a
     - snr_slice
     - release 1.4, signoff run --release, SIGNOFF PASS (29 checks, records compared)
     - +63.7
     - 0.0
     - +8.2
     - 0
     - 0
     - 5,651.2
   * - engine-release-3
     - d7cc17d on the build of bc7fd2a
     - snr_engine
     - release 1.4, signoff run --release after slice-release-4: FAIL, 28 passed, drc failed on its 'tool:' row and levels on its pending row, under which nothing failed any more (removed in f2707c6)
     - +57.2
     - 0.0
     - +7.4
     - 0
     - 2,651
     - 2,550.4
   * - engine-release-4
     - f2707c6 on the build of bc7fd2a
     - snr_engine
     - release 1.4, signoff run --release: FAIL, 29 passed, drc failed on its 'tool:' row alone (nothing may be open in a release run), levels passed
     - +57.2
     - 0.0
     - +7.4
     - 0
     - 2,651
     - 2,550.4
   * - crosstalk-3 layouts A to H
     - after f2707c6, in copies of the tree
     - snr_engine
     - eight top layouts against the crosstalk bound, each to its final layout and the bound (record of the third crosstalk bound)
     - bound -186.5 to -7.5
     - n/a
     - bound -58.8 to -26.3
     - 0
     - n/a
     - n/a
   * - signoff-slice-15
     - cf73bfe (the slice of bc7fd2a)
     - snr_slice
     - whole sign-off of the slice as released, in the working tree: PASS, 29 checks, records compared
     - +63.7
     - 0.0
     - +8.2
     - 0
     - 0
     - 5,651.2
   * - signoff-engine-10
     - 0ef13bf
     - snr_engine
     - top with the ECO stage's sizing under the crosstalk bound and the repairs' port margins, whole sign-off with --record: OPEN, 28 passed, drc open on its 'tool:' row alone, goals 7 of 7
     - +68.2
     - 0.0
     - +7.3
     - 0
     - 2,651
     - 2,607.2
   * - crosstalk-3
     - 0ef13bf
     - both, flat
     - crosstalk bound, glitch estimate and exposure on the layouts of signoff-slice-15 and signoff-engine-10 (record of the third crosstalk bound)
     - top -7.5, flat -68.1 under the bound
     - n/a
     - top -50.9, flat -50.9 under the bound
     - n/a
     - n/a
     - n/a
   * - metal-eco-1
     - c0fbd81
     - snr_engine
     - metal-only ECO of release 1.5 on the top of 1.4: 24 spares, 58 nets routed alone on M2 to M4 and spliced, flow's final timing (record of the metal-only ECO of release 1.5)
     - +56.6
     - 0.0
     - +7.4
     - 0
     - not run
     - 2,550.4
   * - signoff-engine-eco-3
     - 2aba1ea (layout of c0fbd81)
     - snr_engine
     - first whole sign-off of the ECO's top: FAIL, 28 passed, drc on its 'tool:' row, levels (no slice run in that build) and record (rows of release 1.3 under the same name) failed, frozen 20 of 20, goals 12 of 12
     - +56.8
     - 0.0
     - +7.4
     - 0
     - 2,651
     - 2,550.4
   * - own checks, ECO
     - 2aba1ea, drop check at 5201269
     - both, flat
     - own checks on the ECO's top with the slice of 1.4 (make eco-checks): 16 of 16 once the shift-drop check counts the used spare flip-flop as a register; flat setup +57.9 ps (ports), hold +8.2 ps, skew 62.9 / 59.9 / 62.3 ps
     - flat +57.9
     - 0.0
     - flat +8.2
     - n/a
     - n/a
     - n/a
   * - crosstalk, ECO
     - 2aba1ea
     - both, flat
     - crosstalk bound, glitch estimate and exposure on the ECO's top (make eco-crosstalk)
     - top -97.6, flat -135.0 under the bound
     - n/a
     - top -37.9 (SS), -32.4 (FF) under the bound
     - n/a
     - n/a
     - n/a
   * - signoff-slice-16
     - 6e1f914, release rebuild
     - snr_slice
     - release 1.5, make signoff from a fresh clone: the slice of 1.4, whole sign-off with --record: PASS, 28 checks
     - +63.7
     - 0.0
     - +8.2
     - 0
     - 0
     - 5,651.2
   * - signoff-engine-eco-4
     - 6e1f914, release rebuild
     - snr_engine
     - release 1.5, the ECO's top, whole sign-off with --record: OPEN on its DRC 'tool:' row alone, 29 passed, frozen 20 of 20, levels, goals 12 of 12
     - +56.8
     - 0.0
     - +7.4
     - 0
     - 2,651
     - 2,550.4
   * - slice-release-5
     - 6e1f914, release rebuild
     - snr_slice
     - release 1.5, signoff run --release: PASS, 29 checks, record 29 of 29
     - +63.7
     - 0.0
     - +8.2
     - 0
     - 0
     - 5,651.2
   * - engine-eco-release-2
     - 6e1f914, release rebuild
     - snr_engine
     - release 1.5, signoff run --release on the ECO's configuration after slice-release-5: FAIL, 30 passed, drc failed on its 'tool:' row alone, levels, goals and record passed
     - +56.8
     - 0.0
     - +7.4
     - 0
     - 2,651
     - 2,550.4
   * - slice-layout-1.6a
     - 9a3b8b6
     - snr_slice
     - detailed routing: 302 violations at the wheel's pins; outline derived from the netlist, 134.784 x 113.13 um
     - +34.5 (flow)
     - 0
     - not judged
     - 0
     - 302
     - n/a
   * - slice-layout-1.6b
     - 9a3b8b6 with 2 and 3 um more room at the wheel's pins
     - snr_slice
     - detailed routing: 315 and 340 violations at the same pins
     - not judged
     - not judged
     - not judged
     - 0
     - 315, 340
     - n/a
   * - slice-quick-1.6
     - f6bc278
     - snr_slice
     - routed on the frozen outline; signoff --only placement,size,slack,goals: 4 passed
     - +34.6
     - 0.0
     - +8.0
     - 0
     - 0
     - 5,631.3
   * - engine-slack-1.6
     - 0c30d9e
     - snr_engine
     - routed; signoff --only slack: setup +25.5 ps against the +25 ps goal, partial_ready into the arbiter's output word
     - +25.5
     - 0.0
     - +7.3
     - 0
     - 0
     - not run
   * - signoff-slice-17
     - 59e1feb
     - snr_slice
     - make signoff: SIGNOFF PASS, 28 checks, on the RTL text of that commit
     - +34.6
     - 0.0
     - +8.0
     - 0
     - 0
     - 5,631.3
   * - signoff-engine-11
     - 59e1feb
     - snr_engine
     - make signoff: stopped after its crossing check failed on the port gate's copy of the second stage
     - +43.1 (flow)
     - 0.0
     - +10.0 (flow)
     - 0
     - 0
     - not run
   * - engine-layout-1.6c
     - 3072751
     - snr_engine
     - detailed routing: 375 violations over the staging FIFO's east end, global-route congestion total 990
     - -16.8 (global route start)
     - -33.2
     - not judged
     - 990 (congestion total)
     - 375
     - n/a
   * - signoff-slice-18
     - 80e3bf4
     - snr_slice
     - release 1.6, make signoff: SIGNOFF PASS, 28 checks
     - +34.6
     - 0.0
     - +8.0
     - 0
     - 0
     - 5,631.3
   * - signoff-engine-12
     - 80e3bf4
     - snr_engine
     - release 1.6, make signoff: SIGNOFF OPEN on its DRC 'tool:' row alone, 28 passed, goals 7 of 7
     - +52.7
     - 0.0
     - +9.9
     - 0
     - 2,417
     - 2,541.2
   * - slice-release-6
     - d897c01, on the build of 80e3bf4
     - snr_slice
     - release 1.6, signoff run --release: PASS, 29 checks, record 29 of 29
     - +34.6
     - 0.0
     - +8.0
     - 0
     - 0
     - 5,631.3
   * - engine-release-5
     - d897c01, on the build of 80e3bf4
     - snr_engine
     - release 1.6, signoff run --release after slice-release-6: FAIL, 29 passed, drc failed on its 'tool:' row alone, levels, goals and record passed
     - +52.7
     - 0.0
     - +9.9
     - 0
     - 2,417
     - 2,541.2
   * - crosstalk-4-layouts
     - e0e4df5 with flow changes not committed; the last is cd43a85
     - both
     - six top layouts and the slice with a hold floor under the crosstalk bound, each to its final layout and make crosstalk (record of the fourth crosstalk bound)
     - see the record
     - n/a
     - see the record
     - 0
     - 0 (one ECO route left 10)
     - n/a
   * - signoff-slice-19
     - cd43a85
     - snr_slice
     - make signoff: SIGNOFF PASS, 28 checks
     - +34.6
     - 0.0
     - +8.0
     - 0
     - 0
     - 5,635.5
   * - signoff-engine-13
     - cd43a85
     - snr_engine
     - make signoff: SIGNOFF OPEN on its DRC 'tool:' row alone, 28 passed, goals 7 of 7
     - +63.6
     - 0.0
     - +7.3
     - 0
     - 3,127
     - 2,584.7
   * - crosstalk-4
     - cd43a85
     - both, flat
     - crosstalk bound, glitch estimate and exposure in make signoff on the layouts of signoff-slice-19 and signoff-engine-13 (record of the fourth crosstalk bound)
     - top -19.0, flat -77.9, slice +0.9 under the bound
     - n/a
     - top -19.1 (SS) / -24.1 (FF), flat -28.1, slice +1.0 under the bound
     - n/a
     - n/a
     - n/a

RTL freeze: the RTL was frozen at commit a787895, unchanged since commit
0a8f8d4; release 1.2 changes the SRAM wrappers alone (commit e7b95cd). The
slice core is 132.192 x 111.24 um (14,705 um2) at 54% utilization on a die
of 134.352 x 113.4 um (signoff-slice-4), and the top die is 292.752 x
292.68 um (85,683 um2, signoff-engine-1).

Records of the runs that decided something:

* `First synthesis and the lane count <first_synthesis.rst>`_
* `First placement of both levels <placed_1.rst>`_
* `First routing of both levels <routed_1.rst>`_
* `First whole sign-off of the slice <signoff_slice_1.rst>`_
* `Slice closure: SRAM grid and scan_en <slice_closure_1.rst>`_
* `Top closure: clocks, test modes and slews <engine_closure.rst>`_
* `Second closure: slews, drop and clocks to sign-off <closure_2.rst>`_
* `Whole sign-off runs of the top <signoff_engine_1.rst>`_
* `Third closure: routed parasitics and the top's cells <closure_3.rst>`_
* `Mutation survivors, second run <mutants_2.rst>`_
* `Release 1.0 <release_1_0.rst>`_
* `Fourth closure: area and power recovery <closure_4.rst>`_
* `Release 1.1 <release_1_1.rst>`_
* `Fifth closure: SRAM clock gating <closure_5.rst>`_
* `Release 1.2 <release_1_2.rst>`_
* `Functional ECO of release 1.3 <functional_eco_1_3.rst>`_
* `Release 1.3 <release_1_3.rst>`_
* `First crosstalk bound <crosstalk_1.rst>`_
* `First layouts with spare cells <spares_layout_1.rst>`_
* `Second slice layouts with spare cells <spares_layout_2.rst>`_
* `Second crosstalk bound <crosstalk_2.rst>`_
* `Release 1.4 <release_1_4.rst>`_
* `Third crosstalk bound <crosstalk_3.rst>`_
* `Metal-only ECO of release 1.5 <metal_eco_1_5.rst>`_
* `Release 1.5 <release_1_5.rst>`_
* `Six RTL faults after release 1.5 <rtl_faults_1_6.rst>`_
* `Release 1.6 <release_1_6.rst>`_
* `Fourth crosstalk bound <crosstalk_4.rst>`_
