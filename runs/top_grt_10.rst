Top from synthesis to global route with the response gate change and the second slew repair
===========================================================================================

``make top-views`` at the content of commit ``e9e5311`` at 8 threads, in a build folder copied from that of
``top_final_5``: the slice's stages from global route on (same views, ``slice_signoff_8``), then the top from
synthesis, since the collector's RTL changed. Figures from ``build/dpe_top/cts.log``, ``grt_design.log``,
``grt.log`` and ``reports/``.

==========================================  ====================================  ====================================
Figure                                      ``top_grt_9`` (flow run)              this run
==========================================  ====================================  ====================================
Setup WNS at SS, tree stage                 -2.1 ps                               -0.8 ps (2 endpoints)
Hold WNS at FF, tree stage                  +13.8 ps                              +11.8 ps
Setup at SS, first session's first route    (see ``top_grt_9``)                   -14.1 ps (50 endpoints)
Setup at SS, second session's first route   -481.6 ps                             -399.3 ps (1,752 endpoints)
Slew repair on that route                   857 buffers in 493 nets               841 buffers in 476 nets
Setup after setup repair (its own table)    +25.1 ps                              -9.4 ps (``u_slice1/in_data[122]``)
Hold endpoints repaired (25 ps margin)      7,934                                 8,227
Slew repair after the timing repairs        not run                               74 pins over 224 ps, 93 buffers in 63 nets
Setup WNS at SS, end of global route        -4.2 ps (9 endpoints)                 -33.8 ps (12 endpoints, TNS -139.8)
Hold WNS at SS / FF, end                    +34.0 / +17.6 ps                      +29.4 / +21.6 ps
Slew over 320 ps, end                       55 pins, worst 547.5 ps               2 pins
Overflow, wire length                       0, 943,966 um                         0, 946,369 um
Cells, SLVT share, utilization              64,910, 7.3%, 39.8%                   65,443, 7.4%, 39.9%
==========================================  ====================================  ====================================

Reading
-------

The response gates are gone from the worst paths: at the tree stage the worst endpoints are the chunk gates'
enables of slice 0 and slice 3 (-0.8 to +0.7 ps), and at the end of global route none of the twelve failing
endpoints is a gate.

The second slew repair did what it was for: 2 pins over 320 ps at the end, against 55. It also made setup worse.
Setup repair had ended at -9.4 ps (one endpoint, ``u_slice1/in_data[122]``), and after hold repair and the slew
repair the worst is -33.8 ps on twelve paths from ``u_fetch/g_slice[2].select_chunk[0]`` to ``u_slice2/in_data``:
the register is clocked at 599.8 ps and slice 2's pin at 339.6 ps, and the select reaches its 128 multiplexers
through ten buffers (490 ps), among them ``load_slew27210``, one of the slew repair's. Nothing repairs setup after
that step.

Trial, outside the flow: a setup repair after the slew repair
------------------------------------------------------------

On this run's ``grt.odb`` at 4 threads: a fresh global route (the routes themselves are not stored in the
database), then ``repair_timing -setup -setup_margin 25 -repair_tns 100``, an incremental route and the corner
report. The fresh route is not the flow's: 972,167 um against 946,369, setup -14.1 ps at SS on 9 endpoints (not
-33.8), and 11 pins over 320 ps, up to 738.9 ps (``place12157/A``), against 2. The repair's own table started at
-170.6 ps (``u_slice1/in_data[118]``) and ended at its target in about a minute (172 cells resized, 23 buffers),
but the corner report after the incremental route read the same -14.1 ps on the same 9 endpoints, and the slew
misses stood as before. The two readings were not reconciled in this session. What it shows: the global route of
a placement is not the same twice, so the slew and setup that detailed routing inherits are those of the flow's
own last incremental state, and any repair must run on that state, last, in the session that writes the guides.

The tree stage also reported 41 top registers across slice pins later than their window, by up to 7.1 ps, which it
counts but does not move; ``top_signoff_5``'s flat timing failed its port skew on two of that kind.
