Slice ECO with gate and slew swaps, and its third full sign-off
===============================================================

The routed slice of run ``slice_final_2`` was taken again from its ECO stage with ``make slice-views``
(``flow/scripts/eco.tcl`` changed, nothing before it), and then judged with ``make signoff-slice``, that is
``signoff run signoff/dpe_slice.toml`` with every group and ``-j 4`` under a 24 GB memory cap. What changed in
the ECO and why:

* A clock gate whose enable check fails goes to a faster Vt. The enable's setup at SS is 60 to 80 ps for an
  RVT ICGx4 and 36 to 47 ps for an SLVT one (Liberty tables at 20 to 80 ps of slew), and the nine failing
  endpoints of ``slice_signoff_2`` were all gate enables reached from ``out_ready``.
* Failing paths are taken with 10 ps in hand, since sign-off read the earlier routed slice 3 ps worse than
  the ECO's own extraction.
* The driver of each net over 300 ps of slew, 20 ps inside the library's 320 ps, goes to a faster Vt,
  registers included (``slice_signoff_2`` had two copy-engine nets at 0.349 ns, one driven by a register's
  QN).

ECO log (``build/dpe_slice/eco.log``): two setup rounds (23, then 11 endpoints under 10 ps; 57 and 52 swaps),
two slew rounds (5 swaps), 114 swaps in all: 13 clock gates (11 ICGx5 and 2 ICGx4 to LVT, 2 ICGx4 to SLVT),
2 registers, the rest logic. After them the ECO's extraction read +10.4 ps of setup at SS and +4.5 ps of hold
at FF. Six clock-gate SE pins on the drain's merged-hit gate stay at 314 to 318 ps, over the ECO's 300 ps
aim and under the limit: their driver takes no faster Vt.

Sign-off (``build/signoff/dpe_slice``, 37 minutes with other runs beside it): every check passed but
``record``, which was open for want of a row in ``runs/signoff.csv``. The run that writes that row is
``slice_record_1``.

==============================  =====================  =====================
Figure                          ``slice_signoff_2``    this run
==============================  =====================  =====================
Setup WNS, func, SS             -20.5 ps (9)           +8.1 ps
Setup WNS, func, TT / FF        +152.9 / +244.7 ps     +172.3 / +246.7 ps
Setup WNS, shift, SS            +5,353 ps              +5,382 ps
Hold WNS, SS / TT / FF          +20.1 / +17.8 / +7.7   +19.6 / +15.7 / +4.5 ps
Slew                            15 pins over 0.32 ns   none
Clock slew (TT)                 50.2 ps                50.2 ps
Clock skew / port skew (SS)     not kept / 32.1 ps     99.3 ps / 32.7 ps
IR drop                         0.63%                  0.63%
Power at the workload (TT)      53.8 mW                53.8 mW
Cells (buffers and ties aside)  27,197                 27,197
Cell area, die                  3,921 um2, 11,076 um2  3,921 um2, 11,076 um2
Utilization (signoff)           53.9%                  53.9%
Lines / branches covered        98.0% / 98.0%          98.0% / 98.0%
Mutants caught                  96.7%                  96.7%
==============================  =====================  =====================

The hold margin at FF fell from 7.7 to 4.5 ps, since the faster gates clock their registers a little earlier.
Flat timing has read hold inside a block 4 to 6 ps worse than the block alone, so the flat check of the top
may find the slice's hold short.
