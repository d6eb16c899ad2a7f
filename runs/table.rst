Run table
=========

Slack is at the slow corner with the functional SDC, ideal clocks and placement parasitics. Hold, overflow
and DRC wait for the clock tree and routing stages, except where a trial global route is noted. Area is
standard-cell area without macros and blocks.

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
