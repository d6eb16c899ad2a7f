Top to GDS on the 1.40:1 outline
================================

``make top-views`` from the global route of run ``top_grt_5``: detailed route, the Vt-swap ECO, fill, GDS with the
slices' GDS merged, and the top's hand-off views, at 8 threads. Figures from ``build/dpe_top/route.log``,
``eco.log``, ``final.log`` and ``reports/``.

Detailed route
--------------

27,045 violations after the first pass, 4,692 after the second, then 3,584, 99, 20 and 4, which stayed for 22 passes
and fell to 1 by the 64th; 1 h 25 min. 859,514 um of wire (M2 153,712, M3 252,078, M4 179,612, M5 139,763, M6
74,957, M7 59,415 um) and 780,026 vias. Antenna check: no violation (the technology LEF states no antenna rule).

The violation left is a short on M6 at the east edge of ``u_slice1`` (``reports/route_drc.rpt``, x 284.98 to 285.23
um, inside the slice's outline, which ends at 285.768 um), on net ``net27370``. The three that the router cleared in
its last passes were on the same net and on ``net27367`` at ``u_slice3``. Both nets are driven by a BUFx16f that
global-route repair put in the east strip north (``wire27409``, at 288.8, 197.5 um) and south (``wire27406``, at
288.8, 44.1 um) of the tables, and both reach loads in the channel between the slice rows (x 243 to 252 um). Their
routes run south or north through the 1.9 um between the eastern slices' east edge and the tables' column (the
tables' 2 um halo), and jog on M6 into the slice's blocked outline there. Not fixed in this run: it needs either a
wider gap beside the tables or those two nets kept out of it, and a routed ECO.

ECO
---

On the ECO's extraction of the routed top, setup at SS was -85.9 ps on 152 endpoints (TNS -2,445.8 ps) against
-12.6 ps at global route, and hold +30.3 ps at SS and +4.1 ps at FF. Three setup rounds swapped 506 cells to a faster
Vt and left 55 endpoints under the 10 ps aim, and two slew rounds swapped 119 drivers, with 98 drivers of nets over
300 ps left. The 625 swaps changed the master of 601 cells (339 now LVT, 262 SLVT); some cells were swapped twice.

==========================================  ====================================  ====================================
Figure                                      ``top_final_1``                       this run
==========================================  ====================================  ====================================
Setup WNS at SS, routed, before the ECO     -52.0 ps (43 endpoints)               -85.9 ps (152 endpoints)
Setup WNS at SS after the ECO (final)       +3.6 ps                               -20.5 ps (32 endpoints, TNS -317.4)
Hold WNS at FF (final)                      -4.9 ps (7 endpoints)                 +4.1 ps
Hold WNS at SS (final)                      +5.1 ps                               +30.3 ps
SLVT share                                  8.7%                                  7.5%
Router violations left                      0                                     1 (M6 short at ``u_slice1``)
==========================================  ====================================  ====================================

The ten worst of the 32 endpoints that fail after the ECO (the ten that ``reports/eco.rpt`` prints; the other 22
were not listed) are clock-gate enables in the collector (``u_response_gate`` of each quarter and ``u_line_gate`` of
slice 0's chunks), reached from ``u_slice0``'s ``out_chunk`` outputs. The worst
(-20.5 ps) leaves the slice's pin 412 ps after its clock pin, crosses from the north-west slice to the east strip
through three placement buffers (316 ps of the path), and ends on a BUFx16f that drives the enables of 30 copies of
one clock gate with 180 ps of slew, where each gate wants 81 ps of enable setup. The gate copies come from the tree
stage's splitting (at most 24 registers and 25 um each), so one enable net reaches 30 gates spread along the strip.
The next fix is at that cause: fewer copies of the collector's gates, or the enable registered beside them, as the
fetch's read-data enable was in commit ``bc4ba18``.

The flow's own final figures are judged here; sign-off's, on the same database, are in the README where a run
of it exists.
