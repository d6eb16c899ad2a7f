Top with its own clock trunk: tree and global route with repair
===============================================================

``make top-grt`` on the third floorplan (``top_grt_3``), laid out on the slice's views of ``slice_signoff_3``,
with a new clock stage (``flow/dpe_top/cts.tcl``).

Why the tree changed
--------------------

The first full global route of ``top_grt_3`` converged with no overflow, but on its parasitics the registers
were clocked from 424 to 852 ps against a balanced 498 ps on the placement estimate, and timing before repair
read -243.1 ps of setup and -310.8 ps of hold at SS (-256.6 ps of hold at FF). The worst hold path ran through
``clknet_5_12__leaf_clk``: one net of the builder's whole-die tree that joined leaf buffers 175 um apart on
both sides of the north-western slice (264.6 um of half perimeter, 77.9 fF routed, 415 ps of wire delay). 30
clock nets had over 100 um of half perimeter. The registers stand in a ring of strips round the slices, and
over a slice only M7 is left, so the global router led such nets round the slices.

The new stage runs the clock from its port down the channel between the northern slices to the channels'
crossing, and from there along the channels to a tap at the sink centre of each strip (north, west, south,
east), through BUFx12f at most 60 um apart. The builder then makes one tree under each tap, inside its strip,
and each early strip gets BUFx8 ahead of its tap until its sinks come within 10 ps of the latest strip.

A trial of the stage on a scratch copy (buffers 40 um apart, the north strip fed from the port) read -16.1 ps
of hold at SS and -9.3 ps at FF on its global route before repair, on 20 and 33 endpoints. It needed ten delay
buffers for the north strip, so the committed stage feeds that strip from the crossing too.

Figures
-------

From ``build/dpe_top/cts.log``, ``grt.log`` and ``reports/``:

=====================================  ====================  ====================
Figure                                 ``top_grt_3``         this run
=====================================  ====================  ====================
Clock gate copies                      896                   874
Trunk buffers                          none                  14
Strip sinks (N / W / S / E)            one tree              564 / 192 / 521 / 1,936
Strip delay buffers (N / W / S / E)    none                  2 / 1 / 0 / 0
Registers, gated / ungated (SS)        498.4 / 468.7 ps      532.7 / 506.0 ps
Slice clock pins, wanted 324.7 ps      282 to 312 ps         310.9 to 345.6 ps
Hold buffers at the tree               9,078                 5,055
Cells after the tree                   53,216, 7.7% SLVT     49,073, 8.3% SLVT
After the tree's repair (SS / FF)      no miss               setup -1.3 ps, hold +12.4 ps (FF)
Global route                           866,418 um            831,862 um, no overflow
Before global-route repair, setup SS   -243.1 ps (406)       -326.0 ps (240)
Before global-route repair, hold       -310.8 (SS) / -256.6  -26.2 (SS) / -9.9 ps (FF)
After global-route repair              not reached           setup -30.1 ps (33), hold +7.4 (SS) / +5.5 (FF)
Cells after global-route repair        not reached           49,951, 8.3% SLVT, 32.7% of the rows
=====================================  ====================  ====================

Fullest layers after global routing: M3 36.9%, M2 34.0%, M4 28.1%, M5 28.3%, M6 19.6%, M7 12.8%.

Before repair, the worst setup path was the core reset from ``u_ctl/core_reset`` to ``u_slice3/rst_n``, across
the die through placement buffers with 225 and 289 ps of wire delay, and the next were ``cpg_rd_valid`` to the
fetch buffers' clock-gate enables (-120 ps). After repair the worst endpoint is again ``u_slice3/rst_n``.
