Top floorplan, east strip from the netlist
==========================================

The first top run (``top_gpl_1``) put the intake in the middle of the south strip, about 110 um from the
collector, and its worst paths ran from the intake's lookup registers into the collector's 512-bit
response and frame-write registers. The east strip was the plan's 25 um, sized for a top of 16,000 cells.

The floorplan now sizes the east strip from the units that must sit beside the east pins. The intake and
the collector take 3,955 um2 with their flops at scan size, which at the slices' 48% and over the die's
219.78 um height, plus the tables' column of 12.93 um, gives 50.42 um. The die grows from 295.92 to
321.41 um wide (1.46:1). Everything else stayed as in the first run, which still had 20 top chains, so
this run too stopped at stitching and was judged on its global placement.

======================================  ================  ================
Figure at global placement              East strip 25 um  East strip 50 um
======================================  ================  ================
WNS                                     -644.3 ps         -447.4 ps
TNS                                     -516,844 ps       -561,518 ps
Violating endpoints                     1,572             1,569
Intake centre                           143.8, 12.6 um    246.9, 25.1 um
Collector centre                        251.2, 121.2 um   300.6, 114.4 um
======================================  ================  ================

The intake moved 100 um east but stayed in the south strip, and the worst path got 200 ps shorter. The
total got slightly worse, because the same 1,569 endpoints at the collector's 512-bit registers are still
reached by the intake's lookup in the same cycle, now across a wider strip. The floorplan keeps the
derived strip, since the units beside the east pins no longer fit in 25 um, and the remaining slack is
the RTL's (see ``top_gpl_1``).
