Slice sign-off with its record
==============================

``signoff run signoff/dpe_slice.toml --record -j 4`` under a 24 GB memory cap, on the same routed slice and
views as run ``slice_signoff_3``, after the pending list's last slice row (the record) was taken out. It took
37 minutes beside the top's flow. The verdict was::

  SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

The run wrote the slice's rows of ``runs/signoff.csv`` (setup slack +8.106 ps, hold slack +4.533 ps, power
53.78 mW, cell area 3,921.45 um2, die 11,075.9 um2, 262,770 um of wire, 15,906 timed endpoints, bench
figures 64, 3 and 11 cycles). Every later run of the slice is held within 2% of them by the check
``record``.
