Runs
====

Every run is at the slow corner (SS, 0.63 V, 100 C) with the end-of-life derates, 5% OCV and the specification's uncertainty, on the commit named.
Placement slack uses ideal clocks and placement parasitics.
A dash is a figure that the stage does not give.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - pipe-place-1
     - ltm_pipe
     - global placement
     - -223.9
     - -33,379
     - -
     - -
     - -
     - 5,177
     - ltm_pipe/place.rst
   * - pipe-place-2
     - ltm_pipe
     - global placement
     - +69.5
     - 0
     - -
     - -
     - -
     - 5,309
     - ltm_pipe/place.rst
   * - pipe-stitch-1
     - ltm_pipe
     - scan stitching
     - +29.7
     - 0
     - -
     - -
     - -
     - -
     - ltm_pipe/01_scan_stitch.rst
   * - pipe-stitch-2
     - ltm_pipe
     - scan stitching
     - +69.5
     - 0
     - -
     - -
     - -
     - -
     - ltm_pipe/01_scan_stitch.rst
   * - top-place-1
     - ltm_top
     - global placement, two lanes
     - -72.9
     - -257
     - +12.2
     - -
     - -
     - -
     - ltm_top/place.rst
   * - top-place-2
     - ltm_top
     - global placement, two lanes
     - -44.9
     - -136
     - +12.7
     - -
     - -
     - -
     - ltm_top/place.rst
   * - top-place-3
     - ltm_top
     - global placement, one lane
     - -142.9
     - -445
     - +21.9
     - -
     - -
     - -
     - ltm_top/place.rst
   * - top-place-4
     - ltm_top
     - global placement and global route estimate, one lane
     - +4.0 (placed), -86.2 (global routes)
     - 0 (placed)
     - +12.9
     - 74,000 over the partitions, 166 in the spine
     - -
     - 4,131 (synthesis)
     - ltm_top/place.rst
   * - top-stitch-1
     - ltm_top
     - scan stitching and global route estimate
     - +1.9 (placed), -75.9 (global routes)
     - 0 (placed)
     - -
     - 718 (707 in the spine, 11 over the partitions)
     - -
     - -
     - ltm_top/02_stitch_and_crossings.rst
   * - pipe-cts-4
     - ltm_pipe
     - clock tree and repair, global route
     - -43.3 (global routes)
     - -62.5
     - +10.0 (SS and FF)
     - 0
     - -
     - -
     - ltm_pipe/02_clock_tree.rst
   * - pipe-final-1
     - ltm_pipe
     - detailed route, ECO round 1, final, GDS, views, whole sign-off (FAIL: ir, electrical, record)
     - +4.9 (signoff)
     - 0
     - +22.0 (SS), +9.7 (FF)
     - 0
     - 0 (drc, 59 windows)
     - 5,919.6
     - ltm_pipe/04_eco_and_signoff.rst
   * - pipe-eco-2
     - ltm_pipe
     - second ECO round routed, not finalized
     - -
     - -
     - -
     - 0
     - -
     - -
     - ltm_pipe/04_eco_and_signoff.rst
   * - top-fp-40
     - ltm_top
     - floorplan with a 40 um gap between the west memories, global route estimate
     - -234.2 (global routes)
     - -
     - -
     - 699 in the spine
     - -
     - -
     - ltm_top/03_spine_overflow.rst
   * - top-pdn-1
     - ltm_top
     - memory power stacks of two cut rows, global route estimate
     - -162.3 (global routes)
     - -
     - -
     - 55 in the spine
     - -
     - -
     - ltm_top/03_spine_overflow.rst

   * - pipe-final-2
     - ltm_pipe
     - rebuilt from synthesis with M5 straps at 4.32 um, detailed route, one ECO round with a 20 ps slew margin, final, GDS, views, whole sign-off twice (FAIL on stale ``ir`` rows, then SIGNOFF OPEN: electrical)
     - +4.3 (signoff)
     - 0
     - +25.8 (SS), +9.1 (FF)
     - 0
     - 0 (drc, 59 windows)
     - 5,963.5
     - ltm_pipe/05_rebuild_ir_and_slew.rst
   * - top-route-1
     - ltm_top
     - synthesis after the register file's decode cycle, floorplan to clock tree on the partition's early views, global route, detailed route started and not finished
     - -96.5 (global routes)
     - -261.3
     - -51.3 (global routes)
     - 120
     - -
     - -
     - ltm_top/04_tree_and_route.rst
   * - pipe-eco-2
     - ltm_pipe
     - second ECO round on pipe-final-2's ``5_3_eco`` with no reach (commit 9184b5b); 512 routing violations after 64 iterations, not used
     - +4.3 (before the round)
     - 0
     - +6.9 (before the round)
     - -
     - 512 (router)
     - -
     - ltm_pipe/06_narrow_eco.rst
   * - pipe-final-3
     - ltm_pipe
     - final database rebuilt from ``5_3_eco`` (the same checksum as pipe-final-2), views with the corrected abstract, whole sign-off again: SIGNOFF OPEN (electrical)
     - +4.3 (signoff)
     - 0
     - +25.8 (SS), +9.1 (FF)
     - 0
     - 0 (drc)
     - 5,963.5
     - ltm_pipe/06_narrow_eco.rst
   * - top-route-2
     - ltm_top
     - rebuilt from synthesis on the corrected abstract at 8 threads, tree, global route, detailed route to 0 violations
     - -100.4 (global routes)
     - -351.2
     - -61.7 (global routes)
     - 147 (none in the spine)
     - 0 (router)
     - -
     - ltm_top/05_rebuild_and_route.rst
   * - top-final-1
     - ltm_top
     - top-route-2 finalized without the ECO, GDS, whole sign-off: SIGNOFF FAIL (gatesim, structure, crossings, routing, ir, drc, lvs, slack, clocks, electrical; levels open), project checks
     - -135.5 (signoff)
     - -280.6
     - -55.9 (FF), -95.2 (shift, SS)
     - -
     - 246 (drc, 327 windows)
     - 7,837.2
     - ltm_top/05_rebuild_and_route.rst
   * - top-eco-1
     - ltm_top
     - ECO round on top-route-2's extraction with the final views: slew and hold repair, then detailed placement failed (DPL-0036, 261 hold buffers)
     - -138.4 (before the round)
     - -297.7
     - -64.7 (before the round)
     - -
     - -
     - -
     - ltm_top/05_rebuild_and_route.rst
   * - top-cfg-1
     - ltm_top
     - ``signoff run --only crossings,structure`` on top-final-1 with the crossings and unread inputs listed: both pass (SIGNOFF PARTIAL)
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/05_rebuild_and_route.rst
   * - pipe-eco-3
     - ltm_pipe
     - last ECO round, the slew net's driver upsized by hand, on pipe-final-3's ``5_3_eco``; stopped after the router's first pass (586 violations, from the tree's non-default rules)
     - -
     - -
     - -
     - -
     - 586 (router)
     - -
     - ltm_pipe/07_hand_eco.rst
   * - pipe-eco-4
     - ltm_pipe
     - the same round with the non-default rules taken off before routing: 0 violations after two passes
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
     - ltm_pipe/07_hand_eco.rst
   * - pipe-final-4
     - ltm_pipe
     - final database, GDS and views of pipe-eco-4, whole sign-off: SIGNOFF FAIL on the stale pending row of the slew pins only
     - +4.3 (signoff)
     - 0
     - +25.9 (SS), +9.1 (FF)
     - 0
     - 0 (drc, 59 windows)
     - 5,963.5
     - ltm_pipe/07_hand_eco.rst
   * - pipe-final-5
     - ltm_pipe
     - whole sign-off of pipe-final-4's layout with the row removed and the bench's stress-test fix: SIGNOFF PASS
     - +4.3 (signoff)
     - 0
     - +25.9 (SS), +9.1 (FF)
     - 0
     - 0 (drc, 59 windows)
     - 5,963.5
     - ltm_pipe/07_hand_eco.rst
   * - top-route-3
     - ltm_top
     - second pass from the power grid: M5 to M8 stacks of four cut rows, density 0.45, crossings kept off the die's edges, trunk and branches round the memories, tree, global route, detailed route with M2 to M7
     - -401.4 (global routes)
     - -16,827
     - -240.0 (global routes)
     - 147
     - -
     - -
     - ltm_top/06_second_pass.rst
   * - top-eco-2
     - ltm_top
     - ECO round on top-route-3 with clock-gate sizing and clock balance; stopped in detailed placement on one hold buffer inside a fence (DPL-0036)
     - -382.9 (before the round)
     - -10,830
     - -229.2 (before the round)
     - -
     - 4 shorts (router, before the round)
     - -
     - ltm_top/06_second_pass.rst
   * - top-eco-3
     - ltm_top
     - the same round with new cells joined to their fence and a buffer after each gate still slow at ICGx5: legalized, 49,773 nets back to the router; its detailed route stood at 84 violations (81 shorts on M6) after 24 passes and 4 h 54 min when the run was stopped, no database
     - -90.0 (after repair, before routing)
     - -25,227
     - -6.8 (after repair, before routing)
     - -
     - 84 (router, pass 24)
     - -
     - ltm_top/06_second_pass.rst
   * - top-recheck-1
     - ltm_top
     - the 'tool:' items and gate-level simulation tried again on top-final-1 (signoff 1.6d): ir 3.5094% / 3.5349% as before; lvs first failed on the partition's changed layout, then, with the top's GDS merged again with pipe-final-5's, only its wells item stands (3,208 n-wells, all inside partitions; well-taps-top 0 of 4,513); gatesim passes every run, the stress test included, and its pending row is removed
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/07_third_pass_groundwork.rst
   * - top-grt-4
     - ltm_top
     - global route on top-route-3's tree with the die-edge strips closed by obstructions
     - -442.5 (global routes)
     - -27,483
     - -339.7 (global routes)
     - 146
     - -
     - -
     - ltm_top/07_third_pass_groundwork.rst
   * - top-grt-5
     - ltm_top
     - tree and global route from top-route-3's stitched placement, clock gates moved to their registers, strips closed
     - -163.6 (global routes)
     - -18,242
     - -86.7 (global routes)
     - 49
     - -
     - -
     - ltm_top/07_third_pass_groundwork.rst
   * - top-grt-6
     - ltm_top
     - placement to global route from top-route-3's scan netlist, repeater bands 10 um from the partitions, clock gates moved, strips closed
     - -86.8 (global routes)
     - -735
     - -54.3 (global routes)
     - 173
     - -
     - -
     - ltm_top/07_third_pass_groundwork.rst
   * - top-eco-4
     - ltm_top
     - ECO round on top-route-3's routed database up to its incremental global route, only the nets of changed cells unrouted: 11,922 nets back to the router; the incremental global route (50 passes) stopped after two hours without ending
     - -105.1 (after repair, before routing)
     - -
     - +5.1 (after repair, before routing)
     - -
     - -
     - -
     - ltm_top/07_third_pass_groundwork.rst
   * - clean-1
     - both
     - ``make signoff`` from a clean clone of commit df1db70 with an empty build folder; in progress at this commit: the partition's flow ran through to GDS and views in 3 h 30 min, and its final DEF, its ECO database and all four hand-off views (LEF, Liberty at SS, TT and FF) are identical byte for byte to those of run pipe-final-5, which is signed off (the two GDS files differ in bytes, and klayout's strmcmp finds their layouts equal; it returns 1 on the top's GDS against the partition's, as a check that it can fail); the top's stages then started on the third pass's flow (commit b0922b2, pulled into the clone before the top began), and its tree and global route at 8 threads gave the same figures as run top-grt-6 (overflow 173, setup -86.8 ps, TNS -735.2 ps, hold -54.3 ps); its detailed route had started at this commit; the run was stopped during that route and its build folder did not survive, so run clean-2 started again from a clean clone
     - -
     - -
     - -
     - -
     - -
     - -
     - runs.rst
   * - top-eco-5
     - ltm_top
     - top-eco-4 again with 20 passes for the incremental global route: the same repair, and the route had not ended after over an hour at this commit
     - -105.1 (after repair, before routing)
     - -
     - +5.1 (after repair, before routing)
     - -
     - -
     - -
     - ltm_top/07_third_pass_groundwork.rst
   * - top-eco-6
     - ltm_top
     - the ECO round's steps up to its incremental global route (eco.tcl of commit ca6dbed, 3 overflow passes) on run clean-2's routed top, read with the partition's early views, 6 threads: 3,364 slew buffers and 2,633 hold buffers, 12,734 nets to the incremental global route, which was still in the router's maze routing (mazeRouteMSMD, seen with gdb) after 33 minutes and was stopped
     - -70.6 (routed, before repair)
     - -412.0
     - -54.0
     - -
     - -
     - -
     - make_signoff.rst
   * - top-eco-7
     - ltm_top
     - top-eco-6 with 0 overflow passes, 4 threads: the same 12,734 nets, still in the maze routing after 20 minutes, stopped
     - -70.6 (routed, before repair)
     - -412.0
     - -54.0
     - -
     - -
     - -
     - make_signoff.rst
   * - clean-2
     - both
     - ``make signoff`` from a clean clone with an empty build folder, 8 threads a stage, its last stages and both sign-off runs at commit 089c6ca: the partition to GDS in 2 h 6 min and SIGNOFF PASS with every figure equal to run pipe-final-5's; the top to GDS through its ECO round (which now routes the whole top again: 0 violations) and SIGNOFF FAIL (drc M8.S.5; open: routing, ir, lvs, slack, clocks, electrical); the project's checks after them
     - ltm_pipe +4.3; ltm_top -99.1 (flat -104.5)
     - ltm_top -390.0 (summary)
     - ltm_pipe +9.1; ltm_top shift mode -94.9 at SS, -69.0 at FF, function mode met
     - ltm_top 173 at the stage's route, 117 in the ECO round's
     - ltm_pipe pass; ltm_top 4 (M8.S.5)
     - 5,964 / 8,215
     - make_signoff.rst
   * - top-pending-1
     - ltm_top
     - run clean-2's top signed off again with the updated pending list (keys of commit cc5c213), no ``--record``: SIGNOFF OPEN, every miss under a pending row and no stale row
     - -99.1
     - -
     - shift mode -94.9 at SS
     - -
     - 4 (M8.S.5, pending)
     - 8,215
     - make_signoff.rst
   * - top-eco-8
     - ltm_top
     - the ECO round on run clean-2's stage route with shift-mode hold by the shift SDC, the function mode read back after it: the function mode's bound on the scan inputs stayed under the shift mode's input delays, no shift miss repaired, function-mode setup -2,724.5 ps at the scan ports; stopped before its global route
     - -81.8 (routed, before repair)
     - -435.5
     - -54.0
     - -
     - -
     - -
     - ltm_top/08_eco_repair_order.rst
   * - top-eco-9
     - ltm_top
     - the new repair order with shift mode last, before placement estimates were put under the routed wires (not committed): setup -56.5, hold +10.0, shift hold +10.0 on its own view; ended at its detailed route (DRT-0510)
     - -56.5 (own view)
     - -59.4
     - +10.0
     - -
     - -
     - -
     - ltm_top/08_eco_repair_order.rst
   * - top-eco-10
     - ltm_top
     - with placement estimates under the routed wires: stopped at its first clock sink buffer (EST-0104)
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/08_eco_repair_order.rst
   * - top-eco-11
     - ltm_top
     - the same with the parasitics made again after the clock gates: ended at its detailed route, whose ``-top_routing_layer`` is refused (DRT-0510)
     - -19.2 (own view)
     - -36.0
     - +10.0
     - 191
     - -
     - -
     - ltm_top/08_eco_repair_order.rst
   * - top-eco-12
     - ltm_top
     - the ECO round of commit c62ce5b, whole, on run clean-2's stage route: 20 clock sink buffers, 3,225 slew and 2,191 hold buffers, global route from scratch, detailed route 48 minutes to 0 violations
     - -19.2 (own view)
     - -36.0
     - +10.0
     - 191
     - 0
     - -
     - ltm_top/08_eco_repair_order.rst
   * - top-ecodr-1
     - ltm_top
     - top-eco-12's guides routed with an obstruction on M8 over the die: 8 shorts on M6 after 33 passes, stopped
     - -
     - -
     - -
     - -
     - 8 (stopped)
     - -
     - ltm_top/08_eco_repair_order.rst
   * - top-final-2
     - ltm_top
     - final database, GDS, summaries, ``signoff run --record`` and the top's project checks on top-eco-12
     - -33.0 (-37.2 at ``gs_ready``; flat -97.5)
     - -248.9 (summary)
     - -23.5 at SS, -26.8 at FF, both modes
     - 191 (ECO)
     - pass (327 of 1,634 windows)
     - 8,253.5
     - ltm_top/08_eco_repair_order.rst
   * - top-pending-2
     - ltm_top
     - run top-final-2's top signed off again with the pending list of commit 5d4cbce (output-setup row added, M8.S.5 row removed), no ``--record``: SIGNOFF OPEN, every miss under a pending row and no stale row (open: routing, ir, lvs, slack, clocks, electrical; DRC passes)
     - -33.0
     - -
     - -26.8 at FF
     - -
     - pass
     - 8,254
     - ltm_top/08_eco_repair_order.rst
   * - top-eco-13
     - ltm_top
     - the ECO round of commit 1feb495 on run clean-2's stage route: west branch of the register tree in SLVT and clocked ahead of the root, FIFO clock roots on a ring, 16 clock sink buffers, detailed route to 0 violations
     - -5.5 (own view)
     - -5.5
     - +15.0
     - 189
     - 0
     - -
     - ltm_top/09_clock_balance.rst
   * - top-final-3
     - ltm_top
     - final database, GDS, summaries, ``signoff run --record`` and the top's project checks on top-eco-13: SIGNOFF FAIL (drc: 2 M8.S.5 markers)
     - -50.0 (-18.0 at ``gs_ready``; flat -118.1)
     - -101.7 (summary)
     - -14.6 at TT, -41.9 at FF, both modes; SS passes
     - 189 (ECO)
     - 2 M8.S.5 (327 of 1,634 windows)
     - 8,287.5
     - ltm_top/09_clock_balance.rst
   * - top-eco-14
     - ltm_top
     - the ECO round of commit 417f3a8 (top-eco-13 without the move of the branch's clock or the ring of roots): one clock stage for ``u_pipe0``, detailed route to 0 violations
     - -4.5 (own view)
     - -4.5
     - +15.0
     - 167
     - 0
     - -
     - ltm_top/09_clock_balance.rst
   * - top-final-4
     - ltm_top
     - final database, GDS, summaries and the top's project checks on top-eco-14; ``signoff run --record`` stopped in its ``drc`` item to free memory for run clean-3's two routes (3 GB left) (every other item ended; the record not kept), then ``drc`` on its own: the stopped run ended SIGNOFF FAIL (slack: the stale output-setup row; drc: stopped; open: routing, ir, lvs, clocks, electrical), and ``drc`` on its own failed only on the stale M8.S.5 row
     - -17.9 (2 endpoints; flat -53.1)
     - -25.5
     - function mode met (+4.6 at FF); shift mode -2.3 at FF (4 endpoints)
     - 167 (ECO)
     - pass (327 of 1,634 windows; the M8.S.5 row stale)
     - 8,389.8
     - ltm_top/09_clock_balance.rst
   * - clean-3
     - both
     - ``make signoff`` from a clean clone with an empty build folder, 8 threads a stage, started at commit 22d2bc3, the top's ECO round, final database, both sign-off runs and the project's checks at commit 29a20c3 (a first start of the round at b623fdc, with a 25 ps setup margin, stopped at -40.3 ps in its own view): the partition to GDS in 2 h 22 min, identical to run pipe-final-5's, and SIGNOFF PASS with every figure equal; the top's routed stage identical to run clean-2's; the ECO round 1 h 8 min, detailed route to 0 violations; the top SIGNOFF FAIL on drc from the stale M8.S.5 row alone (no marker on 327 of 1,634 windows; open: routing, ir, lvs, slack, clocks, electrical)
     - ltm_pipe +4.3; ltm_top -16.5 (13 endpoints; -14.4 at ``gs_ready``)
     - ltm_top -70.4 (summary)
     - ltm_pipe +9.1; ltm_top -4.9 at FF in both modes (42 endpoints)
     - ltm_top 173 at the stage's route, 158 in the ECO round's
     - ltm_pipe pass; ltm_top pass (the M8.S.5 row stale)
     - 5,964 / 8,695
     - make_signoff_3.rst
   * - clean-3-resign
     - ltm_top
     - run clean-3's top signed off again on the same build folder with the pending list of commit da8e742 (the M8.S.5 row removed), no ``--record``: SIGNOFF OPEN, 24 passed, every miss under a pending row and no stale row (open: routing, ir, lvs, slack, clocks, electrical)
     - -16.5
     - -70.4 (summary)
     - -4.9 at FF, both modes
     - 158 (ECO)
     - pass (327 of 1,634 windows)
     - 8,695.1
     - make_signoff_3.rst
   * - top-extract-1
     - ltm_top
     - run clean-3's final database extracted with and without the cut layers' resistance (scratch): identical SPEF but for the date line
     - -16.5 (both, own view)
     - -70.4
     - -7.3 (two-corner view)
     - -
     - -
     - -
     - ltm_top/10_threshold_swap.rst
   * - top-swap-1 to top-swap-4
     - ltm_top
     - threshold swaps alone on run clean-3's final database, one two-corner session (scratch build folder): top-swap-1 stopped on a stale path, top-swap-2 and -3 left the launching registers out, top-swap-4 163 swaps
     - +3.3 (own view)
     - 0
     - +0.3 (two-corner view)
     - -
     - -
     - -
     - ltm_top/10_threshold_swap.rst
   * - top-eco-15
     - ltm_top
     - the ECO round again in the main build folder (its extraction's input changed by its date line only): the database byte for byte run clean-3's
     - as clean-3
     - as clean-3
     - as clean-3
     - 158
     - 0
     - -
     - ltm_top/10_threshold_swap.rst
   * - top-swap-5, top-swap-6, top-final-5
     - ltm_top
     - the threshold-swap round as stage ``5_4_eco`` of the flow on top-eco-15 (commits 9e099df and b428459), final database, GDS and summaries; top-final-5's whole sign-off stopped in favour of top-swap-7
     - +3.3 (summary)
     - 0
     - -0.7 at FF (1 endpoint, summary; +0.3 in the round's two-corner view)
     - 158 (ECO)
     - -
     - 8,695.1
     - ltm_top/10_threshold_swap.rst
   * - top-swap-7
     - ltm_top
     - the round in three sessions (commit 0aaad87): setup at both corners (8 swaps), hold at FF alone (103 swaps, none in shift mode), setup checked at SS alone
     - +3.3
     - 0
     - +2.0 at FF
     - 158 (ECO)
     - -
     - -
     - ltm_top/10_threshold_swap.rst
   * - top-swap-probe-1
     - ltm_top
     - the round's hold and check sessions on bad inputs (scratch build folder): both stop (an unparsed setup table line; setup at SS below zero after the hold swaps)
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/10_threshold_swap.rst
   * - top-final-6
     - ltm_top
     - final database, GDS, summaries, ``signoff run --record`` and the top's project checks on top-swap-7 (commit 0aaad87): SIGNOFF FAIL only on the three pending rows for setup, output setup and hold, which had nothing left to match (removed); open: routing, ir, lvs, clocks, electrical
     - +3.3 (TT +118.0, FF +173.2; flat -53.2)
     - 0
     - +2.0 at FF in both modes (SS +34.8, TT +22.9)
     - 158 (ECO)
     - pass (327 of 1,634 windows)
     - 8,695.1
     - ltm_top/10_threshold_swap.rst
   * - top-final-6-resign
     - ltm_top
     - top-final-6 signed off again with the updated pending list, ``--record``; stopped after its first items in favour of clean-3b
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/10_threshold_swap.rst
   * - clean-3b
     - both
     - ``make signoff`` again in run clean-3's clone and build folder at commit e88f22f: only the stages whose inputs changed ran (the top's extraction of its ECO route, the threshold-swap round, final database, GDS, summaries), both whole sign-off runs with ``--record`` and the project's checks; ltm_pipe SIGNOFF PASS (27 passed), ltm_top SIGNOFF OPEN (24 passed; open: routing, ir, lvs, clocks, electrical)
     - ltm_pipe +4.3; ltm_top +3.3 (TT +118.0, FF +173.2)
     - 0
     - ltm_pipe +9.1; ltm_top +2.0 at FF in both modes
     - ltm_top 158 (ECO)
     - ltm_pipe pass; ltm_top pass (327 of 1,634 windows)
     - 5,964 / 8,695
     - make_signoff_3.rst
   * - top-slew-1
     - ltm_top
     - analysis of run top-final-6's slew misses at SS in a scratch session (scripts not committed): 1,311 pins on 1,047 nets, 236 of them pixel crossings and 714 driven from among the staging memories (x = 60 to 140 um); of the worst 770, all but one of the located non-crossing nets among the memories, routed at a median of 2.37 times their pins' half-perimeter
     - +3.3
     - 0
     - -
     - -
     - -
     - 8,695.1
     - ltm_top/11_spine_height.rst
   * - top-slew-probe-1
     - ltm_top
     - probe on the same session: the 662 drivers of those nets that have an SL cell of the same size taken to SL, no outline changed: 1,179 pins over (from 1,311)
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/11_spine_height.rst
   * - top-spine-1
     - ltm_top
     - global route with a 124.2 um spine (scratch clone, 6 threads; dropped for its 20.1 um channels)
     - -459.5
     - -89,528
     - -59.9
     - 31 (M6 22, M7 9), none over the memories
     - -
     - -
     - ltm_top/11_spine_height.rst
   * - top-spine-2
     - ltm_top
     - global route with the 108 um spine (commit e8e2c24), at 6 threads in a scratch clone and by make at 8 threads in the main build, identical databases
     - -187.0
     - -6,032.7
     - -60.4
     - 23 (M6 19, M7 4), none over the memories
     - -
     - -
     - ltm_top/11_spine_height.rst
   * - top-spine-4
     - ltm_top
     - replay of top-spine-2's global route with M7 at its whole capacity (commit e05b084), scratch script, 3 threads: no crossing more than 100 um over its pins' half-perimeter (47 with M7 derated)
     - -
     - -
     - -
     - 0
     - -
     - -
     - ltm_top/11_spine_height.rst
   * - top-spine-5
     - ltm_top
     - stage global and detailed route with M7 at its whole capacity (scratch clone of commit e05b084, 6 threads); 205 crossing nets over the slew limit before repair (237 in top-spine-3), a straight 142 um crossing at 104.3 ps
     - -155.7 (global route)
     - -6,413.8
     - -83.8 (global route)
     - 0
     - 29 (M5, upper pin edge)
     - -
     - ltm_top/11_spine_height.rst
   * - clean-4
     - both
     - ``make signoff`` from an empty folder at commit dab239e: the top's detailed route stopped by the kernel for want of memory beside the partition's ECO round and scratch work, then the run stopped by hand
     - -
     - -
     - -
     - -
     - -
     - -
     - make_signoff_3.rst
   * - top-spine-3
     - ltm_top
     - ``make`` at 8 threads on the 108 um spine (commit e8e2c24): stage route, ECO round, threshold swaps, final database and the flow's summaries, no sign-off; slew pins 1,728 at SS, clock transition 37.2 ps, port registers up to 72.5 ps from the mean
     - -103.4 (FF +115.8)
     - -405.8
     - +5.6 at FF (SS +34.1)
     - 37 (ECO)
     - 29 (M5, upper pin edge)
     - 9,017.8
     - ltm_top/11_spine_height.rst
   * - top-spine-6
     - ltm_top
     - ``make`` at 8 threads from the floorplan on the 108 um spine with M7 at its whole capacity and 21 M8 pairs (commits 23375b4 and 5f71f76): stage route clean; the ECO round stopped first on EST-0104 at its first clock balance stage, then, started again, in detailed placement (DPL-0036) after 10,252 hold buffers; the top went back to the 100 um spine (commit bf42b95)
     - -203.4 (global route); -48.9 in the ECO round's own view
     - -24,067 (global route)
     - -117.3 (global route); -13.4 in the ECO round's own view
     - 181 (stage)
     - 0 (stage)
     - -
     - ltm_top/12_spine_return.rst
   * - top-eco-16
     - ltm_top
     - ``make ltm_top`` at 8 threads at commit bf42b95 on run top-final-6's databases: floorplan and ECO round run again and byte for byte equal to top-final-6's; the threshold-swap round and the final stage ran again because the ECO route's SPEF carries its date, with the same result; the final stage's inputs unchanged
     - +3.3 (top-final-6)
     - 0
     - +2.0 at FF (top-final-6)
     - 158 (ECO)
     - -
     - 8,695.1
     - ltm_top/12_spine_return.rst
   * - top-grt-mem-1
     - ltm_top
     - replay of top-spine-6's global route with the M6 adjustment set to 0.0 and 0.1 over the memories' outlines (scratch): 0.0 lowered the M6 resource and gave 2,701 overflow; 0.1 stopped by hand
     - -
     - -
     - -
     - 2,701
     - -
     - -
     - ltm_top/12_spine_return.rst
   * - top-grt-ndr-1
     - ltm_top
     - replay of top-spine-6's global route with a 0.288 um M7 spacing rule on the 416 pixel crossings (scratch): stopped by GRT-0229 (edge usage 3,505 over its limit of 3,400); its twin without the rule gave the stage's 181
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/12_spine_return.rst
   * - top-cross-1
     - ltm_top
     - the 416 pixel crossings of top-final-6 on sign-off's SS extraction (scratch): 236 over 80 ps; of the 154 routed within 10 um of their half-perimeter 44 miss, each with 6.9 to 32.7 fF of coupling; the 62 with under 1 fF all pass
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/12_spine_return.rst
   * - rcx-width-1
     - toy
     - one 145 um M7 wire from a ``BUFx24`` at 0.032, 0.128 and 0.192 um width by a non-default rule, extracted with the kit's rules: 1,837 to 1,839 Ohm and 12.2 fF each, 34 ps at SS
     - -
     - -
     - -
     - -
     - 0
     - -
     - ltm_top/12_spine_return.rst
   * - rcx-space-1
     - toy
     - 24 wires of 145 um from ``BUFx12f`` drivers forced into one M7 channel, without and with an M7 spacing rule of 0.064 and 0.096 um: 35.4 fF and 128 to 159 ps without, 15.6 to 16.8 fF and 62 to 74 ps with either rule
     - -
     - -
     - -
     - -
     - 1 short without the rule, 0 with it
     - -
     - ltm_top/12_spine_return.rst
   * - top-pins-1
     - ltm_top
     - pixel ports placed by the floorplan in the order of their partition pins, five M7 tracks apart, and M7 at its whole capacity in the global route (scratch clone, not committed): floorplan to the stage's route, crossings read on the flow's extraction (159 over 80 ps against 234 on top-final-6's stage route), then ECO round, threshold swaps, final database and the flow's summaries, no sign-off: final SS setup -74.1 ps, FF hold -32.5 ps, 1,222 slew pins at SS, port registers 38.9 ps from the mean, clock transition 45.8 ps
     - -126.7 (global route); final -74.1 (FF +148.2)
     - -5,983 (global route)
     - -62.5 (global route); final -32.5 at FF (SS +37.2)
     - 0 (stage)
     - 0 (stage)
     - 8,753.4
     - ltm_top/12_spine_return.rst
   * - top-grt-ndr-2
     - ltm_top
     - replay of top-pins-1's global route with an M7 spacing rule of 0.064 um on the 416 pixel crossings (scratch, 3 threads)
     - -
     - -
     - -
     - 194 (M6 169, M7 21, M4 4)
     - -
     - -
     - ltm_top/12_spine_return.rst
   * - top-rot-1
     - ltm_top
     - the staging memories turned on their side (scratch clone, 4 threads): floorplan to the stage's global route, with the memories' pins left out of pin access, which gives none of them an access point (DRT-0073)
     - -52.3 (global route; -12.4 after the tree)
     - -535
     - -2.9 (global route)
     - 28
     - -
     - -
     - ltm_top/12_spine_return.rst
   * - top-grt-m7-1
     - ltm_top
     - replay of top-final-6's stage global route with M7 at its whole capacity (scratch, 3 threads): the pixel crossings' guides run a median 12.6 um over their half-perimeter, one over 80 um (its twin top-grt-m7-0 with the flow's M7 adjustment: 173 overflow, 25.6 um, 68 over 80 um)
     - -
     - -
     - -
     - 162 (M6 143, M7 17, M4 2)
     - -
     - -
     - ltm_top/12_spine_return.rst
   * - top-recheck-2
     - ltm_top
     - ``signoff run --only lvs`` (signoff 1.6d) on top-final-6's GDS: the same 3,208 n-wells inside the partitions, the 'tool:' row
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/12_spine_return.rst
   * - top-views-1
     - ltm_top
     - ``make ltm_top-views`` of commit 19534e0 on the tree stage's database of the layout before the repairs (``LTM_TOP_VIEW_SOURCE=4_cts``, placement estimate for the wires), a trial of the script: LEF 428.49 x 373.41 um, 2,728 timing arcs in the SS model, 52 s for the three sessions
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/13_repairs_and_views.rst
   * - clean-4
     - both
     - ``make signoff`` in the main checkout with an empty build folder on a new machine, 8 threads a stage, ``SIGNOFF_ROUTE_AFTER=build/ltm_pipe/5_4_eco.odb``, started at commit 19534e0 (a66ebef and 281337c, made during the run, change no input of a stage that ran): the partition to GDS and views in 1 h 56 min and SIGNOFF PASS with every figure equal to run pipe-final-5's; the top laid out again from synthesis after the repairs of commit 3a96014 (29,561 cells): stage's global route overflow 242, setup -203.5 ps; detailed route 55 min to 0 violations; ECO round to +15.7 ps in its own view, its route -161.2 ps, the threshold swaps -83.9 ps; hand-off views; SIGNOFF FAIL (23 passed; failed: slack, clocks; open: routing, ir, lvs, electrical); the project's checks beside the sign-off
     - ltm_pipe +4.3; ltm_top -83.9 (19 endpoints; +14.8 at ``gs_ready``)
     - ltm_top -356.8
     - ltm_pipe +9.1; ltm_top -7.3 at FF in both modes (11 endpoints)
     - ltm_top 242 at the stage's route, 221 in the ECO round's
     - ltm_pipe pass; ltm_top pass (327 of 1,634 windows)
     - 5,964 / 9,230
     - ltm_top/13_repairs_and_views.rst
   * - clean-4-resign
     - ltm_top
     - ``signoff run --only slack,clocks`` (signoff 1.6d) on run clean-4's build folder with the pending list of commit 58a431f, no ``--record``: SIGNOFF PARTIAL, open: slack, clocks, every miss under a pending row and no stale row
     - as clean-4
     - as clean-4
     - as clean-4
     - -
     - -
     - -
     - ltm_top/13_repairs_and_views.rst
   * - top-pins-2
     - ltm_top
     - pixel ports in the order of their partition pins on M7 and M7 at its whole capacity, on the present netlist (scratch clone of commit c2078c7 with the change, 3 threads, stage scripts run by hand): floorplan to the stage's global route
     - +22.4 (placement); -104.4 (global route)
     - -3,677 (global route)
     - -61.4 (global route, SS)
     - 0
     - -
     - 7,615 (global route)
     - ltm_top/14_knots_and_ports.rst
   * - top-knots-2
     - ltm_top
     - curve knots and copies in fences beside the west crossing-bus stage, pixel ports as placed by the flow before (scratch clone, 3 threads, stage scripts run by hand): stopped in the tree's repair on DPL-0036 (detailed placement failed)
     - -167.3 (placement); -197.6 in the tree's repair
     - -1,622 (placement)
     - -
     - -
     - -
     - -
     - ltm_top/14_knots_and_ports.rst
   * - top-ecotest-1
     - ltm_top
     - the ECO round's new port-register step alone on run clean-4's routed database (scratch build folder, the round stopped after the step): port registers +75.1 ps to at most +14.9 ps from the mean, the new nets on their placement estimate
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/14_knots_and_ports.rst
   * - top-knots-1
     - ltm_top
     - the top laid out again from the floorplan on run clean-4's netlist and partition (main checkout, 8 threads a stage, commits 8be5a50 to 1c499df): curve knots fenced beside the curves, pixel ports in order on M7, M7 whole in the global route, port registers' clocks balanced in the ECO round, hold buffers on the routed database; stage's global route overflow 0 and -56.1 ps; detailed route 0 violations; ECO round +15.1 ps in its own view, its route -65.2 ps, swaps +3.4 ps; 26 hold buffers with an incremental route; whole sign-off: SIGNOFF FAIL (22 passed; failed: drc, slack; open: routing, ir, lvs, clocks, electrical), slack failing only on two stale pending rows
     - +3.4 (SS), +147.4 (TT), +205.2 (FF)
     - 0
     - +4.4 at FF in both modes
     - 0 at the stage's route, 197 in the ECO round's
     - one M8 spacing marker (327 of 1,634 windows)
     - 8,808
     - ltm_top/14_knots_and_ports.rst
   * - top-knots-1-resign
     - ltm_top
     - ``signoff run --only slack`` (signoff 1.6d) on run top-knots-1's build folder with the pending rows of run clean-4's setup and hold misses removed, no ``--record``: PASS, 42 of 42 items; then ``--only clocks,electrical,routing`` with the updated rows: open for all three, every miss under a row and no stale row
     - +3.4
     - 0
     - +4.4
     - -
     - -
     - -
     - ltm_top/14_knots_and_ports.rst
   * - top-eco-grt60-1
     - ltm_top
     - scratch: the ECO round's global route alone, with 60 overflow passes, on run top-knots-1's ECO database before its detailed route (``5_3_eco_guides.odb``), 8 threads: no overflow after 25 passes, 905,382 um of wire (against 197 overflow and 912,972 um with 20 passes)
     - -
     - -
     - -
     - 0
     - -
     - -
     - ltm_top/15_overflow_slew_m8.rst
   * - top-slew-trial-1
     - ltm_top
     - scratch: the first slew stage on run top-knots-1's ECO database, 6 threads: 1,742 violations found, 1,115 buffers, 557 resizes, 1,841 nets unrouted; stopped after 50 minutes in the incremental global route
     - -64.9 (estimate)
     - -200.0
     - -19.1
     - -
     - -
     - -
     - ltm_top/15_overflow_slew_m8.rst
   * - top-slew-trial-2
     - ltm_top
     - scratch: the slew stage of commit 4ad4b3b on run top-knots-1's ECO database, stopped by a wrapper before its global route: the same repair; 37 nets with M8 wire besides the 1,841 unrouted; the M8 obstruction made and taken off
     - -64.9 (estimate)
     - -200.0
     - -19.1
     - -
     - -
     - -
     - ltm_top/15_overflow_slew_m8.rst
   * - top-slew-1
     - ltm_top
     - the ECO round again with 60 overflow passes on run top-knots-1's route (main checkout, 8 threads, commit 4ad4b3b): no overflow, detailed route 0 violations, 73 nets with M8 wire; then the slew stage: 1,000 buffers and 487 resizes, setup -72.8 to -33.8 ps on the estimate; stopped after 10 minutes in the incremental global route of 2,412 nets
     - -72.8 (ECO route)
     - -288.8
     - -19.1
     - 0 in the ECO round's global route
     - -
     - -
     - ltm_top/15_overflow_slew_m8.rst
   * - top-slew-2
     - ltm_top
     - the slew stage with a global route of the unrouted nets (commit 6b8b69c) after run top-slew-1's ECO round, then swaps, the hold stage with every M8 net routed again with M8 closed, final database, GDS and views: slew stage 0 violations, 155 nets on M8 after it, flow's count 1,096 slew pins at SS; swaps to +3.6 ps; hold stage 14 buffers, 0 violations, no wire on M8
     - +3.0 (SS, flow's summary)
     - 0
     - +6.5 at FF (flow's summary)
     - 0 in the ECO round's and the slew stage's global routes
     - -
     - 8,917
     - ltm_top/15_overflow_slew_m8.rst
   * - top-slew-2-signoff
     - ltm_top
     - whole ``signoff run signoff/ltm_top.toml --record -j 8`` (signoff 1.6d) on run top-slew-2's build folder: SIGNOFF FAIL (23 passed; failed: routing, drc; open: ir, lvs, clocks, electrical), routing and drc failing only on their stale pending rows for M8 (no net on M8; no DRC marker on 327 of 1,634 windows); slew 1,097 pins at SS, port skew 59.2 ps
     - +3.0 (SS), +141.8 (TT), +199.6 (FF)
     - 0
     - +6.5 at FF in both modes
     - -
     - clean (327 of 1,634 windows)
     - 8,917
     - ltm_top/15_overflow_slew_m8.rst
   * - top-slew-2-resign
     - ltm_top
     - ``signoff run --only routing,clocks,electrical`` (signoff 1.6d, own ``--out``) on run top-slew-2's build folder with the M8 rows removed from ``signoff/pending``: routing PASS (6 of 6); clocks and electrical open, every miss under its row; SIGNOFF PARTIAL
     - -
     - -
     - -
     - -
     - -
     - -
     - ltm_top/15_overflow_slew_m8.rst
