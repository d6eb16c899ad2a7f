Top sign-off with its record
============================

``signoff run signoff/dpe_top.toml --record --out build/signoff/dpe_top_record -j 8`` under a 24 GB memory cap, on
the build of ``clean_signoff_1`` (commit ``ed54629``, in this history as ``fcc85c3``), after the pending list's last row (the top's record) was
taken out. It took 28 minutes::

  figures: bench_cycles=16338 bench_line_drain_cycles=3 bench_merged_hit_cycles=12 bench_page_decode_cycles=64
  synth_cells=40177 die_area_um2=75083 core_area_um2=74483 cell_area_um2=9838.8 wire_length_um=8.4724e+05
  power_mw=242.36 period_ns=1.176 setup_slack_ns=0.011823 hold_slack_ns=0.012729 timed_endpoints=56434
  exceptions=6 excepted_endpoints=8 max_delays_ns=1.176
  SIGNOFF PASS dpe_top: 30 passed; not applicable: frozen, antenna, rebuilt, record

Its 17 figures are the top's rows of ``runs/signoff.csv``, and every figure equals the plain run's in
``clean_signoff_1``. A first attempt with ``--release --record`` together stopped at once with ``SIGNOFF ERROR: CI
and releases compare figures with the record; write it in a run of your own``.
