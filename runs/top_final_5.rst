Top routed from the two-session global route (top_grt_9)
=========================================================

``make top-views`` at commit ``f4af5af`` (flow of ``670fda2``) at 8 threads, from the global route that the flow
run of ``top_grt_9`` left in the build folder: detailed route, ECO (Vt swaps, the scan-enable step, the hold step),
fill, GDS with the slices' GDS merged, and the hand-off views. Figures from ``build/dpe_top/route.log``,
``eco.log``, ``eco_scan.log``, ``eco_hold.log``, ``reports/`` and, for the global route, ``reports/grt.rpt``.

Detailed route
--------------

25,953 violations after the first pass, then 4,607, 3,083, 101 and none after the fifth, in 52 minutes (peak
22.9 GB). 847,691 um of wire (M2 152,533, M3 250,420, M4 173,397, M5 141,814, M6 71,436, M7 58,092 um).

ECO
---

On the routed extraction, setup at SS read -36.4 ps on 60 endpoints (TNS -997.5 ps) and hold +14.1 ps at SS and
+16.5 ps at FF. Two setup rounds swapped 261 cells to a faster Vt; a third found none left on 16 endpoints under
10 ps. Three slew rounds swapped 25 drivers, and 12 drivers of nets over 300 ps had no faster Vt left. The scan-enable
step swapped 268 buffers (shift-mode scan_en setup at SS -1,157.5 ps before, +224.1 ps after). The hold step found
no endpoint to mend (+12.7 ps at FF). 512 cells took a new master.

==========================================  ====================================  ====================================
Figure                                      ``top_final_4``                       this run
==========================================  ====================================  ====================================
Setup WNS at SS, global route               (``top_grt_7``) +3.4 ps               -4.2 ps (9 endpoints)
Setup WNS at SS, routed, before the ECO     -49.2 ps (89 endpoints)               -36.4 ps (60 endpoints)
Setup WNS at SS after the ECO (final)       -22.1 ps (26 endpoints)               -8.3 ps (8 endpoints, TNS -50.9)
Hold WNS at SS / FF (final)                 +14.8 / +13.7 ps                      +14.1 / +15.3 ps
Slew over 320 ps at the end of global route (not counted)                         55 pins, worst 547.5 ps
Slew over 320 ps in the final report        41 pins, worst 382.2 ps               43 pins, worst 452.2 ps
Cells                                       (see ``top_final_4``)                 64,910, SLVT 7.5% of the top
==========================================  ====================================  ====================================

Reading
-------

Setup: all eight failing endpoints are clock-gate enables of the collector's response gates, from
``u_slice0/out_chunk[1]`` as in ``top_final_4``. The path (``reports/final.rpt``): the slice's clock pin at 345.4 ps,
its output 429.6 ps later at the slice's north edge (92.8, 204.6 um), four SLVT placement buffers to the south-east
corner (about 345 ps: down the channel between the slice rows, east along it and south to y = 20 um), six levels
of enable logic (150 ps), and four buffers back north to the response gates along the east strip (260 ps). The
enable logic stands in the south-east corner already after global placement, beside the collector's control
registers (centroid (282, 18) um of the 36 registers that feed it), while its gates stand along the middle and north
of the east strip (y = 103 to 180 um), so the path crosses the die from north-west to south-east and comes back
north. A trial that moved the frame-write handshake pins to the middle of the east edge, beside the response
handshake, left those registers in the south-east corner after global placement (centroid (250, 16) um), so the
pins do not hold them there.

Slew: the global route's report (``reports/grt.rpt``) already lists 55 pins over 320 ps, up to 547.5 ps
(``place15919/A``), on nets that the incremental routes after setup and hold repair led round a slice on M2 and M3:
``net28595``, a two-pin net of 206 um half perimeter, has 160 um of M2 and 98 um of M3 in its guides, and
``u_collect/net14824`` (17 loads) runs up to the die's north edge and back. The flow repairs slew only before the
timing repairs, so these were never repaired; the detailed route kept them as routed there (452.2 ps worst after
the ECO's swaps).

Fixes taken into the next run: a slew repair on the final global routes, after the timing repairs
(``flow/scripts/grt.tcl``), and the response gate's enable without the stream's completion (see ``top_final_6``).
