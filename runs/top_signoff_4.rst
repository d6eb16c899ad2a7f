Top sign-off of top_final_4
===========================

``signoff run signoff/dpe_top.toml -j 8`` under a 24 GB memory cap, on the routed top of ``top_final_4``. It took 26
minutes. A first start, made before the slice's own run on its rebuilt GDS (``slice_signoff_4``), failed ``levels``
("no run of its own has judged this GDS"), and without that run it counted no power for the slices (27.7 mW in all,
IR drop 0.49%); its other results were those below. After ``slice_signoff_4`` the run was made again:

::

  OPEN  electrical   7 of 13 items passed, 303 s
          fail slew/func/SS: 14 pins over; worst place15096/A 0.3822 ns (at most 0.32), slice_input_buffer_169/A 0.372 ns
          fail slew/func/TT: 19 pins over; worst slice_input_buffer_169/A 0.3431 ns
          fail slew/func/FF: 30 pins over; worst u_collect/g_slice[3].g_chunk[1].u_merged_gate/u_cell_split18/SE 0.3369 ns
          (the same in the shift mode)
  OPEN  slack        35 of 36 items passed, 306 s
          fail setup/func/SS: -0.022149 ns (at least 0), u_slice0/out_chunk[1] to
          u_collect/g_quarter[3].u_response_gate/u_cell_split16/ENA; 26 of 26364 endpoints miss, by 0.2979 ns in all
  PASS  clocks       16 of 16 items passed, 708 s
  SIGNOFF OPEN dpe_top (not signed off): 28 passed; open: slack, electrical, record; not applicable: frozen, antenna,
  rebuilt

The first start's ``clocks`` check had failed only on the two pending rows for clock slew and port skew, whose misses
are gone; those rows were taken out of ``signoff/pending``, and a row for the setup miss was put in.

==================================  ===================================  ===================================
Figure                              ``top_signoff_3``                    this run
==================================  ===================================  ===================================
Setup at SS                         +7.2 ps                              -22.1 ps (26 endpoints)
Hold (worst)                        +3.5 ps                              +14.8 ps
Slew over 0.32 ns                   17 at SS, up to 0.3667 ns            14 at SS up to 0.3822 ns, 30 at FF
Clock slew at TT                    75.3 ps on 1 pin                     43.5 ps
Port skew at SS / TT / FF (clk)     60.7 / 55.7 / 50.6 ps                48.5 / 33.0 / 24.1 ps
Clock latency, skew (sign-off)      (see top_signoff_3)                  504.8 ps, 89.0 ps
Static IR drop, VDD / VSS           1.598% / 1.886%                      1.598% / 1.886%
DRC, LVS                            pass (258 rules), pass               pass (258 rules), pass
Power at the workload, TT           242.1 mW                             242.0 mW
Coverage, lines / branches          98.5% / 97.9%                        98.5% / 97.9%
Mutants, all / control              96.7% / 100%                         96.7% / 100%
Bench: page decode, drain, merged   64 / 3 / 12                          64 / 3 / 12
==================================  ===================================  ===================================

What is left
------------

- Setup: the enables of the collector's response gates in quarters 2 and 3, from ``u_slice0/out_chunk[1]`` across the
  die. The tree stage fed those gate copies earlier (they were its late copies) and they came out about 50 ps before
  the port registers' mean once routed; see ``top_final_4``.
- Slew: slice input buffers' and repair buffers' inputs on nets that routing lengthened, three fetch data inputs, and
  the SE pins of 26 clock-gate copies on the scan-enable chain at FF. A slew ECO with buffers did not route.
- The record row waits for a passing run.

Own checks on this database: flat timing fails one session of six, func at SS (setup -25.7 ps on the same collector
enables; port skew 74.1 ps, the quarter-3 response and write registers at 456 to 482 ps against slice 1's drain
registers at 527 to 547 ps), and passes func at TT (port skew 55.8 ps) and FF (49.5 ps) and the three shift sessions;
the scan shift simulation passes all 66 chains; the layout check passes (SLVT 7.4% in the top, 10.8% overall); the
floorplan check passes 13 of 13.
