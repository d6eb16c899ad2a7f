Slice sign-off after the global route's second slew repair
==========================================================

The global-route script gained a slew repair after the timing repairs (commit ``e9e5311``), so ``make`` redid the
slice's stages from global route on, at 8 threads. The slice's global route has no pin over the slew limit at that
point (its ``grt.rpt`` of the earlier build listed none), and its netlist, LEF and Liberty views came out byte for
byte as in ``slice_signoff_7``'s build and as in a rebuild from an empty build folder at ``f4af5af``; its GDS and
SPEF carry new dates.

``signoff run signoff/dpe_slice.toml --out build/signoff/dpe_slice -j 4`` under a 24 GB memory cap, on this
rebuild: SIGNOFF PASS, every figure as ``slice_record_2`` (the record check passes 18 of 18)::

  figures: bench_cycles=16338 bench_line_drain_cycles=3 bench_merged_hit_cycles=12 bench_page_decode_cycles=64
  synth_cells=30102 die_area_um2=11076 core_area_um2=10845 cell_area_um2=3921.5 wire_length_um=2.6277e+05
  power_mw=53.575 period_ns=1.176 setup_slack_ns=0.008106 hold_slack_ns=0.004533 timed_endpoints=16231
  exceptions=2 excepted_endpoints=0
  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals

The slice's own checks were not run again on this build.
