Slice placement, RTL of the second landing
==========================================

This run is the flow as committed, started by ``make top-place`` from the slice's synthesis. The RTL had
changed since ``slice_place_1`` (the parser and the copy engine were reworked), and the flow had two fixes:
cells that global placement and repair add are joined to the supplies (``global_connect``), after the
landing check had found the buffers of the timing-driven placement with open supply pins, and the views
are written with a trial clock tree.

Figures
-------

=========================================  ===============  ===============
Figure                                     slice_place_1    slice_place_2
=========================================  ===============  ===============
Logic cells without buffers and ties       22,350           20,901
Flops, all on ``clk``                      3,110            3,171
Scan chains                                10 x 311         10 x 317
Die                                        127.44 x 83.70   125.50 x 82.08
Standard-cell area                         3,634 um2        3,364 um2
Row utilization                            48.8%            47.5%
SLVT share                                 14.6%            9.4%
WNS at global placement                    -190.1 ps        -58.1 ps
WNS after placement and repair             -47.5 ps         +2.9 ps
TNS after placement and repair             -1,683 ps        0 ps
=========================================  ===============  ===============

Setup repair needed only 25 resizes and one buffer this time::

     Iter   | Removed | Resized | Inserted | Cloned |  Pin  |   Area   |    WNS   |   StTNS    |   EnTNS    |  Viol
         0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |  -94.183 |     -133.9 |    -3460.6 |    128
      final |       1 |      25 |        1 |      0 |     2 |    +0.0% |    1.499 |        0.0 |        0.0 |      0

Paths
-----

The closest paths are still the parser's, from ``read_position`` into ``extension_room``, ``queue`` and
``remaining``, now with 2.9 ps to spare. At global placement the worst ten started at the ``out_ready``
port and ended in the copy engine (``position``, ``tag``, ``literal_done``)::

  550.0  550.0 ^ input external delay
         592.1 ^ out_ready (in)
         ...
         -58.1   slack (VIOLATED)   at u_copy/position[0]

Repair closed them, but the unregistered stall from ``out_ready`` into the copy engine is the first thing
that will come back once the clock tree and wires are real. Registering ``out_ready`` inside the slice, as
the plan registers every slice port, would remove it.

Not run
-------

Clock tree, hold repair, routing and the fast corner. The window banks have only a typical view, so every
figure that involves them is an estimate.
