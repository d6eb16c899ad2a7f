Top on the 1.40:1 outline: tree and global route with repair
=============================================================

``make top-grt`` from an empty build folder, on the slice's views of ``slice_record_2``, with every fix for the
misses of ``top_signoff_1`` that acts before routing:

- the outline of ``runs/top_pdn_1.rst`` (322.704 x 231.120 um, 1.396:1, 74,583 um2; north and south strips 26 um,
  east strip 36.74 um with the corner room over the eastern slices given to the east units);
- the power grid with M7 straps at 5.4 um, 0.608 um wide, and M8 and M9 at 5.4 um, 2.0 um wide;
- clock leaves of at most 12 sinks within 24 um (``top_signoff_1`` had a BUFx8 leaf with 21 registers along the
  north strip at 118.97 ps of clock slew);
- each slice clock pin hung on the middle of the slice's port-register latencies (137.8 to 231.7 ps at SS in the
  slice's latency view), 184.8 ps ahead of the top's registers;
- slew repaired at global route with 20% of the limit in hand, 25 ps of hold margin, and a BUFx4 beside every slice
  data input whose slew was over 100 ps, so that the slice's inputs see the driver the slice was closed with;
- the fetch's read-data register at the west pins (RTL, commit ``bc4ba18``).

Failed attempts in this run
---------------------------

The first start stopped in the stage's legalization with signal 11 in ``GlobalRouter::addDirtyNet``: the slice input
buffers, made in odb because ``insert_buffer`` crashes in this hierarchical database, were made before the
incremental global route began, so the router had never seen their nets. ``level_repair`` now opens its own
incremental global route before it makes them (``flow/dpe_top/settings.tcl``), and the rerun passed that point.

The first start of the tree stage also used M7 straps 0.8 um wide. The flow's DRC deck allows M7 at most 0.64 um wide
(M7.W.2, not a rule that stock blocks break), so the grid was rebuilt at 0.608 um before placement.

Global route before repair
--------------------------

The first global route read -549.6 ps of setup at SS on 1,755 endpoints. The worst paths ran from the control
unit's ``frame_count`` registers in the north strip into the intake's page registers, and crossed the die from north
to south and back: the intake's logic sat mostly in the south strip's eastern half, its page registers in the north
one, and the nets between them were placement buffers (BUFx3) with 36 to 54 fF of routed wire and 245 to 324 ps of
wire delay each. ``repair_design`` with the 20% slew margin buffered 423 nets (721 buffers, 452 slew and 6
capacitance misses) and put 487 buffers at slice inputs; setup then read -36.8 ps before ``repair_timing`` began.
So the loss came from unrepaired long nets on the global route's parasitics, not from the floorplan's wiring.

Figures
-------

From ``build/dpe_top/cts.log``, ``grt.log`` and ``reports/``:

=====================================  ====================  ====================
Figure                                 ``top_grt_4``         this run
=====================================  ====================  ====================
Die                                    338.256 x 223.020 um  322.704 x 231.120 um
Clock gate copies                      874                   1,081
Strip sinks (N / W / S / E)            564 / 192 / 521 /     798 / 221 / 983 / 1,428
                                       1,936
Registers, gated / ungated (SS)        532.7 / 506.0 ps      569.2 / 517.8 ps
Slice clock pins, wanted               310.9 to 345.6 ps     379.6 to 405.0 ps for 384.4
                                       for 324.7
After the tree's repair (SS / FF)      setup -1.3 ps,        setup -58.0 ps (49), hold +24.5
                                       hold +12.4 (FF)       (SS) / +12.7 ps (FF)
Global route                           831,862 um            959,473 um, no overflow
Before global-route repair, setup SS   -326.0 ps (240)       -549.6 ps (1,755)
Before global-route repair, hold       -26.2 (SS) / -9.9 ps  -2.0 (SS) / -18.8 ps (FF)
                                       (FF)
After global-route repair, setup SS    -30.1 ps (33)         -12.6 ps (1)
After global-route repair, hold        +7.4 (SS) / +5.5      +33.3 (SS) / +15.8 ps (FF)
Cells after global-route repair        49,951, 8.3% SLVT     64,382, 7.5% SLVT
Cell area, utilization of the rows     8,276 um2, 32.7%      9,649.8 um2, 39.4%
=====================================  ====================  ====================

Fullest layers after global routing: M3 40.7%, M2 40.0%, M4 34.6%, M5 31.9%, M6 24.5%, M7 22.0%.

After the tree's repair the worst paths ran from ``u_slice0`` outputs to the collector's line and merged clock gates
(-58.0 ps): one enable net fanned out to 28 gate copies with 762 ps of slew, which the tree stage doesn't repair.
Global-route repair met them: the worst setup endpoint is now a slice input, ``u_fetch/g_slice[3].select_chunk[1]``
to ``u_slice3/in_data[45]`` at -12.6 ps, where the BUFx2 placement buffer ahead of the new slice input buffer drives
28.6 fF of wire. The ECO's Vt swaps are left to take it.

Hold repair with the 25 ps margin took 65 minutes: 8,293 endpoints were under the margin, the repair passed over them
many times, and it stopped with RSZ-0064 (not all within the margin) at +15.8 ps at FF, 1.1% of cell area added.
A second run with a 20 ps margin, started beside it on a copy of the tree stage, found 3,349 endpoints under 20 ps
and was stopped once this one had finished. The worst hold endpoint, ``u_collect/g_quarter[2].response_held[81]``
(a scan link), stayed at +12.9 ps through every pass.

Clock trunk
-----------

The trunk is as in ``top_grt_4``, and the registers sit at 569 ps (gated) and 518 ps (ungated) at SS, against 533 and
506 there; where the 36 ps of the gated registers came from was not traced. With 5% derates, the latency that two registers
in different strips don't share costs setup on every path between strips, which is what the global-route repair
paid for here. The trunk wasn't changed in this pass, because the misses of ``top_signoff_1`` that it touches (clock
slew, port skew) have fixes of their own above; its latency is an open item of the closure.
