Top sign-off of top_final_3
===========================

``signoff run signoff/dpe_top.toml -j 8`` under a 24 GB memory cap, on the routed top of ``top_final_3`` with the
slice's views of ``slice_record_2``. It took 27 minutes. A first start on the database before the scan-enable ECO
was stopped after its timing check had shown the shift-mode miss below, and the ECO stage was rebuilt.

::

  FAIL  slack        36 of 37 items passed, 345 s
          fail pending/setup/func/SS: nothing fails under the pending row dpe_top:slack:setup/func/SS: remove the row
  FAIL  clocks       13 of 16 items passed, 755 s
          fail port_skew/func/SS/clk: 0.060707 ns (at most 0.0588), u_collect/g_quarter[3].response_held[3]$_DFF_P_/CLK
               at 0.5639, mean 0.5032; 16 of 2013 port registers over
          fail slew/func/TT: 75.348 ps (at most 60), u_fetch/g_slice[2].valid_out$_SDFF_PP0_/CLK; 1 of 12197 pins over
  OPEN  electrical   7 of 13 items passed, 340 s
          fail slew/func/SS: 17 pins over; worst u_collect/g_slice[0].g_chunk[2].merged_held[50]$_DFF_P_/D 0.3667 ns
  FAIL  ir           2 of 3 items passed, 602 s
          fail pending/drop/*: nothing fails under the pending row dpe_top:ir:drop/*: remove the row
  FAIL  routing      6 of 7 items passed, 974 s
          fail pending/shorts: nothing fails under the pending row dpe_top:routing:shorts: remove the row
  SIGNOFF FAIL dpe_top (not signed off): 25 passed; failed: routing, ir, slack, clocks; open: electrical, record;
  not applicable: frozen, antenna, rebuilt

Three of the failures are pending rows whose misses are gone: setup at SS, IR drop and the router's short. Those rows
were taken out of ``signoff/pending``. The first start had read setup in shift mode 290.8 ps short at SS, from scan_en
to 139 clock-gate SE pins; with the scan-enable ECO every mode and corner meets setup and hold.

==================================  ===================================  ===================================
Figure                              ``top_signoff_2`` (partial)          this run
==================================  ===================================  ===================================
Setup at SS                         -20.5 ps (32 endpoints)              +7.2 ps
Hold (worst, FF)                    +4.1 ps                              +3.5 ps
Slew over 0.32 ns                   140 pins at SS, up to 0.8513 ns      17 at SS, up to 0.3667 ns
Clock slew at TT                    97.6 ps on 22 pins                   75.3 ps on 1 pin
Port skew at SS (clk)               40.4 ps                              60.7 ps on 16 registers
Static IR drop, VDD / VSS           1.843% / 2.583%                      1.598% / 1.886%
Router short                        1                                    0
DRC, LVS                            not run                              pass (258 rules), pass
Power at the workload, TT           not run                              242.1 mW
Coverage, lines / branches          not run                              98.5% / 97.9%
Mutants, all / control              not run                              96.7% / 100%
==================================  ===================================  ===================================

What is left
------------

- Clock slew: the one pin over is the register that the tree stage's split of wide delay nets left on the original
  buffer ``clkdelay_149``, which stayed at the old group's centre 77 um away. The split now moves the original to
  its own group's centre, for the next run.
- Port skew: the collector's response registers of quarter 3 sit at 563.9 ps against a mean of 503.2 ps over the
  2,013 port registers, 1.9 ps over the 58.8 ps bound at SS (55.7 ps at TT, 50.6 ps at FF). Traced in the database:
  their gate copy (``u_response_gate/u_cell_split12``, in the north-east corner) hangs on a leaf of the north strip's
  tree (``clkbuf_leaf_58``) that the builder fed from a branch at x 100 um through the repair buffer
  ``max_length19212``, 146 um of wire along the strip, while the rest of the 512 response registers sit from 478.6 ps.
  The north and south strips each span the die from one tap; a tap for each half would bound such runs.
- Slew: 17 pins at SS, the worst on the collector's bit-50 chunk registers of ``u_slice0``, whose slice output drives
  them across the die, then the inputs of five slice input buffers and the SE pins of a few clock-gate copies. They
  need buffers, so they wait for the next placement.
- The record row waits for a passing run.

Own checks on this database: flat timing fails the three functional sessions (port-register skew 95.4, 78.1 and
71.5 ps against 58.8, and one setup endpoint at -0.04 ps at SS) and passes the three shift sessions; the scan shift
simulation passes all 66 chains; the layout check passes (SLVT 7.3% in the top, 10.8% overall); the floorplan check
passes 13 of 13.
