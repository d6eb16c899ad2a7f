Slice sign-off after the global-route script changed
====================================================

The global-route script changed for the top (commits ``f51610d`` and ``350e97e``), so ``make`` redid the slice's
stages from global route on, twice, at 8 threads. The slice takes the script's unchanged path: its global-route
log matched the earlier one line for line apart from run times, and its netlist, LEF, Liberty views and latency
files came out byte for byte as in ``slice_signoff_6``'s build; its GDS and SPEF differ only in their date
records (compared with the date records left out).

``signoff run signoff/dpe_slice.toml --out build/signoff/dpe_slice -j 4`` under a 24 GB memory cap, on the first
of those rebuilds (``f51610d``): SIGNOFF PASS, every figure as ``slice_record_2``::

  figures: bench_cycles=16338 bench_line_drain_cycles=3 bench_merged_hit_cycles=12 bench_page_decode_cycles=64
  synth_cells=30102 die_area_um2=11076 core_area_um2=10845 cell_area_um2=3921.5 wire_length_um=2.6277e+05
  power_mw=53.575 period_ns=1.176 setup_slack_ns=0.008106 hold_slack_ns=0.004533 timed_endpoints=16231
  exceptions=2 excepted_endpoints=0
  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The slice's own checks were not run again on this build.
