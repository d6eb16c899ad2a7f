Top placement on the reworked collector and intake
==================================================

``make top-place`` after the collector's response pick moved a cycle ahead and the intake's lookup was
restructured. The top was synthesized against the placed slice's views (``build/dpe_slice/views_placed``) and
floorplanned and placed with the routed slice's views (``build/dpe_slice/views``, run ``slice_final_1``), so
its slack now rests on the routed slice's own timing model rather than a trial tree.

=========================================  ===============  ===============
Figure                                     top_place_1      top_place_2
=========================================  ===============  ===============
Cells after placement                      42,946           43,141
Logic cells without buffers and ties       24,388           24,488
Flops on ``clk`` / ``ctl_clk``             11,579 / 85      11,579 / 85
Standard-cell area                         7,552 um2        7,559 um2
Row utilization                            33.3%            33.4%
SLVT share                                 9.2%             10.0%
WNS / TNS after placement and repair       +9.4 / 0 ps      +2.0 / 0 ps
=========================================  ===============  ===============

The top has no clock tree yet, so this slack has ideal clocks at the top and the slices' insertion delay
inside their models. Hold, routing and the fast corner were not run.
