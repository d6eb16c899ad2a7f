Top to GDS, first pass
======================

``make top-views`` from the global route of run ``top_grt_4``: detailed route, the Vt-swap ECO, fill, GDS with
the slices' GDS merged, and the top's hand-off views. Figures from ``build/dpe_top/route.log``, ``eco.log``,
``final.log`` and ``reports/``.

Detailed route (8 threads): 20,162 violations after the first pass, 3,237 after the second, then 47, 7 and 0;
1 h 41 min. 739,368 um of wire (M2 135,508, M3 225,455, M4 150,754, M5 128,317, M6 58,215, M7 41,116 um) and
618,061 vias. Antenna check: no violation (the technology LEF states no antenna rule).

On the ECO's extraction of the routed top, setup at SS was -52.0 ps on 43 endpoints and hold at FF -4.9 ps on
7. Three setup rounds swapped 81 cells to a faster Vt and left 7 endpoints under the 10 ps aim, and three slew
rounds swapped 223 drivers; 276 cells changed master in all (56 to LVT, 220 to SLVT).

==========================================  ====================================
Figure                                      this run
==========================================  ====================================
Setup WNS at SS after the ECO (final)       +3.6 ps (worst slack of the clk group)
Hold WNS at FF (final)                      -4.9 ps, 7 endpoints, TNS -15.1 ps
Hold WNS at SS (final)                      +5.1 ps
Cells (taps and fill aside)                 49,951: 25,330 logic, 11,664 flops
SLVT share                                  8.7%
Standard-cell area                          8,276.3 um2, 32.7% of the rows
Pins over 320 ps of slew (ECO extraction)   273, up to 1.125 ns
==========================================  ====================================

The stage's corner summary (``reports/final.corners.rpt``) prints +1111.6 ps as the slow corner's setup. When no
endpoint fails, that summary takes the first path group's worst path, here the reset synchroniser's
``max_delay`` path, and not the worst of all groups; the stage report's ``wns_ps`` (+3.6 ps) is the design's
worst. The summary is left as it is in this pass, since its script is an input of every stage from the clock
tree on.

Slew: 159 of the 273 pins are D pins of the fetch's read-data buffers (``u_fetch/g_buffer[*].data``), each
read-data bit reaching eight buffers along the west strip, and 90 are slice input pins (``in_data``,
``hit_line``, ``hit_slot``, ``hit_half``, ``in_slot``, ``in_bytes``, ``in_first``, ``out_ready``), whose nets
cross the channels. The global-route repair met the slew limit on global-route parasitics; the detailed routes
are longer, and the ECO can only swap Vt, which does not reach them. The next pass repairs slew at global route
with a margin.
