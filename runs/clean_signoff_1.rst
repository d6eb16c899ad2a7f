Full sign-off from a clean checkout
===================================

``make signoff`` on a fresh clone of commit ``ed54629`` (the flow of ``1f7ad7a`` with the sign-off steps run side by
side; that commit is in this history as ``fcc85c3``, which also holds the summary's count of open items described
below), with an empty ``build/``, on this machine's 15 cores, flow stages at 8 threads. One command rebuilt both
levels from RTL to GDS with their hand-off views, ran ``signoff`` on each and every own check. Wall time
4 h 28 min 43 s (``/usr/bin/time``; peak resident memory 23.5 GB, in the top's detailed route).

Stages (end times, from the stage records):

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Part
     - Wall time
     - Notes
   * - platform copy, slice synthesis to views
     - 42 min
     - slice global route 10 min, detailed route 22 min; views byte for byte as in ``slice_signoff_8``'s build
   * - top synthesis to tree
     - 25 min
     - tree stage 16 min
   * - top global route
     - 98 min
     - slew, setup and hold repairs, each followed by an incremental route
   * - top detailed route
     - 49 min
     - 25,642 violations after the first pass, none after the ninth
   * - top ECO, final report, views
     - 9 min
     -
   * - ``signoff`` on the slice
     - 17 min
     - beside the top's tree stage and global route, 4 jobs
   * - ``signoff`` on the top
     - 31 min
     - 8 jobs, after the top's views
   * - own checks
     - 16 min
     - flat timing 8.6 min of it

Summary as printed (``build/signoff/summary``)::

  signoff-slice          PASS  1046 s  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
  signoff-top            PASS  1853 s  SIGNOFF OPEN dpe_top (not signed off): 30 passed; open: record; not applicable: frozen, antenna, rebuilt
  check-floorplan-slice  PASS     2 s  check_floorplan dpe_slice: 10 passed, 0 failed
  check-floorplan-top    PASS     3 s  check_floorplan dpe_top: 13 passed, 0 failed
  check-floorplan-faults PASS     3 s  move_slice_pin: caught, FAIL pin side: signal pins on north (310), south (1); all must be on one long edge
  check-scan-slice       PASS    10 s  SCAN PASS dpe_slice 10 chains
  check-scan-top         PASS   119 s  SCAN PASS dpe_top 66 chains
  check-scan-faults      PASS    33 s  scan_tie_enable: caught, FAIL shift: the simulation does not match the netlist
  check-reset            PASS    45 s  RESET PASS
  check-reset-faults     PASS    90 s  reset_drop_response_reset: caught, hrsp_valid is x in reset, clk cycle 12
  check-flat-timing      FAIL   514 s  FAIL flat timing: 1 of 6 sessions failed, reports in build/own_measure/flat
  check-layout-slice     PASS     2 s  PASS layout dpe_slice: SLVT dpe_slice 12.6% (limit 25%); utilization 50.5% (plan 48%, +2.5 points)
  check-layout-top       PASS    11 s  PASS layout dpe_top: SLVT dpe_top 7.9%, dpe_slice 12.6%, overall 11.0% (limit 25%); utilization 40.1% (no planned figure); channels 7.99, 7.99, 8.10, 8.10 um (limit 12)
  check-measure-faults   PASS    94 s  PASS measure faults: every fault caught
  13 passed, 1 failed

The summary counted the top's step as passed because ``signoff`` exits 0 on SIGNOFF OPEN. That was wrong: the top
was not signed off by this run, since its only open item was the record row that no run had written yet. The
summary now counts a sign-off step as passed only on SIGNOFF PASS (``mk/signoff.mk``, after this run). The record
and release runs on this build are in ``top_record_1`` and ``release_1_0``.

Slice
-----

SIGNOFF PASS, every figure as ``slice_record_2`` (record 18 of 18): setup +8.1 ps at SS, hold +4.5 ps at FF, bench
16,338 / 3 / 12 / 64, power 53.6 mW.

Top
---

Flow figures (the flow's corner reports, slow corner for setup, fast for hold):

.. list-table::
   :header-rows: 1
   :widths: 22 18 18 42

   * - Stage
     - Setup (ps)
     - Hold (ps)
     - Notes
   * - tree
     - -0.8
     - +11.8
     - the new late-register step fed 4 ungated registers earlier; 37 behind clock gates left, late by up to 3.2 ps
   * - global route
     - -32.2 (6 endpoints)
     - +20.8
     - see below
   * - detailed route
     - -45.1 (78 endpoints)
     - +12.7
     - no router violation after the ninth pass
   * - ECO
     - +11.8
     - +12.7
     - Vt swaps; slew rounds left 2 drivers over the flow's 300 ps margin
   * - final
     - +11.8
     - +9.6
     - 65,456 cells at global route; SLVT 7.9% of the top's cells (``check-layout-top``)

At global route, the setup repair that ``1f7ad7a`` added after the last slew repair ran: repair_design made 75
buffers and resized 24 cells on 68 slew misses, and repair_timing then read -151.7 ps on 14 endpoints
(``u_slice1/in_data[118]`` and others) and reached +25.1 ps in its own table, with 3 buffers and 34 resized cells.
The corner report after the incremental global route that follows read -32.2 ps at SS. The legalisation and the
reroute of the touched nets after each repair take back part of what it gained; this was not taken further, since
the ECO on the routed database closed setup.

Sign-off (``signoff run signoff/dpe_top.toml --out build/signoff/dpe_top -j 8``): SIGNOFF OPEN, every check passes
and the record is the only open item. Its figures::

  figures: bench_cycles=16338 bench_line_drain_cycles=3 bench_merged_hit_cycles=12 bench_page_decode_cycles=64
  synth_cells=40177 die_area_um2=75083 core_area_um2=74483 cell_area_um2=9838.8 wire_length_um=8.4724e+05
  power_mw=242.36 period_ns=1.176 setup_slack_ns=0.011823 hold_slack_ns=0.012729 timed_endpoints=56434
  exceptions=6 excepted_endpoints=8 max_delays_ns=1.176

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Figure
   * - setup, func
     - +11.8 ps SS (``u_slice2/out_data[17]`` to the collector's write register), +145.4 TT, +213.9 FF
   * - hold, func
     - +27.2 ps SS, +25.0 TT, +12.7 ps FF (a scan link in the intake)
   * - shift
     - setup +549.7 ps SS; hold as func
   * - slew
     - no pin over 0.32 ns; worst 0.3132 ns at SS (``place12401/A``)
   * - clock slew
     - 37.8 ps at TT (limit 60)
   * - port skew
     - ``clk`` 34.1 ps at SS, 24.9 TT, 23.1 FF (limit 58.8); ``ctl_clk`` 3.5 ps
   * - clock latency, skew
     - mean arrival 508.7 ps (``clk``) and 513.3 ps (``ctl_clk``) at SS; skew 81.1 ps
   * - IR drop
     - 1.886% on VSS (13.2 mV at ``u_slice1``), 1.598% on VDD (11.2 mV at ``u_slice3``), limit 2%
   * - power
     - 242.4 mW at TT on the workload (macros 227.6 mW)
   * - DRC, LVS
     - pass; 0 judged markers, 0 shorts, 0 opens of 66,887 nets
   * - coverage, mutants
     - lines 98.5%, branches 97.9%; mutants 96.7% (29 of 30), control 100%
   * - gate-level bench
     - all 12 tests pass on the synthesized and the final netlist

Own checks
----------

Flat timing (``make check-flat-timing``, both levels' final netlists and SPEF in ``sta``) fails one session of six,
func at SS::

  FAIL flat timing func slow: setup WNS -18.3 ps TNS -49.0 ps (4 endpoints), hold WNS 24.5 ps, worst setup across
  a slice edge -18.3 ps, port skew 61.0 ps (limit 58.8); failed: setup; port skew
  PASS flat timing func typical: setup WNS 135.0 ps, hold WNS 15.7 ps, port skew 54.6 ps (limit 58.8)
  PASS flat timing func fast: setup WNS 204.5 ps, hold WNS 4.5 ps, port skew 51.8 ps (limit 58.8)
  PASS flat timing shift slow, typical, fast

* Setup: the 4 failing endpoints are data registers of slice 1's parser (``g_entry[0..3].data[109]``), from the
  fetch's ``g_slice[1].select_chunk[0]``. The path reaches the slice pin at 1,408.5 ps through five top buffers
  after the select mux and then spends 209 ps inside the slice in its input buffer and three hold buffers; the
  first of these, a ``BUFx2``, takes 69.9 ps, after a slew of 93.8 ps at the slice's pin. The top's own sign-off,
  which times the slice through its timing model, has +11.8 ps at SS with a different worst path. An ``sta``
  session on the hand-off of this run (the top's netlist, the slice's model at SS, the top's SPEF and hand-off SDC)
  reads +18.6 ps at ``u_slice1/in_data[109]``: the model's setup constraint there is one scalar, 20.0 ps for a
  rising input, characterized with the slice SDC's ``BUFx4`` driving the pin, while the flat path needs about 54 ps
  (188.3 ps from the pin to the register plus 39.4 ps of setup, less 173.9 ps of the slice's clock path). The model
  is therefore optimistic wherever the top drives a slice input more slowly than the slice was closed with.
* Port skew: 61.0 ps at ``u_slice3/rst_n``, between the control unit's ``core_reset`` register and slice 3's
  ``u_parse/in_credit``. The other slice pins listed are within the limit (``u_slice3/out_data`` pins 11 to 59 ps).
  ``core_reset`` is not one of the registers the tree stage moves (it counts top registers across data pins).
* In ``top_final_5`` the same session failed with setup -13.6 ps and port skew 66.2 ps at ``u_slice2/out_ready``;
  the out_ready and in_valid pins are no longer the worst.

The other own checks pass: floorplan of both levels (13 of 13 at the top; die 324.864 x 231.120 um, 1.406:1,
75,083 um2), scan shift through all 66 chains of the routed netlists, four-state reset, layout (SLVT 11.0% overall,
channels 7.99 to 8.10 um), and each check's planted faults.

Hand-off
--------

``make handoff`` and ``make handoff-check`` on this build: all 12 sessions pass (each level, mode and corner read
alone in a fresh ``sta``), with no loaded driver without parasitics, no unconstrained endpoint and no warning.
Top func: setup WNS 11.8 ps at SS (sign-off 11.8), hold 12.7 ps at FF (sign-off 12.7); slice func: setup 7.9 ps
at SS (sign-off 8.1), hold 4.5 ps at FF (sign-off 4.5). Run by hand once first without the macro list that
``make`` exports, the check failed on every slice session (a black box for ``fakeregfile_64x64``, 719 loaded
drivers without parasitics, 512 unconstrained endpoints), as it should.
