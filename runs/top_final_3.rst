Top routed from top_grt_6, with a scan-enable ECO
=================================================

``make top-views`` from the global route of ``top_grt_6`` at 8 threads: detailed route, the Vt-swap ECO, fill, GDS
with the slices' GDS merged, and the hand-off views. The ECO stage was run twice. The first pass had no scan-enable
step, and its sign-off run (``top_signoff_3``, first start) found the shift mode's setup miss below, so the stage
gained ``flow/dpe_top/eco_scan.tcl`` and was run again on the same routed database. Figures from
``build/dpe_top/route.log``, ``eco.log``, ``eco_scan.log``, ``final.log`` and ``reports/``.

Detailed route
--------------

25,870 violations after the first pass, then 4,281, 2,812, 96, 24, 18 and none after the seventh, in 50 minutes
(``top_final_2`` needed 64 passes and 85 minutes, and left one short). 831,542 um of wire (M2 150,821, M3 247,490, M4
168,907, M5 136,281, M6 72,455, M7 55,587 um) and 748,910 vias. The 4.32 um channel beside the tables took the nets
that had shorted in the 1.9 um gap there. Antenna check: no violation (the technology LEF states no antenna rule).

ECO
---

On the routed extraction, setup at SS read -70.0 ps on 36 endpoints (TNS -760.6 ps) and hold +27.6 ps at SS and +3.5 ps
at FF. Two setup rounds swapped 324 cells to a faster Vt, and three slew rounds 54 drivers, with 20 drivers of nets
over 300 ps left that have no faster Vt. Setup then read +7.2 ps at SS.

The flow times the functional mode, where scan_en is held, and excludes scan_en's setup from repair. In shift mode
sign-off times the clock gates' SE pins from the port (4 ns input delay in the 10 ns shift period), and the chain of
about 70 placement buffers that carries scan_en across the die reached the last gate 290.8 ps late at SS on 139
endpoints. ``eco_scan.tcl`` reads the shift SDC on the same extraction, swaps each buffer on a failing scan_en path to
the next faster Vt (95 buffers), and adds them to the ECO's list; its own timing then read +653.6 ps on that path.

==========================================  ====================================  ====================================
Figure                                      ``top_final_2``                       this run
==========================================  ====================================  ====================================
Router violations left                      1 (M6 short at ``u_slice1``)          0
Setup WNS at SS, routed, before the ECO     -85.9 ps (152 endpoints)              -70.0 ps (36 endpoints)
Setup WNS at SS after the ECO (final)       -20.5 ps (32 endpoints)               +7.2 ps
Hold WNS at FF (final)                      +4.1 ps                               +3.5 ps
scan_en setup in shift mode at SS           (passed)                              -290.8 ps before, +653.6 ps after
Slew misses in the flow's final report      98 nets over 300 ps                   27 pins over 320 ps, worst 366.7 ps
Cells, SLVT share (flow's count)            7.5%                                  7.2% (eco stage)
==========================================  ====================================  ====================================

The 27 slew misses left are the data inputs of ``u_slice0``'s bit-50 chunk registers in the collector (366.7 ps, a
slice output that drives them over the die), the inputs of five slice input buffers (331 to 358 ps), a few repair
buffers, and the SE pins of eight clock-gate copies (320 to 325 ps, on the scan_en chain before the scan ECO). They
need buffers, which a Vt swap can't give, so they are left to the next placement.
