Slice clock tree, compact gate groups
=====================================

After ``slice_final_1`` showed 110 ps of clock slew behind the gates, this run bounded each gate's group by
size as well as count: no copy clocks more than 16 registers, and a group is split further while its box
measures more than 15 um across (half perimeter). Everything else was as in ``slice_cts_4`` (one tree with
``-no_insertion_delay``, gated nets unbuffered, bank pair buffers fed from the nearest leaf). It ran from the
placed slice outside the stage targets, into a scratch database, so that the routed database stays the one
that the committed stage scripts make.

=========================================  ==============  ==============  ==============
Figure                                     slice_cts_3     slice_cts_4     slice_cts_5
=========================================  ==============  ==============  ==============
Clock gates                                227             227             478
WNS slow, before repair                    -370.9 ps       -394.9 ps       -624.2 ps
WNS slow, after repair                     +0.5 ps         -6.1 ps         -36.1 ps
TNS slow, after repair                     0 ps            -11.2 ps        -1,134 ps
Hold WNS fast, after repair                +10.1 ps        +13.3 ps        +13.2 ps
Hold buffers                               2,646           2,179           2,071
Standard-cell area                         3,787 um2       3,573 um2       3,653 um2
=========================================  ==============  ==============  ==============

Latency at the slow corner on the repaired tree, in ps::

  gate_clk   n  478 min  194.3 p10  218.2 med  229.5 p90  245.9 max  263.0
  gated      n 2972 min  234.4 p10  269.5 med  288.0 p90  305.9 max  336.6
  ungated    n  199 min  194.5 p10  198.7 med  210.6 p90  231.5 max  248.9
  banks      n    8 min  279.5 p10  279.5 med  282.2 p90  283.3 max  283.3
  icg_delay  n  478 min   35.8 p10   47.2 med   55.9 p90   61.8 max   74.3

The tree now balances what it sees: the gates' clock pins and the ungated registers sit within 50 ps of each
other. The gated registers come one gate delay (56 ps at the median) later, so the spread over all registers
is about 100 ps. The enables paid for the extra gates: 478 copies on the same enable nets took setup to
-624 ps before repair, and repair stopped at -36 ps, which is no better than the routed ``slice_final_1``.
The run was not taken to global routing.

What is left to try is to pull each gate's clock pin one gate delay ahead of the registers, so that gated
and ungated registers meet. The builder does this only for sinks with an insertion delay, and for the gates
it overshot by 150 ps (``slice_cts_1``). Hanging the gates on the tree one level above the leaves, as the
bank pairs are, is the next experiment, with the gate split of ``slice_cts_3`` (24 registers), which cost the
enables least.
