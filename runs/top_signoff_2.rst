Top on the 1.40:1 outline: partial sign-off
===========================================

Two partial runs of ``signoff`` on the routed top of ``top_final_2`` (with the slice's views of ``slice_record_2``),
side by side with the project's flat timing check: ``signoff run signoff/dpe_top.toml --only timing -j 6`` (15
minutes) and ``signoff run signoff/dpe_top.toml --only ir -j 2`` (12 minutes). No full run was made on this layout:
DRC, LVS, power, the netlist bench and the other checks were not run. Verdicts::

  SIGNOFF FAIL dpe_top (not signed off): 5 passed; failed: slack; open: clocks, electrical; not run: ...
  SIGNOFF PARTIAL dpe_top (not signed off): 0 passed; open: ir; not run: ...

``slack`` failed on two pending rows that no longer had a miss under them (hold at FF in both modes), which were then
taken out of ``signoff/pending``.

=====================================  ==============================  ==============================
Figure                                 ``top_signoff_1``               this run
=====================================  ==============================  ==============================
Setup at SS                            -18.4 ps (31 endpoints)         -20.5 ps (32 endpoints)
Hold, worst corner                     -4.9 ps at FF (7 endpoints)     +4.1 ps at FF
Slew over 0.32 ns at SS                181 pins, up to 0.4127 ns       140 pins, up to 0.8513 ns
Clock slew at TT                       118.97 ps on 20 pins            97.6 ps on 22 pins
Port skew                              passes                          passes
Static IR drop, VDD / VSS              6.70% / 6.45%                   1.843% / 2.583%
Timed endpoints                        not compared                    56,200
=====================================  ==============================  ==============================

The worst drop is 12.9 mV at ``u_slice0`` on VDD and 18.1 mV at ``u_slice3`` on VSS. VDD is fed at 120 bump points
and VSS at 105 (the points that ``make bump-grid`` generated from the grid).

Flat timing (``make check-flat-timing`` on ``top_final_2`` and ``slice_record_2``): the functional sessions fail, SS
on setup (-26.7 ps, 51 endpoints) and all three on port-register skew (113.7, 83.1 and 67.1 ps at SS, TT and FF against
58.8 ps); hold passes in every session (+4.1 ps at FF), and the shift sessions pass. The top's own port registers
spread from 438.3 to 562.6 ps at SS and the slice's from 474.1 to 574.2 ps as hung, and the worst pair is
``u_fetch/g_buffer[5].data[500]`` against ``u_slice2/u_parse/g_entry[3].data[116]`` at ``u_slice2/in_data[116]``.
