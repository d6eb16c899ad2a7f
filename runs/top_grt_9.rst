Top global route in two sessions: slew repair on placement parasitics, then repair on routes without layers by resistance
=======================================================================================================================

The rebuild of the top at ``78113fb`` (``make top-grt`` at 8 threads from the tree database of ``top_grt_8``'s
flow) was stopped in its global route: its first ``repair_design`` took about 105 minutes, and the second, after
the slice input buffers, ran over 160 minutes without a progress line. This record is the diagnosis, the trials
on databases of that flow, and the global-route flow that came out of them (commits ``f51610d``, ``350e97e`` and
``670fda2``). No database of the committed flow has been routed in detail yet.

Cause of the time
-----------------

Stack samples of the running stage (``gdb -batch -ex bt`` three times, and ``perf record`` for 40 s) read the
same chain each time::

    grt::FastRouteCore::mazeRouteMSMDOrder3D / mazeRouteMSMD
    grt::FastRouteCore::run
    grt::GlobalRouter::findRouting
    grt::GlobalRouter::updateDirtyRoutes
    est::EstimateParasitics::ensureWireParasitic
    rsz::Resizer::resizeToTargetSlew
    rsz::RepairDesign::makeRepeater

With global-route parasitics, every buffer that ``repair_design`` makes has the global router route its dirty
nets again before the buffer is sized: about 6 s a buffer on the top with layers by resistance (868 buffers in
about 105 minutes). Without layers by resistance the same kind of repair made 848 buffers in 4 minutes (trial A
below), so the time is in the resistance-aware 3D maze of the router's update.

Trials
------

Each on a copy of the flow outside the build folder, one OpenROAD session each, 4 threads; the flow run is the
one of ``make top-grt`` at ``350e97e``, 8 threads.

================================================================  ====================================================
Trial                                                             Result
================================================================  ====================================================
One session: slew repair on placement parasitics, then the        455 buffers in 234 nets in 16 s; the slice input
slice input buffers                                               buffers stopped with signal 11 in
                                                                  GlobalRouter::addDirtyNet (the repair's new nets
                                                                  were unknown to the incremental route)
The same, the repair inside an incremental global route           GRT-0228 at its end (horizontal edge usage 65535,
                                                                  an underflow)
The same, the design routed again in full after each repair,      GRT-0183 (heap underflow in the 3D maze) in the
then a repair on the global routes                                repair's first update
The same without that last repair (routes of the first session)   269 pins over the slew limit on the global routes,
                                                                  up to 727.6 ps; setup at SS -191.0 ps on 846
                                                                  endpoints before setup repair, +25.0 ps after it;
                                                                  hold repair found 7,715 endpoints inside 25 ps
                                                                  (stopped there)
Flow run at ``350e97e``: second session, a fresh session's        GRT-0183 in the repair's first update, at the same
global route (with layers by resistance) and repair on it         net as the trial above
Trial D: the same, the router's resistance-aware mode turned off  GRT-0183 again, same net
after its first route
Trial A: the same, the second session routed without layers by    see the table below: repair passed
resistance
================================================================  ====================================================

OpenROAD's tracker has GRT-0183 in the 3D maze of incremental routes, worse with resistance-aware routing,
and its fix (recovering the edge instead of stopping) merged after the version installed here.

Why a repair on placement parasitics alone is not enough: on the routes of the first session, the worst slew
miss is net ``net26643``, from a repair buffer (``wire26680``, BUFx16f) at x 217.2, y 116.8 um to ten loads in
the collector at x 246.6 to 256.0, y 211.0 to 228.3 um (half perimeter about 150 um). The router took it 295.3 um
(M2 69.5, M3 124.3, M4 101.5 um) round a slice, and the slew at the registers reads 727.6 ps (wire delay 240.9
ps), while the placement estimate, which knows no detour, read no pin over the limit. The 269 misses are the
collector's ``line_held`` and ``merged_held`` inputs (107) and the fetch buffers' data inputs (56), with their
gates.

The worst setup path before setup repair in that trial (-194.0 ps on a fresh global route of the same database)
ran through two BUFx2 fanout buffers, each driving 32 loads at 192 to 201 ps of slew (``u_intake/fanout27626``,
``u_intake/fanout26944``): the fanout cut at 32 builds its trees from the smallest buffer on timing paths too,
and setup repair then sizes them up.

