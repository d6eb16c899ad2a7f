Top sign-off checks on top_final_6: slack, electrical and clocks
================================================================

``signoff run signoff/dpe_top.toml --only slack,electrical,clocks --out build/signoff/dpe_top_timing -j 4`` under a
24 GB memory cap, on the routed top of ``top_final_6`` (content of commit ``e9e5311``), with ``signoff/pending``
still holding ``top_signoff_5``'s rows. Only these checks were run, for lack of time before the session's landing;
the full run, the own checks and the record wait for the next session.

::

  FAIL  electrical   13 of 14 items passed, 251 s
          fail pending/slew/*: nothing fails under the pending row dpe_top:electrical:slew/*: remove the row
  FAIL  slack        36 of 37 items passed, 251 s
          fail pending/setup/func/SS: nothing fails under the pending row dpe_top:slack:setup/func/SS: remove the row

Both failures are the pending rows themselves: setup and slew pass on this database, and the two rows were taken out
of ``signoff/pending``. ``clocks`` passes 16 of 16 (clock slew 45.9 ps at TT, port-register skew 35.2 ps, insertion 513.5 ps,
skew 78.0 ps), and the run's figures read ``setup_slack_ns=0.014725 hold_slack_ns=0.011326``.

==================================  ===================================  ===================================
Figure                              ``top_signoff_5``                    this run
==================================  ===================================  ===================================
Setup at SS / TT / FF (func)        -8.3 / +131.9 / +198.1 ps            +14.7 / +155.7 / +223.4 ps
Hold at SS / TT / FF (func)         +14.1 / +13.6 / +15.3 ps             +24.6 / +24.1 / +11.3 ps
Worst slew at SS                    0.4522 ns (40 pins over 0.32)        0.3120 ns (``place12408/A``)
Clock slew at TT, port skew         43.2 ps, 35.9 ps                     45.9 ps, 35.2 ps
==================================  ===================================  ===================================

Figures from ``build/signoff/dpe_top_timing/timing/func/CORNER/setup.rpt``, ``hold.rpt`` and ``max_slew.rpt``.
Not run on this database: DRC, LVS, routing, IR drop, power, the benches, coverage, mutants, equivalence, levels and
the own checks (flat timing among them).
