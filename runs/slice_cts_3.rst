Slice clock tree, gates split to 24 registers and driven straight
=================================================================

This is the clock tree stage as committed (``make slice-cts``). Before the tree, every clock gate becomes an
``ICGx4`` and is cloned until no copy clocks more than 24 registers (118 copies, 227 gates in all), and the
tree is built for the root net ``clk`` alone (``-clk_nets clk``). The gates' clock pins and the 199 ungated
registers are then the sinks, and each gate drives its registers without buffers. The window banks hang on the
register tree after it is built, one ``BUFx8`` per bank pair in the pair's gap, fed from the net that feeds
the nearest ungated leaf buffer. The SDC is then read again with ``::clock_tree_built`` set, so the port
delays count from the registers' mean arrival, and the stage repairs setup and then hold with 15 ps of margin,
slow and fast corners both loaded.

================================================  ==============  ==============  ==============
Figure                                            slice_cts_1     slice_cts_2     slice_cts_3
================================================  ==============  ==============  ==============
Clock gates                                       109             199             227
Setup skew reported for ``clk``                   280.4 ps        255.0 ps        169.4 ps
WNS slow, before repair                           -200.3 ps       -404.4 ps       -370.9 ps
TNS slow, before repair                           -7,719 ps       -19,888 ps      -15,290 ps
WNS slow, after setup and hold repair             stopped         stopped         +0.5 ps
Hold WNS, fast corner, after repair               stopped         stopped         +10.1 ps
Hold WNS, slow corner, after repair               stopped         stopped         +34.0 ps
Hold buffers                                                                      2,646
Standard-cell area                                                                3,787 um2
Row utilization                                                                   53.4%
================================================  ==============  ==============  ==============

Setup repair went from -370.9 ps to +0.3 ps with 97 resizes and 19 buffers, most of it at gate enables::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -370.876 |    -1641.8 |   -15290.0 |    168 | u_copy/u_s2_icg/u_cell_split1/ENA
    final |       1 |      97 |       19 |      1 |     7 |    +0.1% |    0.256 |        0.0 |        0.0 |      0 | u_parse/u_queue_icg/u_cell_split6/ENA

Open
----

The tree is far from balanced. At the slow corner the registers behind gates are reached at 108 ps and the
window banks at 347 ps::

   108.11         network latency u_copy/g_history[55].data[3]$_DFF_P_/CLK
           346.63 network latency u_window/g_bank[0].u_bank/u_macro/rclk
   238.52 skew

The gate tree is shallower than the ungated register tree, and the bank pair buffers sit 13 to 51 um from the
leaf that their feed net serves, so the banks come last. The spread cost 2,646 hold buffers (6.7% of the cell
area), against about 800 that a balanced tree needed on a block of this size. The routed slice
(``slice_final_1``) showed two more faults of this tree: the ``ICGx4`` gates that drive up to 24 registers
without buffers give those registers up to 110 ps of clock slew at the typical corner, and the skew between
gated groups is what its failing setup paths lose.
