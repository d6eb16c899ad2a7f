Top routed from top_grt_10
==========================

``make top-views`` at the content of commit ``e9e5311`` at 8 threads, from the global route of ``top_grt_10``:
detailed route, ECO (Vt swaps, the scan-enable step, the hold step), fill, GDS with the slices' GDS merged, and the
hand-off views. Figures from ``build/dpe_top/route.log``, ``eco.log``, ``eco_scan.log``, ``eco_hold.log`` and
``reports/``.

Detailed route
--------------

26,361 violations after the first pass, then 4,547, 3,295, 87, 7, 6, 3, 3 and none after the ninth, in 55 minutes
(peak 23.1 GB). 848,058 um of wire (M2 153,500, M3 250,691, M4 173,733, M5 140,689, M6 72,576, M7 56,865 um).

ECO
---

On the routed extraction, setup at SS read -56.4 ps on 62 endpoints (TNS -759.9 ps) and hold +15.7 ps at SS and
+12.8 ps at FF. One setup round swapped 479 cells on the 107 endpoints under 10 ps, and setup then met with its
10 ps in hand. Three slew rounds swapped 7 drivers; 4 nets stayed over the ECO's 300 ps, up to 312.0 ps
(``place12408/A``), under the 320 ps limit. The scan-enable step swapped 227 buffers (shift-mode scan_en setup at
SS -679.8 ps before, +604.5 ps after). The hold step found nothing to mend.

==========================================  ====================================  ====================================
Figure                                      ``top_final_5``                       this run
==========================================  ====================================  ====================================
Setup WNS at SS, end of global route        -4.2 ps (9 endpoints)                 -33.8 ps (12 endpoints)
Setup WNS at SS, routed, before the ECO     -36.4 ps (60 endpoints)               -56.4 ps (62 endpoints)
Setup WNS at SS after the ECO (final)       -8.3 ps (8 endpoints)                 +14.7 ps
Hold WNS at SS / FF (final)                 +14.1 / +15.3 ps                      +10.0 / +8.3 ps
Slew over 320 ps at the end of global route 55 pins, worst 547.5 ps               2 pins
Slew over 320 ps in the final report        43 pins, worst 452.2 ps               none (worst 312.0 ps)
==========================================  ====================================  ====================================

Reading
-------

The routed top lost 22.6 ps of setup against its global route (32.2 in ``top_final_5``), and the Vt swaps recovered
it all, since no failing path was a clock-gate enable of the kind that the swaps could not speed: the response gate
change removed those. The slew repair after the timing repairs held through detailed routing. Hold fell from
+15.7/+12.8 ps on the ECO's extraction to +10.0/+8.3 ps in the final report after the scan-enable swaps and fill.
Sign-off's figures for this database are in ``top_signoff_6``.
