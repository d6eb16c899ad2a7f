First full sign-off of the routed slice
=======================================

``signoff run signoff/dpe_slice.toml`` on the routed slice of run ``slice_final_1`` (``build/dpe_slice/final.odb``
and ``final.gds``), every group, with ``-j 4`` under a 24 GB memory cap. It took 25 minutes. The verdict was
SIGNOFF FAIL with 23 checks passed and six failed::

  N/A   rebuilt      no [[rebuilt]] view is listed
  N/A   frozen       the configuration freezes nothing
  PASS  lock         2 of 2 items passed, 0 s
  N/A   antenna      the kit has no antenna rules
  PASS  placement    4 of 4 items passed, 28 s
  PASS  size         2 of 2 items passed, 48 s
  PASS  structure    6 of 6 items passed, 50 s
  PASS  design       14 of 14 items passed, 77 s
  PASS  lvs          7 of 7 items passed, 147 s
  PASS  equiv        6 of 6 items passed, 150 s
  PASS  parasitics   3 of 3 items passed, 250 s
  PASS  electrical   13 of 13 items passed, 250 s
  FAIL  slack        35 of 36 items passed, 251 s
  PASS  corners      11 of 11 items passed, 251 s
  PASS  routing      6 of 6 items passed, 437 s
  PASS  crossings    2 of 2 items passed, 529 s
  ERROR rtl          0 of 1 items passed, 564 s
  PASS  exceptions   3 of 3 items passed, 692 s
  PASS  constrained  19 of 19 items passed, 692 s
  FAIL  clocks       8 of 10 items passed, 693 s
  PASS  sdc          20 of 20 items passed, 693 s
  PASS  grid         7 of 7 items passed, 785 s
  PASS  bench        15 of 15 items passed, 1096 s
  PASS  coverage     3 of 3 items passed, 1108 s
  PASS  macros       7 of 7 items passed, 1156 s
  PASS  power        3 of 3 items passed, 1165 s
  FAIL  ir           0 of 2 items passed, 1257 s
  PASS  gatesim      24 of 24 items passed, 1382 s
  FAIL  drc          3 of 4 items passed, 1391 s
  PASS  mutants      2 of 2 items passed, 1506 s
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  PASS  faults       2 of 2 items passed, 11 s
  ERROR record       0 of 1 items passed, 0 s

Main figures: 26,426 synthesized cells, 3,796.5 um2 of cells on a 10,301 um2 die, 53.3 mW at the workload's
activity, setup slack -35.8 ps and hold slack +7.3 ps. The bench, coverage, gate simulation at both
netlists, mutants, equivalence, LVS (metal traced to the cells' pins), routing, the power grid and the
crossings all pass. The bench figures come from the same run: page decode 64, line drain 3 and merged hit
11 cycles for the runs that pass through this slice (the top's own goals are judged at the top).

Failures and causes
-------------------

======== ======================================================== ==================================================
Check    Figure                                                   Cause
======== ======================================================== ==================================================
slack    setup/func/SS -35.8 ps, 95 endpoints, TNS -1,425 ps      gated registers arrive a gate delay after the
                                                                  gates' clock pins (run ``slice_cts_5``)
clocks   slew 109.9 ps at TT against 60 ps, 193 pins              ICGx4 copies drive up to 24 registers directly
ir       1.27% VDD, 1.16% VSS against 1%, at window bank 7        straps over the banks too sparse
drc      338 markers of M5.W.3 on the north edge                  M5 pin shapes of an even multiple of minimum width
rtl      not decided: read_slang ran out of the 24 GB cap         the RTL comparison's Yosys step
record   no row in runs/signoff.csv                               no full run has passed yet
======== ======================================================== ==================================================

Each stands in ``signoff/pending`` with this figure. The next slice run takes the clock gates one level above
the leaves and limits a gate's fan-out for the slew, adds M5 straps over the banks, and widens the pins.
