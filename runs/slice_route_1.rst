Slice detailed route
====================

The routed slice comes from the tree of ``slice_cts_3`` and its global route. Global routing on M2 to M6,
with a quarter of each layer held back, found no overflow after four extra iterations, with M2 as the
fullest layer::

  Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
  M2              216361        114660           52.99%             0 /  0 /  0
  M3              289517        129429           44.71%             0 /  0 /  0
  M4              224665         76532           34.06%             0 /  0 /  0
  M5              234846         45745           19.48%             0 /  0 /  0
  M6              167316         53397           31.91%             0 /  0 /  0
  Total          1132705        419763           37.06%             0 /  0 /  0

These are the figures of the placed slice's trial route, so the adjustment stayed at 0.25 on every layer.
Repair on global-route parasitics took setup at the slow corner from -60.8 ps to -0.1 ps (two endpoints,
-0.2 ps in all) and kept 15 ps of hold at the fast corner. The technology LEF states no antenna rules, and
check_antennas found no violation after either routing step.

Detailed routing started with 10,946 violations, mostly end-of-line keep-out, shorts and spacing on M2,
and converged in 21 minutes of the 38 the stage took (pin access took the rest)::

  [INFO DRT-0199]   Number of violations = 10946.
  [INFO DRT-0199]   Number of violations = 2142.
  [INFO DRT-0199]   Number of violations = 1554.
  [INFO DRT-0199]   Number of violations = 48.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 6.
  [INFO DRT-0199]   Number of violations = 0.

Routed wire is 249,527 um after the first pass, most of it on M3 and M2.
