Run table
=========

Slack is at the slow corner with the functional SDC, ideal clocks and placement parasitics. Hold, overflow
and DRC wait for the clock tree and routing stages, except where a trial global route is noted. Area is
standard-cell area without macros and blocks. From the clock tree on, clocks are propagated, the slow and
the fast corner are loaded together, setup is given at the slow corner and hold at the fast one, and
parasitics are those of placement (tree), global routing or extraction (final).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
   * - slice_synth_1
     - synthesis
     - -126.4
     - -861
     - not run
     - not run
     - not run
     - 3,250
   * - slice_gpl_1
     - global placement
     - -592.9
     - -427,378
     - not run
     - not run
     - not run
     - 3,604
   * - slice_place_1
     - placement
     - -47.5
     - -1,683
     - not run
     - 0 (trial route, -106 ps there)
     - not run
     - 3,634
   * - slice_place_2
     - placement
     - +2.9
     - 0
     - not run
     - not run
     - not run
     - 3,364
   * - top_gpl_1
     - global placement, stitching failed (23 chains needed, 20 ports)
     - -644.3
     - -516,844
     - not run
     - not run
     - not run
     - 10,027 after global placement
   * - top_gpl_1, unstitched placement for diagnosis
     - placement without scan chains
     - -198.5
     - -176,909
     - not run
     - not run
     - not run
     - 7,616
   * - top_floorplan_2
     - global placement, stitching failed (same RTL)
     - -447.4
     - -561,518
     - not run
     - not run
     - not run
     - not recorded
   * - top_place_1
     - placement
     - +9.4
     - 0
     - not run
     - not run
     - not run
     - 7,552
   * - slice_cts_1
     - clock tree, stopped in setup repair (gates on their own tree)
     - -200.3 before repair
     - -7,719
     - -81.2 before repair
     - not run
     - not run
     - not recorded
   * - slice_cts_2
     - clock tree, stopped before repair (gates split to 32 registers)
     - -404.4 before repair
     - -19,888
     - -96.8 before repair
     - not run
     - not run
     - not recorded
   * - slice_cts_3
     - clock tree with setup and hold repair
     - +0.5
     - 0
     - +10.1 (fast), +34.0 (slow)
     - not run
     - not run
     - 3,787
   * - slice_grt_1 (on slice_cts_3)
     - global route with repair
     - -0.1
     - -0.2
     - +15.0 (fast), +33.5 (slow)
     - 0 (37.1% of resources, M2 53.0%)
     - not run
     - 3,797
   * - slice_cts_4
     - clock tree with repair (one tree, -no_insertion_delay), stopped in global route
     - -6.1
     - -11.2
     - +13.3 (fast), +24.7 (slow)
     - not run
     - not run
     - 3,573
   * - slice_route_1 (on slice_grt_1)
     - detailed route
     - not timed
     - not timed
     - not timed
     - 0
     - 0 router violations after 7 passes
     - 3,797
   * - slice_final_1
     - fill, extraction, GDS, views; sign-off timing
     - -35.8 (SS), +143.2 (TT), +217.5 (FF)
     - -1,425 (SS)
     - +33.3 (SS), +16.3 (TT), +7.3 (FF)
     - 0
     - 0 router violations; deck not run
     - 3,797
   * - slice_cts_5 (scratch, compact gate groups)
     - clock tree with repair, not taken further
     - -36.1
     - -1,134
     - +13.2 (fast), +30.5 (slow)
     - not run
     - not run
     - 3,653
   * - top_place_2
     - placement (reworked collector and intake, synthesized on the placed slice's views, laid out on the routed
       slice's views)
     - +2.0
     - 0
     - not run
     - not run
     - not run
     - 7,559
   * - slice_final_2
     - second pass: floorplan to GDS and views, with the Vt-swap ECO
     - -17.5 (SS, flow's extraction)
     - -50 (SS)
     - +7.7 (FF)
     - 0
     - 0 router violations after 6 passes
     - 3,921
   * - slice_signoff_2
     - full sign-off of slice_final_2
     - -20.5 (SS), +152.9 (TT), +244.7 (FF)
     - -66 (SS)
     - +20.1 (SS), +17.8 (TT), +7.7 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - top_grt_1
     - clock tree; global route stopped with overflow (8 um west strip)
     - -41.9 (tree, placement parasitics)
     - -130
     - +12.5 (FF)
     - not converged after 24 extra iterations
     - not run
     - not kept
   * - top_grt_2
     - 18 um west strip: placement, clock tree, three-iteration global-route probe
     - +1.4 (placement); no miss after the tree
     - 0 (tree)
     - +13.2 (FF)
     - 28,337 in the probe
     - not run
     - 8,566 after the tree
   * - top_grt_3
     - channels kept for wires, south-row scan on the south edge: placement, clock tree, probe
     - +5.2 (placement); no miss after the tree
     - 0 (tree)
     - +13.5 (FF)
     - 4,234 in the probe
     - not run
     - not kept
   * - slice_signoff_3
     - ECO with clock-gate and slew swaps; full sign-off (SIGNOFF PASS with the record in slice_record_1)
     - +8.1 (SS), +172.3 (TT), +246.7 (FF)
     - 0
     - +19.6 (SS), +15.7 (TT), +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - top_grt_4
     - own clock trunk to a tap in each strip; tree and global route with repair
     - -30.1 (global route)
     - -450
     - +5.5 (FF)
     - 0
     - not run
     - 8,276
   * - top_final_1
     - detailed route, ECO, fill, GDS and views
     - +3.6 (SS, flow's extraction)
     - 0
     - -4.9 (FF, 7 endpoints)
     - 0
     - 0 router violations after 7 passes
     - 8,276
   * - top_signoff_1
     - full sign-off of top_final_1
     - -18.4 (SS), +114.2 (TT), +181.3 (FF)
     - -190 (SS)
     - +19.0 (SS), +4.4 (TT), -4.9 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 8,276
   * - slice_record_2
     - slice rebuilt from an empty build folder; full sign-off with the record (SIGNOFF PASS)
     - +8.1 (SS), +172.3 (TT), +246.7 (FF)
     - 0
     - +19.6 (SS), +15.7 (TT), +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - top_grt_5
     - 1.40:1 outline, new grid, smaller clock leaves; tree and global route with slew margin and slice input buffers
     - -12.6 (global route, 1 endpoint)
     - -13
     - +15.8 (FF)
     - 0
     - not run
     - 9,650
   * - top_final_2
     - detailed route, ECO, fill, GDS and views of top_grt_5
     - -20.5 (SS, flow's extraction, 32 endpoints)
     - -317
     - +4.1 (FF)
     - 0
     - 1 router violation (M6 short at u_slice1)
     - 9,650 after global route
   * - top_signoff_2
     - partial sign-off of top_final_2 (timing and IR only)
     - -20.5 (SS)
     - -317 (SS)
     - +4.1 (FF)
     - 0
     - not run
     - 9,650 after global route
   * - top_bumps_1
     - IR-drop trials of the bump feed points on the database of top_final_2 (IR only; chosen trial VDD 1.598%, VSS 1.887%)
     - not run
     - not run
     - not run
     - not run
     - not run
     - 9,650 after global route
   * - top_grt_6
     - table channel, gate enables split by location, wide delay nets split, early gates delayed, slice input nets repaired again; tree and global route
     - -15.1 (global route, 27 endpoints)
     - -132
     - +16.2 (FF)
     - 0
     - not run
     - 9,677
   * - top_final_3
     - detailed route, ECO with the scan-enable step, fill, GDS and views of top_grt_6
     - +7.2 (SS, flow's extraction)
     - 0
     - +3.5 (FF)
     - 0
     - 0 router violations
     - 9,677 after global route
   * - top_signoff_3
     - full sign-off of top_final_3: SIGNOFF FAIL, open on clock slew, port skew at SS and slew
     - +7.2 (SS)
     - 0
     - +3.5 (FF)
     - 0
     - deck passes (258 rules), LVS passes
     - 9,677 after global route
   * - top_grt_7
     - a tap for each half strip, late gate copies fed earlier, slice pins hung by their own register pairs, early top registers across slice pins delayed; tree and global route from top_grt_6's placement
     - +9.7 (global route)
     - 0
     - +23.7 (FF)
     - 0
     - not run
     - 9,549
   * - top_final_4
     - detailed route, ECO (cells found through the timer; a slew step with buffers tried and dropped), fill, GDS and views of top_grt_7
     - -22.1 (SS, 26 endpoints, flow's extraction)
     - -298
     - +13.7 (FF)
     - 0
     - 0 router violations
     - 9,549 after global route
   * - top_signoff_4
     - full sign-off of top_final_4 (after the slice's own run on its rebuilt GDS): clock slew and port skew now pass; open on setup at SS and slew
     - -22.1 (SS)
     - -298
     - +14.8
     - 0
     - see run record
     - 9,549 after global route
   * - slice_signoff_5
     - slice's stages from global route redone (shared script gained a router option it leaves empty); full sign-off on the rebuilt GDS: SIGNOFF PASS, every figure as slice_record_2
     - +8.1 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - top_grt_8
     - clock-gate enables timed at placement with 100 ps more uncertainty until the tree, slice pins hung within 4 ps where a feed allows, layers by resistance at global route, slew repair 30% inside the limit and fanout cut at 32; floorplan to global route
     - +3.4 (global route)
     - 0
     - +20.1 (FF)
     - 0
     - not run
     - not read
   * - slice_signoff_6
     - slice from an empty build folder at 78113fb, full sign-off (SIGNOFF PASS, every figure as slice_record_2) and the slice's own checks
     - +8.1 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - top_grt_9
     - global route in two sessions: slew repair on placement parasitics, then a fresh global route without resistance-aware layers and repair on it (trial A on the first session's database of the flow run at 350e97e)
     - +3.6 (global route)
     - 0
     - +17.9 (FF)
     - 0
     - not run
     - 9,795
   * - slice_signoff_7
     - slice stages redone after the global-route script changed (same netlist and views), full sign-off (SIGNOFF PASS, every figure as slice_record_2)
     - +8.1 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - top_final_5
     - detailed route, ECO, fill, GDS and views of the flow run of top_grt_9's committed flow (global route -4.2 ps at SS)
     - -8.3 (SS, 8 endpoints, flow's extraction)
     - -51
     - +15.3 (FF)
     - 0
     - 0 router violations
     - 9,803
   * - top_signoff_5
     - full sign-off of top_final_5: open on setup at SS (response gate enables) and slew (40 pins left by global route's repairs); levels fails (slice GDS re-dated since its own run); flat timing fails func at SS
     - -8.3 (SS)
     - -51
     - +13.6
     - 0
     - DRC and LVS pass
     - 9,803
   * - slice_signoff_8
     - slice stages redone after the global route gained a slew repair after the timing repairs (same netlist and views), full sign-off (SIGNOFF PASS, every figure as slice_record_2)
     - +8.1 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - top_grt_10
     - response gate without the stream's completion (RTL), slew repair after the timing repairs at global route; synthesis to global route
     - -33.8 (global route, 12 endpoints)
     - -140
     - +21.6 (FF)
     - 0
     - not run
     - 9,841
   * - top_final_6
     - detailed route, ECO, fill, GDS and views of top_grt_10
     - +14.7 (SS, flow's extraction)
     - 0
     - +8.3 (FF)
     - 0
     - 0 router violations
     - 9,841 after global route
   * - top_signoff_6
     - sign-off's slack, electrical and clocks checks alone on top_final_6: setup and slew pass (the pending rows were taken out)
     - +14.7 (SS)
     - 0
     - +11.3
     - 0
     - not run
     - 9,841 after global route
   * - clean_signoff_1 (slice)
     - ``make signoff`` from a clean checkout at ed54629 (fcc85c3): slice rebuilt to the same views, SIGNOFF PASS
     - +8.1 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - clean_signoff_1 (top global route)
     - the same run: setup repair after the last slew repair, late ungated registers fed earlier at the tree stage
     - -32.2 (global route, 6 endpoints)
     - -93
     - +20.8 (FF)
     - 0
     - not run
     - 9,839
   * - clean_signoff_1 (top)
     - the same run: detailed route (-45.1), ECO, fill, GDS, views; signoff: every check passes, the record row open
     - +11.8 (SS)
     - 0
     - +12.7 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 9,839
   * - top_record_1
     - signoff with --record on the build of clean_signoff_1: SIGNOFF PASS, the top's row written
     - +11.8 (SS)
     - 0
     - +12.7 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 9,839
   * - clean_signoff_2 (slice)
     - ``make signoff`` from a clean checkout at 7efba27: slice rebuilt, SIGNOFF PASS
     - +8.1 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - deck: no judged marker; LVS passes
     - 3,921
   * - clean_signoff_2 (top global route)
     - slice inputs over 40 ps buffered (623), port window 8 ps inside the limit
     - -0.3 (global route, 1 endpoint)
     - -0.3
     - +10.7 (FF)
     - 0
     - not run
     - 9,859
   * - clean_signoff_2 (top)
     - the same run: detailed route (-34.5), ECO, views; signoff FAIL on 2 slew pins; flat timing -1.0 ps, port skew passes
     - +10.5 (SS)
     - 0
     - +11.2 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 9,859
   * - clean_signoff_3 (top global route)
     - last slew repair repeated until a repair makes no buffer (five rounds: 2, 7, 0, 19, 0 pins over after each route)
     - +22.2 (global route)
     - 0
     - +10.7 (FF)
     - 0
     - not run
     - 9,866
   * - clean_signoff_3 (top)
     - the same run: detailed route (-55.3), ECO (+10.2), views; every signoff check passes, the step failed on the stale pending row; flat timing -5.7 ps (4 endpoints)
     - +10.2 (SS)
     - 0
     - +10.5 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 9,866
   * - top_eco_flat_1
     - trial of the flat-timing ECO on clean_signoff_3's routed top: 58 swaps; flat func SS -5.7 to +10.8 ps, all six flat sessions pass
     - +13.4 (SS, own timing)
     - 0
     - +10.5 (FF)
     - not run
     - not run
     - not run
   * - clean_signoff_4 (slice)
     - make signoff from a clean checkout of 25df10e: the slice's database as clean_signoff_3's; SIGNOFF PASS
     - +8.1 (SS)
     - 0
     - +4.5 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 3,921
   * - clean_signoff_4 (top global route)
     - last slew rounds stop once a route leaves no pin over (three rounds: 2, 7, 0 pins over after each route); the third route lost setup
     - -51.2 (global route)
     - -726
     - +10.7 (FF)
     - 0
     - not run
     - 9,865
   * - clean_signoff_4 (top)
     - the same run: detailed route (-59.5), ECO (+10.4; flat step 63 swaps), views; SIGNOFF PASS at both levels, every own check passes, flat timing passes all six sessions (+10.4 ps at SS)
     - +10.4 (SS)
     - 0
     - +10.9 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 9,865
   * - clean_signoff_4 (trial)
     - one more last slew round with setup repair, from that run's global-route database; exit rule with a setup floor (branch grt-last-setup-floor, not in main)
     - +25.0 (global route)
     - 0
     - +10.7 (FF)
     - 0
     - not run
     - 9,865
   * - clean_signoff_5 (slice)
     - make signoff from a clean checkout of f233852 (repaired RTL): slice to GDS; SIGNOFF FAIL on slew at TT and FF (35 pins, 0.3395 ns at FF) and the record row; run stopped in the top's tree stage
     - +10.8 (SS)
     - 0
     - +7.8 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 3,916
   * - clean_signoff_5 (slice, continued)
     - the same build from the slice's global route at 4e0eefd (slew margin 20%): every sign-off check passes but the record row (merged hit 10, recorded 12)
     - +12.4 (SS)
     - 0
     - +4.1 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 3,919
   * - clean_signoff_5 (slice record run)
     - signoff --record on the continued slice at the RTL of main: SIGNOFF PASS, 28 passed; wrote the slice's row
     - +12.4 (SS)
     - 0
     - +4.1 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 3,919
   * - clean_signoff_5 (top)
     - the top of the repaired RTL from its recorded placement to views (tree stage -126.2 ps at SS, global route +25.5 ps, routed -55.6 ps, ECO 577 Vt swaps); not signed off
     - +5.1 (SS)
     - 0
     - +11.0 (FF)
     - 0
     - 0 router violations; deck and LVS not run
     - not read
   * - clean_signoff_5 (top, flat-timing ECO)
     - the top's ECO stage again with the flat step's clock-entry swap and shift session (d215960): flat check 6 of 6, SIGNOFF PASS in its record run; wrote the top's row
     - +15.8 (SS)
     - 0
     - +11.0 (FF)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 9,917
   * - clean_signoff_6
     - make signoff from a fresh clone of 65d5ee8 on the build of clean_signoff_5, every flow stage kept: both levels SIGNOFF PASS, own checks 12 of 12
     - +15.8 (SS)
     - 0
     - +7.8 (FF, sign-off)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 9,917
   * - clean_signoff_7 (slice)
     - the slice rebuilt to views from an empty build folder, RTL unchanged by the line-drain repair: same figures as clean_signoff_5's continued slice; signoff (no record) at f511398 gives SIGNOFF PASS on the committed row
     - +12.4 (SS, sign-off)
     - 0
     - +4.1 (FF, sign-off)
     - 0
     - 0 router violations; deck: no judged marker; LVS passes
     - 3,919
   * - clean_signoff_7 (top)
     - the top of the line-drain repair (f511398) from an empty build folder: placement +17.5 ps, tree stage -6.8 ps on 3 endpoints; the global route stopped in its second slew round with GRT-0183 (setup -666.4 ps at that round's repair)
     - -6.8 (tree)
     - -8.7 (tree)
     - +12.4 (FF, tree)
     - not read
     - not run
     - not read
   * - rtl_repair_3
     - RTL only: lookup pass and oldest-first decode lines (dbd731c); signoff --only lock,design,bench,mutants,coverage at 1c367d0 passes
     - not run
     - not run
     - not run
     - not run
     - not run
     - not read
   * - clean_signoff_8 (top)
     - the top of dbd731c on clean_signoff_7's slice: placement +55.4 ps, tree -131.9 ps on 80 endpoints, global route ended after four last slew rounds; detailed route stopped with the session
     - -110.4 (global route)
     - -517.6 (global route)
     - +8.3 (FF, global route)
     - 0 (first route; the incremental routes report none)
     - not run
     - 10,488.5
