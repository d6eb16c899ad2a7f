Top placement, 26 top chains
============================

After ``top_gpl_1`` the top RTL got 26 chains of its own (``scan_in`` and ``scan_out`` are 66 bits) and
was reworked, and the intake-to-collector paths of that run no longer lead. This run is the committed flow from the top's
synthesis to detailed placement, on the floorplan with the derived east strip (``top_floorplan_2``) and
with the placed slice of ``slice_place_2`` as its block, read through the abstract and the slow-corner
model with a trial clock tree.

=========================================  ==================
Figure                                     Value
=========================================  ==================
Die                                        320.98 x 216.54 um
East strip (intake, collector, tables)     53.75 um
Cells after placement (taps excluded)      42,946
Logic cells without buffers and ties       24,388
Flops on ``clk``                           11,579
Flops on ``ctl_clk``                       85
Top scan chains                            25 x 463 or 464 on ``clk``, 1 x 85 on ``ctl_clk``
Standard-cell area                         7,552 um2
Row utilization                            33.3%
SLVT share                                 9.2%
WNS at global placement                    -45.7 ps
WNS after placement and repair             +9.4 ps
TNS after placement and repair             0 ps
=========================================  ==================

The chains took the free ports 40 to 65, and the stitcher found them as the ``scan_in`` bits that the RTL
leaves unread. A first version of that rule, which looked for a hardened block on the port's net, missed
the input buffers in front of the slices and stitched top flops onto the slices' ports. It was caught in
this run's log (56 chains, starting at port 10) and the run was repeated with the rule above.

The worst path at global placement stayed inside the intake (``reissue_slot`` to ``hit_line``) and repair
closed it with five resizes and two buffers::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -53.069 |    -3933.1 |      -54.5 |      2
      final |       0 |       5 |        2 |      0 |     0 |    +0.0% |    3.752 |    -3880.0 |        0.0 |      0

The units now sit as the plan places them, the collector in the east strip and the control unit under the
AXI4-Lite pins, but the intake still settles in the east end of the south strip::

  u_collect   14067 cells, centre 298.7 107.7 um
  u_intake    10305 cells, centre 250.9  26.1 um
  u_fetch     12156 cells, centre  70.9 134.8 um
  u_ctl        1301 cells, centre 252.5 206.2 um

Open
----

The slice's paths are in the top only through its model, which rests on a placed slice with a trial
clock tree, so the top's slack at the slice pins is an estimate. The rows are only a third full because the
east strip is sized for the intake and the collector alone. Clock tree, hold repair, routing and the fast
corner are not run.
