Slice fill, extraction and sign-off timing
==========================================

The routed slice of ``slice_route_1`` was filled with plain fillers of all three Vts (the filler placer
refused R fillers alone: ``[ERROR DPL-0050] No fillers found for SLVTN``), written as ``final.odb``,
``final.def`` and ``final.v``, extracted with the platform's OpenRCX rules and streamed by KLayout with
``GDS_ALLOW_EMPTY = fakeregfile.*``::

  [WARNING] LEF Cell 'fakeregfile_64x64' ignored. Matches GDS_ALLOW_EMPTY.
  [INFO] No orphan cells in the final layout

The hand-off views were then written from ``final.odb``, one session a corner, from the functional SDC with
the clock port's driving cell left out. Clock to ``out_data[0]`` in the three models is 361 ps (slow), 254 ps
(typical) and 193 ps (fast), so each corner kept its own clock-to-output.

``signoff run signoff/dpe_slice.toml --only timing --out build/signoff_flow_slice`` agrees with the flow's
own extracted figures to the tenth of a picosecond::

  FAIL  slack        35 of 36 items passed, 92 s
          fail setup/func/SS: -0.03582 ns (at least 0), u_copy/g_history[31].data[2]$_DFF_P_/QN to u_drain/g_accumulator[14].data[2]$_DFF_P_/D; 95 of 7705 endpoints miss, by 1.425 ns in all
  FAIL  clocks       8 of 10 items passed, 186 s
          fail slew/func/TT: 109.87 ps (at most 60), u_copy/write_row[7]$_DFF_P_/CLK; 193 of 3171 pins over
  SIGNOFF FAIL dpe_slice (not signed off): 6 passed; failed: slack, clocks

===================  ===============  ===============  ===============
Figure (func mode)   Slow (SS)        Typical (TT)     Fast (FF)
===================  ===============  ===============  ===============
Setup WNS            -35.8 ps         +143.2 ps        +217.5 ps
Setup TNS            -1,425 ps        0                0
Hold WNS             +33.3 ps         +16.3 ps         +7.3 ps
Port register skew   27.0 ps          18.3 ps          14.1 ps
===================  ===============  ===============  ===============

Setup was -0.1 ps at global routing and lost 36 ps to extraction. The worst path is a single stage of logic
from a history register to a drain accumulator register, launched at 244 ps behind one gate and captured at
207 ps behind another, so it loses the skew between two gated groups. The slew misses are the registers that
an ``ICGx4`` drives straight over a wide group. Both are faults of the tree (``slice_cts_3``), not of
placement or routing.

Not run: the other sign-off groups (placement, routing, drc, lvs, power, ir and the rest), and the top.
