Top power grid: where the slices draw their current
===================================================

``top_signoff_1`` read a static drop of 6.70% on VDD and 6.45% on VSS against 2%. Read as a map, the voltage file
(``ir/VDD.voltage.csv``) has its lowest points at one node in the middle of each slice, 6.7% at ``u_slice0`` and
6.6% at ``u_slice2`` (west column), 5.5% at the eastern two, while every standard cell of the top sat at 0.4% to
3.2%. On a 20 um raster of the minimum voltage::

  north strip   0.6  0.9  1.4  1.7  1.7  1.4  1.0  0.7  0.9  1.2  1.5  1.5  1.4  1.0  0.7  0.6  0.5
  slice row      .    .    .   6.7   .    .   0.6   .    .    .   5.5   .    .   2.0  1.1  1.0
  channel       0.5  0.8  2.0  3.2  3.1  1.9  1.1  0.6  0.9  2.0  2.5  2.5  2.0  1.0  2.2  1.1  1.1
  slice row      .    .    .   6.6   .    .   0.6   .    .    .   5.4   .    .   2.0  1.1  1.1
  south strip   0.7  1.0  1.5  2.1  2.2  1.5  1.0  0.9  1.0  1.5  2.1  2.1  1.8  1.1  1.0  0.8  0.7

The top's M7 straps did cross every slice, with a via at each crossing of a slice strap pin (192 on each net
over ``u_slice0``), and M8 and M9 crossed them too. What sets the drop is where the analysis puts a hardened
block's current: the whole slice draws at the middle of each of its M6 strap pins (the solver's terminal
nodes), so the current of a slice, about 80 mA, enters at one column of points and must reach them through the
nearest M6-M7 vias and the M7, M8 and M9 straps above. The slice's own drop (0.63% in ``slice_signoff_3``)
comes on top of what the top shows here.

Trial
-----

A scratch session built each grid variant on the top's scan-stage database (slices and tables placed, first
floorplan), gave each slice 57.1 mW (the four slices and tables are 228 mW of the top's 240 mW) and fed VDD at
the sign-off bump points, with the sign-off sheet resistances. It leaves out the top's own cells, so it reads
lower than sign-off (4.85% against 6.70% on the same grid), and served only to rank the variants.

==========================================================  =============  ======================
Grid (pitch, width of each strap)                           Worst drop     M7 taken by power
==========================================================  =============  ======================
M7 10.8 um, 0.544 um; M8 and M9 21.6 um, 1.6 um (as routed)   4.85%          11%
M7 5.4 um                                                     3.43%          22%
M7 5.4 um, M8 10.8 um                                         2.44%          22%
M7 5.4 um, M8 and M9 10.8 um                                  1.98%          22%
M7 5.4 um, M8 and M9 10.8 um, 2.0 um wide                     1.87%          22%
M7 5.4 um, 1.088 um wide, M8 and M9 10.8 um                   1.53%          43%
M7 5.4 um, M8 and M9 5.4 um                                   1.58%          22%
M7 5.4 um, M8 and M9 5.4 um, 2.0 um wide                      1.51%          22%
M7 5.4 um, 0.8 um wide, M8 and M9 5.4 um                      1.37%          32%
M7 5.4 um, 0.8 um wide, M8 and M9 5.4 um, 2.0 um wide         1.30%          32%
==========================================================  =============  ======================

M8 and M9 take no signal wires at the top and 2.0 um is the widest strap that the technology LEF allows
(PDN-0107 at 3.2 um). M7 is the only signal layer over the slices, so it was held to a third. The last row
was committed first; the flow's DRC deck, read afterwards, allows M7 at most 0.64 um wide (M7.W.2, which is not
among the rules that stock blocks break) and only in odd multiples of 32 nm (M7.W.3), so the committed grid
(``flow/dpe_top/pdn.tcl``) has M7 at 0.608 um on the same 5.4 um pitch, between the 0.544 um row (1.51%) and
the 0.8 um row (1.30%), and was not run in this trial. The deck's M8 and M9 limit is 2.0 um (M8.W.5, M9.W.5). The bump feed points are now generated from the grid
(``make bump-grid``), since the M9 strap centres moved with the new width.

Not yet measured: the drop on VSS and the drop with the top's own cells, which only sign-off on the routed
top gives.