The committed flow
------------------

- ``flow/dpe_top/grt_design.tcl``, first session: global route with layers by resistance, slew repair on
  placement parasitics (30% margin), legalization, a full global route again, the slice input buffers chosen on
  its slews (pins over 100 ps), their nets and the fanout cut repaired on placement parasitics, database
  ``grt_design.odb``.
- The global-route script, second session from that database (``GRT_SOURCE=grt_design``): a fresh global route
  without layers by resistance, repair on its parasitics, setup and hold repair and antenna check as before.

Figures
-------

From the logs of the flow run at ``350e97e`` (first session) and of trial A (second session on that database):

========================================================  ==========================================================
Figure                                                    Value
========================================================  ==========================================================
First global route (layers by resistance), setup at SS    906,386 um, no overflow; -23.8 ps on 106 endpoints; hold
before repair                                             +7.5 ps at FF
Slew repair on placement parasitics                       281 slew and 3 capacitance violations; 455 buffers in 234
                                                          nets, 71 resized, 16 s
Slice input buffers                                       459 at pins over 100 ps
Their nets and the fanout cut, on placement parasitics    191 slew and 368 fanout violations; 1,201 buffers in 559
                                                          nets, 152 resized
Second session's global route (no layers by resistance),  944,101 um; -481.6 ps on 1,561 endpoints; hold -0.4 ps at
setup at SS before repair                                 FF on 2
Repair on its parasitics                                  500 slew and 1 capacitance violations; 848 buffers in 490
                                                          nets, 25 resized, 4 minutes
Setup repair (25 ps margin)                               1,654 endpoints; to +25.3 ps: 622 resized (230 up, 390 to
                                                          a faster Vt), 65 buffers, 7 removed, 3 cloned, 19 pin
                                                          swaps, 4 minutes
Hold repair (25 ps margin)                                7,908 endpoints inside the margin, nearly all scan links
                                                          (SI pins); 64,835 cells after it against about 56,990
                                                          before, so about 7,840 hold buffers (the tool's own
                                                          count line reads 10, against its iteration table); the
                                                          worst endpoint stayed at +15.6 ps inside the margin
                                                          (RSZ-0064); 55 minutes
After the last incremental route (trial A)                no overflow (33.1% of the derated resources); setup at SS
                                                          +3.6 ps, hold +37.1 ps (SS) and +17.9 ps (FF); no
                                                          antenna violation; 64,835 cells, 7.2% SLVT, utilization
                                                          39.8%; pins over the slew limit on these routes not
                                                          counted
========================================================  ==========================================================

The first routes of the three 8-thread runs of this tree stage (``top_grt_8``, the rebuild at ``78113fb`` and
the run at ``350e97e``) read 906,570, 906,439 and 906,386 um and -23.6, -23.7 and -23.8 ps: the global router
does not repeat exactly here.

Reading
-------

Repair on placement parasitics takes seconds, but can't see the router's detours round the slices, so the second
session's repair on its own routes is needed, and it runs only without resistance-aware layers in this OpenROAD.
Without them the first route reads much worse setup (-481.6 ps against -23.8 ps), which setup repair made up with
490 cells to a faster Vt and 255 sized up, and the SLVT share stayed at 7.2%. Trial A met setup and hold at
global route with no overflow, so its flow is what the committed scripts run. What it costs is hold buffers:
about 7,840 at global route against 223 in ``top_grt_8``, nearly all on scan links, with a 25 ps margin on
links that the tree stage had repaired to 15 ps; the next run should read whether routing keeps them met before
that margin is cut.

A flow run of ``make top-grt`` at ``670fda2`` (8 threads; the top's settings changed, so from the floorplan, with
the tree stage's figures as before) finished its global route at 02:40: first session 906,585 um and -24.3 ps at
SS on 109 endpoints, 464 slice input buffers; second session 943,966 um, 857 buffers in 493 nets, setup repair to
+25.1 ps (745 resized, 490 to a faster Vt), 7,934 hold endpoints inside the margin; at the end setup -4.2 ps at
SS on 9 endpoints (TNS -14.0 ps), hold +34.0 ps (SS) and +17.6 ps (FF), no overflow, 64,910 cells, 7.3% SLVT,
utilization 39.8%. Its database was kept in the build folder but not yet routed in detail.
