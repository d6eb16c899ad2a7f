Slice clock tree, one tree for gates and registers
==================================================

This run tried to balance the gates' clock pins against the ungated registers in one tree. It kept the gate
split of ``slice_cts_3`` and added ``-no_insertion_delay``, with which the builder puts every sink on one tree
instead of pulling the gates ahead on a tree of their own. The bank pair buffers were fed from the nearest leaf
of any kind, 4.7 to 6.6 um from their pair instead of 13 to 51 um::

  [INFO CTS-0010]  Clock net "clk" has 426 sinks.
  Clock tree: bank pair 0 on clknet_1_0__leaf_clk beside clkbuf_leaf_21_clk, 4.7 um away

=========================================  ==============  ==============
Figure                                     slice_cts_3     slice_cts_4
=========================================  ==============  ==============
WNS slow, before repair                    -370.9 ps       -394.9 ps
WNS slow, after repair                     +0.5 ps         -6.1 ps (2 endpoints)
Hold WNS fast, after repair                +10.1 ps        +13.3 ps
Hold buffers                               2,646           2,179
Area added by hold repair                  6.7%            3.0%
Register latency, slow corner              108 to 347 ps   82 to 319 ps
=========================================  ==============  ==============

The spread stayed at about 240 ps. The registers behind gates are now the late ones: each ``ICGx4`` drives up
to 24 registers without buffers over the whole box of its group, and the slew on those nets (110 ps at the
typical corner in ``slice_final_1``) makes the gate stage slow. So a flat tree alone does not balance the
gated branches while the gated nets stay unbuffered.

The run was started by ``make slice-final`` after this stage script had changed, and it was stopped in global
routing so that the routed database of ``slice_cts_3`` could be finished. The stage script was put back to
the ``slice_cts_3`` version, whose logic made the routed database, and a rerun of it gave the figures of
``slice_cts_3`` exactly (+0.5 ps, +10.1 ps, 2,646 hold buffers).

The next attempt should bound each gate's group by size as well as count (about 20 um across), or let the
builder buffer the gated nets (leave out ``-clk_nets``) together with ``-no_insertion_delay``, and be judged
at global routing on clock slew, skew and hold buffers.
