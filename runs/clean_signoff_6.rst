Full sign-off of the repaired RTL from a fresh clone, sixth
==========================================================

``make signoff`` on a fresh clone of commit ``65d5ee8`` (the repaired RTL, the flat-timing ECO of ``d215960`` and
both record rows), with ``build/`` linked to the build folder of run ``clean_signoff_5``, on this machine's 15 cores.
Every flow stage of both levels found its inputs unchanged (``make views``: ``inputs unchanged`` from ``platform``
to ``top-views``), so no layout stage ran: the run signs off the layout that ``clean_signoff_5`` built from an empty
build folder, whose stage records (hashes of each stage's command and input files) match this commit's flow. Wall time 2 h 11 min 0 s
(``time``), exit status 0.

**Both levels give SIGNOFF PASS and all 12 own checks pass, flat timing included: 14 passed, 0 failed or open.
``signoff/pending`` is empty.**

Summary as printed (``build/signoff/summary``)::

  signoff-slice          PASS  2006 s  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
  signoff-top            PASS  3906 s  SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
  check-floorplan-slice  PASS     3 s  check_floorplan dpe_slice: 10 passed, 0 failed
  check-floorplan-top    PASS     5 s  check_floorplan dpe_top: 13 passed, 0 failed
  check-floorplan-faults PASS    10 s  move_slice_pin: caught, FAIL pin side: signal pins on north (310), south (1); all must be on one long edge
  check-scan-slice       PASS    24 s  SCAN PASS dpe_slice 10 chains
  check-scan-top         PASS   214 s  SCAN PASS dpe_top 66 chains
  check-scan-faults      PASS    70 s  scan_tie_enable: caught, FAIL shift: the simulation does not match the netlist
  check-reset            PASS    97 s  RESET PASS
  check-reset-faults     PASS   200 s  reset_drop_response_reset: caught, hrsp_valid is x in reset, clk cycle 12
  check-flat-timing      PASS  1112 s  PASS flat timing: 6 sessions, reports in build/own_measure/flat
  check-layout-slice     PASS     4 s  PASS layout dpe_slice: SLVT dpe_slice 10.3% (limit 25%); utilization 51.0% (plan 48%, +3.0 points)
  check-layout-top       PASS    17 s  PASS layout dpe_top: SLVT dpe_top 8.0%, dpe_slice 10.3%, overall 9.5% (limit 25%); utilization 40.6% (no planned figure); channels 7.78, 7.78, 8.10, 8.10 um (limit 12)
  check-measure-faults   PASS   192 s  PASS measure faults: every fault caught

Sign-off figures (``build/signoff/dpe_slice/report.json`` and ``build/signoff/dpe_top/report.json``; each the same as
its level's record run in ``clean_signoff_5``, and the record check passed at both levels):

============================  ==================================  ==================================
Figure                        ``dpe_slice``                       ``dpe_top``
============================  ==================================  ==================================
Setup, func (ps)              +12.4 SS, +166.8 TT, +235.0 FF      +15.8 SS, +165.0 TT, +243.3 FF
Hold, func (ps)               +13.2 SS, +8.7 TT, +4.1 FF          +11.9 SS, +14.0 TT, +7.8 FF
Setup, shift at SS (ps)       +4,607.3                            +319.4
Slew                          0 pins over, worst 0.2702 ns (SS)   0 pins over, worst 0.2994 ns (SS)
Clock slew (TT)               41.2 ps                             42.1 ps
Port skew                     28.9 ps                             35.2 ps
IR drop                       0.54% VDD, 0.47% VSS                1.458% VDD, 1.813% VSS
Power (TT, workload)          53.6 mW                             242.3 mW
Cells after synthesis         29,899                              41,328
Cell area, wire               3,919 um2, 258,109 um               9,917 um2, 839,864 um
Coverage (lines, branches)    98.06%, 98.02%                      98.48%, 97.92%
Mutants (control)             96.7% (100%)                        100% (100%)
Bench (decode, drain, merge)  64, 3 (worst 5), 10 (worst 12)      64, 3 (worst 5), 10 (worst 12)
============================  ==================================  ==================================

Flat timing (``build/own_measure/flat``)::

  PASS flat timing func slow: setup WNS 7.6 ps TNS 0.0 ps (0 endpoints), hold WNS 16.6 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 55.6 ps, worst setup across a slice edge 7.6 ps, port skew -54.3 ps (limit 58.8)
  PASS flat timing func typical: setup WNS 159.8 ps TNS 0.0 ps (0 endpoints), hold WNS 18.7 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 30.9 ps, worst setup across a slice edge 222.7 ps, port skew -41.7 ps (limit 58.8)
  PASS flat timing func fast: setup WNS 237.6 ps TNS 0.0 ps (0 endpoints), hold WNS 8.8 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 14.4 ps, worst setup across a slice edge 342.8 ps, port skew -35.6 ps (limit 58.8)
  PASS flat timing shift slow: setup WNS 312.5 ps TNS 0.0 ps (0 endpoints), hold WNS 16.6 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 55.6 ps, worst setup across a slice edge 953.7 ps
  PASS flat timing shift typical: setup WNS 1108.0 ps TNS 0.0 ps (0 endpoints), hold WNS 18.7 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 30.9 ps, worst setup across a slice edge 2200.7 ps
  PASS flat timing shift fast: setup WNS 1124.5 ps TNS 0.0 ps (0 endpoints), hold WNS 8.8 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 14.4 ps, worst setup across a slice edge 2892.5 ps

The worst port skew is now at ``u_slice1/out_valid`` (its ``out_valid`` register against ``u_intake/marked[0][54]``).
Layout checks: SLVT 10.3% in the slice, 8.0% in the top, 9.5% overall; utilization 51.0% (slice) and 40.6% (top);
channels 7.78, 7.78, 8.10 and 8.10 um; top scan chains 25 of 489 or 490 flops and one of 85.

``make ci`` (``.ci/run``) on a clean clone of ``65d5ee8`` with an empty ``HOME`` passed 9 of 9 steps in 929 s, beside
the own checks of this run. No release run (``--release``) was made.
