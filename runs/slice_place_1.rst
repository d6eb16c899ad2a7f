Slice placement, first full RTL
===============================

The slice ran from its synthesized netlist through floorplan, scan swap, power grid, timing-driven global
placement, scan stitching, port buffering, repair_design, detailed placement and setup repair, all at the
slow corner with the functional SDC (35 ps setup uncertainty, 5% OCV and 10% on the window banks). Clocks
are ideal, since the tree is not built yet, and the banks' figures rest on their typical-only view, so the
slack below is an estimate.

Floorplan
---------

The outline comes from the netlist. The cell area with every flop at its scan twin's size is 3,477 um2,
which at 48% utilization and with the eight banks and their 2 um halos (3,164 um2) gives a core of
126.36 x 82.62 um and a die of 127.44 x 83.70 um, a little under the planned 135 x 88 um. The banks stand
in facing pairs along the south (inner) edge, 10.87 um apart inside a pair, where the bank select is
placed. The 311 signal pins sit on the north edge in data-flow order, ``in_`` and ``hit_`` at the west end,
clock, reset and scan in the middle and ``out_`` at the east end.

Results
-------

===========================================  ============
Figure                                       Value
===========================================  ============
Instances (taps excluded)                    29,210
Logic cells without buffers and ties         22,350
Flops, all on ``clk``, all scan              3,110
Scan chains                                  10 x 311
Standard-cell area                           3,634 um2
Row utilization                              48.8%
SLVT share                                   14.6%
WNS, slow corner                             -47.5 ps
TNS, slow corner                             -1,683 ps
Violating endpoints                          84
Slew, capacitance and fanout violators       0
===========================================  ============

The plan asks for placed WNS within 5% of the period (-59 ps), so the slice meets it. Setup repair went
from -203.8 ps to -50.8 ps, mostly by Vt swaps (1,119 of its 1,303 resizes)::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -203.840 |    -9617.7 |   -33808.7 |    398
      final |       5 |    1303 |       36 |     11 |    72 |    +0.2% |  -50.761 |     -358.6 |    -1928.7 |     87

Worst paths
-----------

79 of the 84 violating endpoints are in the parser (``held_offset``, ``match_length``, ``remaining``,
``held_match_start``, ``read_position``, ``state``, ``tag``) and five in the copy engine (``read_row``,
``s2_index``). Every one of the ten worst starts at ``u_parse/read_position``::

         81.2 ^ u_parse/read_position[2]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
        183.0 ^ u_parse/place8410/Y (BUFx5_ASAP7_75t_SL)       fanout 28
        ...   (31 more stages, almost all SLVT)
       1145.7 ^ u_parse/tag[2]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
        -47.5   slack (VIOLATED)

In one cycle the parser selects the token byte at ``read_position`` out of its 32-byte input window,
decodes the literal and match nibbles, adds the extension bytes, extracts the offset and computes the
next ``read_position`` and the queue entry. That is about 36 cells deep, and repair has already put most
of it on SLVT. Splitting the token decode from the position update (a register on the selected token and
its following bytes), or computing the next position for each nibble value in parallel, would give the
parser the margin that the copy engine already has. This is an RTL change for the slice's owner.

Congestion
----------

A trial global route of the placed slice, not saved, found no overflow. It used 36% of the routing
resources, with M2 at 53% and M3 at 44%. With its parasitics the slack reads -106 ps (TNS -10,978 ps),
so the margin at placement is not yet a margin at routing::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              226290        120769           53.37%             0 /  0 /  0
  M3              299183        130873           43.74%             0 /  0 /  0
  M6              172050         55331           32.16%             0 /  0 /  0
  Total          1173245        422786           36.04%             0 /  0 /  0

Open
----

The slack is without a clock tree, hold repair or routing. The window banks' placement (pins into the
gap of each pair) should be judged again at global routing, where the 64-bit read buses leave the pairs.
