Top routed from top_grt_7, with a slew ECO tried and dropped
=============================================================

``make top-views`` from the global route of ``top_grt_7`` at 8 threads: detailed route, ECO, fill, GDS with the
slices' GDS merged, and the hand-off views. Before it, the slice's flow was run again from its ECO stage, since the
ECO's cell lookup had changed (below); its swaps, netlist, DEF and views came out byte for byte the same (only the
SPEF's date differs). Figures from ``build/dpe_top/route.log``, ``eco.log``, ``eco_scan.log``, ``final.log`` and
``reports/``.

Detailed route
--------------

24,597 violations after the first pass, then 3,983, 3,036 and none after the eighth, in 49 minutes (``top_final_3``:
7 passes, 50 minutes). 821,980 um of wire. Antenna check: no violation.

A slew ECO with buffers, tried and dropped
------------------------------------------

The ECO stage first had a slew step ahead of the Vt swaps (``flow/dpe_top/eco_slew.tcl`` in commit ``80cf090``):
``repair_design`` on the routed top's extraction with every placed cell locked, legalization of the new buffers
only, their nets' wires taken out, an incremental global route and a detailed route. On this database it found 225
pins over 300 ps and made 54 buffers and 4 resized cells on 62 nets, 113 nets to route again. The detailed route
then:

1. stopped ten minutes in with DRT-1231, no access point at ``u_collect/g_quarter[1].response_held[100]/SE``, a
   pin that the repair had not touched;
2. with that pin's net's wires taken out too, ran again, left 5,501 violations after its first pass, 2,551 after
   its fourth, and then 60 more passes without a change, 50 minutes in all.

The step was taken out of the flow, and the stage runs as before: the Vt-swap ECO on the routed database, the
scan-enable step and the swaps applied. The same step on ``top_final_3``'s database (a trial outside the flow)
had routed clean with a first form that made 140 repeaters, but cost 48 ps of setup on a slice input path.

ECO
---

The ECO's rounds now find the cells of a failing path through the timer: by name they had missed every cell inside
a generate block (``g_slice[0]`` in the timer is ``g_slice\[0\]`` in the database), which is most of the fetch and the
collector. On the routed extraction, setup at SS read -49.2 ps on 89 endpoints (TNS -1,481.2 ps) and hold +27.4 ps at
SS and +13.5 ps at FF. Two setup rounds swapped 417 cells to a faster Vt and a third found none left to swap on 30
endpoints under 10 ps; two slew rounds swapped 61 drivers, with 29 drivers of nets over 300 ps left. The scan-enable
step swapped 98 buffers (shift-mode scan_en setup -247.7 ps before, +689.1 ps after). 531 cells took a new master.

==========================================  ====================================  ====================================
Figure                                      ``top_final_3``                       this run
==========================================  ====================================  ====================================
Router violations left                      0                                     0
Setup WNS at SS, routed, before the ECO     -70.0 ps (36 endpoints)               -49.2 ps (89 endpoints)
Setup WNS at SS after the ECO (final)       +7.2 ps                               -22.1 ps (26 endpoints, TNS -297.9)
Hold WNS at FF (final)                      +3.5 ps                               +13.7 ps
scan_en setup in shift mode at SS           -290.8 ps before, +653.6 ps after     -247.7 ps before, +689.1 ps after
Slew misses in the flow's final report      27 pins over 320 ps, worst 366.7 ps   41 pins over 320 ps, worst 382.2 ps
SLVT share (``check-layout-top``)           7.3% top, 10.8% overall               7.4% top, 10.8% overall
==========================================  ====================================  ====================================

Reading
-------

Every failing setup endpoint is a clock-gate enable of the collector's response gates in quarters 2 and 3, reached
from ``u_slice0/out_chunk[1]``: the slice's clock pin at 347.6 ps, its output 434.0 ps later, four SLVT placement
buffers across the die (about 340 ps), then the collector's enable logic, all SLVT already. Two changes of the tree
stage cost this path: those response gate copies were the late ones that the tree now feeds earlier (the quarter-3
copy was sign-off's port-skew miss), so their enables have less of the cycle, and ``u_slice0``'s clock pin now hangs
where its own pairs leave most room, later than the middle of its port range. In ``top_final_3`` the same path class
was the worst and was met by 7.2 ps.

The slew misses grew: the inputs of seven slice input buffers (320.6 to 372.0 ps), five repair and placement buffers
(333.0 to 382.2 ps), three fetch buffer data inputs (325 to 327 ps, bit 470) and 26 clock-gate SE pins on the scan-enable
chain (320 to 337 ps). None has a faster Vt left, and the slew ECO that would buffer them did not route.

The flow's final report reads the SE pins at the functional mode's settings, with scan_en left free.
