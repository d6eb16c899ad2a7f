Top global placement, first full RTL
====================================

The top was synthesized by ORFS with the slice as a black box, read from the placed slice's abstract and
its slow-corner timing model, and then ran through floorplan, scan swap, power grid and timing-driven
global placement. Stitching stopped the stage, because the top has more flops than its 20 chains can
hold::

  Error: gpl.tcl, 14 scan: 23 chains of at most 500 flops needed (clk 10952 flops, ctl_clk 85 flops), the level has 20

Size
----

==============================  =============  ==========
Figure                          Planned        Synthesized
==============================  =============  ==========
Cells (after buffer removal)    16,000         35,795
Logic without buffers and ties                 24,690
Flops on ``clk``                about 6,500    10,952
Flops on ``ctl_clk``            a few hundred  85
SLVT share at synthesis                        15.2%
==============================  =============  ==========

By unit the flops are ``u_collect`` 4,843, ``u_fetch`` 4,548, ``u_intake`` 1,363 and ``u_ctl`` 283. The
fetch holds two 512-bit beat buffers for each slice and the collector a line buffer for each slice, the
merged-line buffers and both output registers, which together exceed the plan's estimate. With 500 flops a
chain, the ``clk`` flops need 22 chains and ``ctl_clk`` one, so either the top gets at least 23 chains of
its own (``scan_in`` and ``scan_out`` grow to 63 bits) or its storage shrinks. Longer chains would break
the specification's limit, so the stitcher fails instead, and it leaves the placed database as
``gpl-failed.odb`` for diagnosis.

Floorplan
---------

The die is derived from the slice (127.44 x 83.70 um) and the planned strips (west 8 um, east 25 um,
north and south 22 um, channels 8 um), which gives 295.92 x 219.78 um. The slices stand in a 2 x 2 array,
the north row in R0 and the south row in MX, and the three tables stand against the east column, pins
facing east. Rows in the strips hold 16,657 um2. The synthesized cells take 33% of that, and global
placement grew them by 25% (buffers and routability inflation) to 10,027 um2, or 60%.

The strips were sized for the planned 16,000 cells. Global placement spread the units over all of them,
and the intake, with 11,881 cells, settled in the middle of the south strip instead of beside the east
pins::

  u_collect   14817 cells, centre 251.2 121.2 um
  u_fetch     11862 cells, centre  66.0 150.0 um
  u_intake    11881 cells, centre 143.8  12.6 um
  u_ctl        1323 cells, centre 161.9 212.7 um

Timing
------

At global placement the top reads -592.6 ps with 1,565 violating endpoints, all of them at the collector's
response and frame-write registers, the intake's lookup registers and the line-state bits. The worst path
runs from the intake's lookup through the collector's response select into the 512-bit response register::

         95.9 ^ u_intake/lookup_line[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
        711.3 v u_collect/_12108_/Y (NAND2x1_ASAP7_75t_R)
        989.8 v u_collect/place14912/Y (BUFx24_ASAP7_75t_L)    51 fF
       1148.9 v u_collect/place14911/Y (BUFx6f_ASAP7_75t_L)     159 ps of wire from the south strip
       1386.4 v u_collect/place14883/Y (BUFx5_ASAP7_75t_L)      fanout 43
       1720.6 ^ u_collect/hrsp_data[215]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
       -644.3   slack (VIOLATED)

Two things add up here. In the RTL, a lookup result selects the response data in the same cycle, so a
retry or error answer costs the 512-bit mux select its whole fanout tree after 700 ps of lookup logic. In
the floorplan, the intake sits about 110 um from the collector. The first wants a register on the select, at the
cost of a cycle on those answers, and the second a larger east strip derived from the top's netlist, as
the slice's outline is.

To see how far repair gets, the unstitched database was also taken through port buffering, repair_design,
detailed placement and setup repair outside the flow. It ends at -198.5 ps (TNS -176,909 ps, 1,552
violating endpoints, 45.7% of the rows, 11.4% SLVT), with the same intake-to-collector paths on top.

Open
----

The slice views are from the placed slice with a trial clock tree (insertion 216 to 468 ps), so the top's
slack across the slice pins is an estimate. Top stitching, detailed placement and repair wait on the scan
decision.
