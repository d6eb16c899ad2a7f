Layout of the line-drain repair, from an empty build folder
===========================================================

The build folder of ``clean_signoff_6`` did not survive a change of machine, so the layout of the repaired RTL (run
record ``rtl_repair_2``) started from an empty ``build/``, in a fresh clone with flow stages at 8 threads: first the
slice at ``057f5ef`` (``make slice-views slice-abstract``), whose RTL the repair leaves as it is, then the top at
``f511398`` (``make top-views``). The tests and the model that came after ``f511398`` change no input of a flow stage.

The slice
---------

The slice came out as in ``clean_signoff_5``: synthesis 29,899 cells, final report setup +10.6 ps at SS and hold
+15.2 ps at SS and +4.4 ps at FF, in 39 min 42 s for all its stages. ``signoff run signoff/dpe_slice.toml`` on this
build, in the same clone at ``f511398``, gave SIGNOFF PASS with the committed record row (29 passed, record 18 of 18;
figures ``bench_cycles=16215``, ``setup_slack_ns=0.012374``, ``hold_slack_ns=0.004129``, ``power_mw=53.595``).

The top
-------

Synthesis: 41,917 cells (41,328 before the repair). Placement: 46,159 cells (26,320 logic without buffers and ties,
12,365 flops), setup +17.5 ps at SS with ideal clocks.

Tree stage: before its repair setup -629.9 ps at SS on 1,188 endpoints and hold -129.9 ps at SS, -75.9 ps at FF; after
it setup -6.8 ps at SS on 3 endpoints and hold +18.3 ps at SS and +12.4 ps at FF (7,465 hold buffers). The run of
``clean_signoff_5`` ended this stage at -126.2 ps on the collector's clock-gate enables; this time the stage's setup
repair reached them (the cause of the difference was not traced).

Global route, first session: -37.3 ps at SS on 456 endpoints after its first route, then 452 buffers of slew repair
and 527 of the slice-input step. Second session: its first route (974,639 um) read -342.4 ps at SS on 1,484 endpoints
(``clean_signoff_5``: -422.2 ps). Slew repair made 573 buffers in 345 nets, setup repair started from -260.6 ps on
1,505 endpoints, and hold repair ran 8,290 rows of its table on the scan links of the fetch and ended with::

  [WARNING RSZ-0064] Unable to repair all hold checks within margin.
  [INFO RSZ-0032] Inserted 8 hold buffers.

The first of the last slew rounds started from setup +20.9 ps at SS (4 endpoints inside the 25 ps margin) and made
130 buffers, but its route left 619 pins over the slew limit (16 after the first round in ``clean_signoff_5``). The
second round made 465 buffers in 215 nets, its setup repair started from -666.4 ps at SS on 281 endpoints (worst at
``u_slice2/in_data[96]``), and its incremental update stopped the stage 2 h 45 min after it began::

  [ERROR GRT-0183] Net clknet_0_clk_tap_west_south_net: heap underflow during 3D maze routing.
  Error: grt.tcl, 80 GRT-0183

GRT-0183 is a known fault of the installed router in incremental updates, which later versions recover from by
restoring the affected edges. It had stopped trial routes of this top before (the top's settings and
``grt_design.tcl`` record two). The flow now catches it and routes the whole design again (``ade9399``), a path that
has not yet run. The first global-route session is now a make stage of its own, so that a failed second session
restarts from its database.

Not done in this record
-----------------------

Why the first slew round's route left 619 pins over the limit, where the same step left 16 before, was not traced;
the rounds' nets round a slice and the first round's buffers were not read. After ``ade9399`` the slice was taken
through its global route to its views again, since its global-route stage reads the same script, and the top's
first global-route session was run again as its own stage. The slice's views came out byte for byte the same (its
final report again +10.6 ps setup at SS and +4.4 ps hold at FF), so the top's stages up to the tree were kept; the
slice's sign-off was not run again on this rebuild. The first session repeated its figures (-37.3 ps at SS after
its first route, 452 buffers of slew repair) and was stamped after 75 min of ``make top-grt-design``, slice stages
included. The top's
second global-route session, detailed route, ECO, final stage and views, the top's record run, the own checks and
one ``make signoff`` from a clean checkout remain. At 8 threads the second session took 2 h 35 min up to the failure,
and the detailed route took 2 h 16 min in ``clean_signoff_5``.
