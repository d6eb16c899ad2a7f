Top sign-off of top_final_5
===========================

``signoff run signoff/dpe_top.toml --out build/signoff/dpe_top -j 8`` under a 24 GB memory cap, on the routed top
of ``top_final_5`` (commit ``f4af5af``). It took 35 minutes.

::

  OPEN  electrical   7 of 13 items passed, 435 s
          fail slew/func/SS: 40 pins over; worst u_collect/_17492_/B1 0.4522 ns (at most 0.32)
          fail slew/func/TT: 37 pins over; worst u_collect/_17492_/B1 0.4464 ns
          fail slew/func/FF: 34 pins over; worst u_collect/_17492_/B1 0.4507 ns
          (the same in the shift mode)
  OPEN  slack        35 of 36 items passed, 439 s
          fail setup/func/SS: -0.008274 ns (at least 0), u_slice0/out_chunk[1] to
          u_collect/g_quarter[0].u_response_gate/u_cell_split3/ENA; 8 of 26317 endpoints miss, by 0.05092 ns in all
  FAIL  levels       0 of 1 items passed, 0 s
          fail dpe_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL dpe_top (not signed off): 27 passed; failed: levels; open: slack, electrical, record; not
  applicable: frozen, antenna, rebuilt

``levels`` failed because the slice's stages had been run again after its last own run (``slice_signoff_7``); its
views came out byte for byte the same, but its GDS carries new dates. Without a judged slice GDS the run counts no
power for the slices, so its power (27.8 mW) and IR drop (0.49%) are the top's own cells and macros only, as in the
first start of ``top_signoff_4``, and are not figures of the design. Every other check is a figure of this database.

==================================  ===================================  ===================================
Figure                              ``top_signoff_4``                    this run
==================================  ===================================  ===================================
Setup at SS                         -22.1 ps (26 endpoints)              -8.3 ps (8 endpoints)
Hold at SS / TT / FF                +14.8 ps (worst)                     +14.1 / +13.6 / +15.3 ps
Slew over 0.32 ns                   14 at SS up to 0.3822 ns, 30 at FF   40 at SS up to 0.4522 ns, 34 at FF
Clock slew at TT                    43.5 ps                              43.2 ps
Port skew (sign-off)                48.5 ps at SS                        35.9 ps
Clock latency, skew (sign-off)      504.8 ps, 89.0 ps                    502.0 ps, 70.4 ps
DRC, LVS, routing                   pass, pass, pass                     pass, pass, pass
Coverage, lines / branches          98.5% / 97.9%                        98.5% / 97.9%
Mutants, all / control              96.7% / 100%                         96.7% / 100%
Bench: page decode, drain, merged   64 / 3 / 12                          64 / 3 / 12
==================================  ===================================  ===================================

Own checks on this database
---------------------------

- ``make check-flat-timing``: one session of six fails, func at SS: setup -13.6 ps on 18 endpoints (the same
  response gate enables, from ``u_slice0/u_drain/out_chunk[1]``), and port skew 66.2 ps against 58.8 at three
  slice pins: ``u_slice2/out_ready`` (``u_collect/out_ready[2]`` clocked at 509.5 ps, slice 2's bank 2 macro read
  clock at 443.4 ps), ``u_slice3/out_ready`` (61.5 ps, the same pair in slice 3) and ``u_slice3/in_valid``
  (61.7 ps, ``u_fetch/g_slice[3].valid_out`` at 476.0 ps, slice 3's parser register at 537.7 ps). Func at TT (51.8 ps)
  and FF (47.5 ps) and the three shift sessions pass. The tree stage counts top port registers that are late for
  their window but does not move them; both ``out_ready`` registers are such late ones.
- ``make check-layout-top``: pass (SLVT 7.7% in the top, 12.6% in the slice, 10.9% overall; utilization 40.0%;
  channels 7.99 to 8.10 um).
- ``make check-scan-top``: pass, all 66 chains shift through the routed netlists.
- ``make check-floorplan-top``: 13 of 13 pass (1.406:1, 75,083 um2).

What is left
------------

- Setup: the response gate enables (see ``top_final_5`` for the path and its placement).
- Slew: 40 pins, all on nets that the global route's incremental routes after timing repair led round a slice; the
  flow repaired slew only before those repairs (``top_final_5``).
- Flat timing's port skew at SS on the two ``out_ready`` registers and the slice-3 ``in_valid`` register.
- The record row waits for a passing run.
