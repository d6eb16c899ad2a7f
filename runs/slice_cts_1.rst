Slice clock tree, first build
=============================

The first clock tree stage read the placed slice with the slow and the fast corner loaded, took the 16 window
bank clock pins (``rclk``, ``wclk``) off ``clk``, and ran the tree builder from a ``BUFx16f`` root with
``BUFx4``, ``BUFx8`` and ``BUFx12f`` and clock wires estimated on M5. With two corners loaded the builder
stopped before its latency balancing::

  [ERROR CTS-0118] No phyiscal master cell found for dummy cell INVx5_ASAP7_75t_R.

The same tree built in a session with the slow corner alone went through, so the dummy-load lookup does not
cope with a second Liberty set. The stage now passes ``-dont_use_dummy_load``, and latency balancing still
runs (it inserted 33 delay buffers).

The second attempt built the tree, but the builder put the 109 clock gates on a tree of their own and hung
a subtree of two or three buffer levels below each gate::

  [INFO CTS-0011]  Clock net "clk" for macros has 109 sinks.
  [INFO CTS-0011]  Clock net "clk_regs" for registers has 199 sinks.

  Clock clk
   375.38 source latency u_drain/block_chunk[1]$_SDFFCE_PP0P_/CLK ^
  -130.01 target latency u_copy/u_s3_icg/u_cell/CLK ^
   280.38 setup skew

A gate's clock pin was reached 150 to 240 ps before its registers, and every gate enable lost that much of
its cycle. Setup at the slow corner fell from +2.9 ps at placement to -200.3 ps (216 endpoints), nearly all
at ``ENA`` pins (``u_copy/u_s2_icg``, ``u_parse/u_queue_icg``). Repair stalled at -54.8 ps and the run was
stopped.

=====================================  ==============  ==============
Figure, slow corner                    Placement       Tree, before repair
=====================================  ==============  ==============
WNS                                    +2.9 ps         -200.3 ps
TNS                                    0 ps            -7,719 ps
Register latency                       ideal           277 to 398 ps
Hold WNS, fast corner                  -5.3 ps         -81.2 ps
=====================================  ==============  ==============

The fix that followed is to give the gates shallow branches, in ``slice_cts_2`` and ``slice_cts_3``.
