Full sign-off from a clean checkout, third
==========================================

``make signoff`` on a fresh clone of commit ``deddeca`` with an empty ``build/``, on this machine's 15 cores, flow
stages at 8 threads. ``deddeca`` is the flow of ``clean_signoff_2`` with one change: the global route's last slew
repair and its incremental route repeat, up to five rounds, until a repair makes no buffer. Wall time
5 h 0 min 23 s (``/usr/bin/time``; peak resident memory 23.3 GB, in the top's detailed route).

Stage end times (stamps): slice views 21:47 (40 min from the start at 21:07), top tree 22:15, top global route
00:05 (110 min), top detailed route 01:04 (59 min), top ECO 01:09, top views 01:15; slice sign-off 1,153 s beside
the top's flow, top sign-off 2,128 s, then the own checks.

Summary as printed (``build/signoff/summary``)::

  signoff-slice          PASS  1153 s  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
  signoff-top            FAIL  2128 s  SIGNOFF FAIL dpe_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, rebuilt
  check-floorplan-slice  PASS     2 s  check_floorplan dpe_slice: 10 passed, 0 failed
  check-floorplan-top    PASS     3 s  check_floorplan dpe_top: 13 passed, 0 failed
  check-floorplan-faults PASS     4 s  move_slice_pin: caught, FAIL pin side: signal pins on north (310), south (1); all must be on one long edge
  check-scan-slice       PASS    11 s  SCAN PASS dpe_slice 10 chains
  check-scan-top         PASS   121 s  SCAN PASS dpe_top 66 chains
  check-scan-faults      PASS    35 s  scan_tie_enable: caught, FAIL shift: the simulation does not match the netlist
  check-reset            PASS    38 s  RESET PASS
  check-reset-faults     PASS    95 s  reset_drop_response_reset: caught, hrsp_valid is x in reset, clk cycle 12
  check-flat-timing      FAIL   599 s  FAIL flat timing: 1 of 6 sessions failed, reports in build/own_measure/flat
  check-layout-slice     PASS     2 s  PASS layout dpe_slice: SLVT dpe_slice 12.6% (limit 25%); utilization 50.5% (plan 48%, +2.5 points)
  check-layout-top       PASS    14 s  PASS layout dpe_top: SLVT dpe_top 7.9%, dpe_slice 12.6%, overall 11.0% (limit 25%); utilization 40.3% (no planned figure); channels 7.99, 7.99, 8.10, 8.10 um (limit 12)
  check-measure-faults   PASS   123 s  PASS measure faults: every fault caught

Flow figures of the top
-----------------------

* Tree stage: the same lines as ``clean_signoff_2`` (the stage's inputs did not change): 9,189 top registers
  across slice pins, 48 outside their window after by up to 10.1 ps.
* Global route: first route -466.4 ps at SS before repair, -33.6 ps after the first session's repairs. The last
  slew repair's rounds::

    Global route: last slew repair, round 1: 96 buffers; 2 pins over the limit after its route
    Global route: last slew repair, round 2: 22 buffers; 7 pins over the limit after its route
    Global route: last slew repair, round 3: 6 buffers; 0 pins over the limit after its route
    Global route: last slew repair, round 4: 1 buffers; 19 pins over the limit after its route
    Global route: last slew repair, round 5: 2 buffers; 0 pins over the limit after its route

  The loop stopped only at its fifth round, since round 3 left no pin over the limit but its repair had made
  buffers; round 4 made 19 new misses and round 5 mended them. The loop now also stops once a route leaves no pin
  over the limit (``ef525f4``). At the end of the stage: setup +22.2 ps at SS, hold +10.7 ps at FF, 65,672 cells,
  SLVT 7.5%, utilization 40.0% (``clean_signoff_2``: -0.3 ps and 2 pins over the slew limit).
* Detailed route: 27,009 violations after the first pass, none after the last. Setup at SS -55.3 ps on 35
  endpoints before the ECO; after its 373 timing swaps +10.2 ps, and 235 scan-enable swaps (shift setup +496.7
  ps), no hold swap; hold +10.5 ps at FF. Its slew rounds left 3 pins over the flow's 300 ps margin, the worst
  310.2 ps, under the 320 ps limit.

Sign-off of the top
-------------------

``make signoff``'s step gave SIGNOFF FAIL on one item only: ``pending/slew/*: nothing fails under the pending row
dpe_top:electrical:slew/*: remove the row``. Every check of the design passes: slew 0 pins over (worst
``place12408/A`` 0.3102 ns at SS), setup +10.2 ps at SS (``u_fetch/g_slice[3].select_chunk[0]`` to
``u_slice3/in_data[68]``), hold +10.5 ps at FF, clock slew 44.2 ps at TT, port skew 30.0 ps at SS, IR drop 1.886%
VSS / 1.598% VDD, power 242.4 mW, DRC, LVS, benches (16,338 / 3 / 12 / 64), mutants and the record (19 of 19).

The row is removed (``signoff/pending`` is empty) and ``signoff run signoff/dpe_top.toml`` ran again on the same
build, its own ``--out``, with the empty list (1,871 s, 8 jobs): ``SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, antenna, rebuilt``.

Flat timing
-----------

One session of six fails, func at SS, by 5.7 ps on 4 endpoints, all launched by one fetch register::

  FAIL flat timing func slow: setup WNS -5.7 ps TNS -14.5 ps (4 endpoints), hold WNS 24.5 ps, worst setup across
  a slice edge -5.7 ps, port skew -55.5 ps (limit 58.8); failed: setup
  PASS flat timing func typical: setup WNS 143.7 ps, hold WNS 15.7 ps, port skew 49.1 ps (limit 58.8)
  PASS flat timing func fast: setup WNS 212.2 ps, hold WNS 4.5 ps, port skew 46.7 ps (limit 58.8)
  PASS flat timing shift slow, typical, fast

The worst path runs from ``u_fetch/g_slice[3].select_chunk[0]`` to ``u_slice3/u_parse/g_entry[2].data[68]``
(the endpoints ``g_entry[0..3].data[68]``, -5.7 to -1.6 ps): 11 top cells after the register, then
``slice_input_buffer_545`` (``BUFx4``, 119.0 ps with the wire to its input) and four buffers inside the slice
(148.6 ps), captured through the slice's clock gate at 1,675.5 ps against a launch at 542.4 ps. ``signoff``
times the same path through the slice's timing model at +10.2 ps (its worst setup path), so the model reads it
15.9 ps better than the flat design. ``clean_signoff_2``: -1.0 ps on one endpoint of slice 1.

What this run decides
---------------------

* The repeated slew repair closes the slew class: no pin over the limit at any corner, and the global route's
  setup improved from -0.3 to +22.2 ps.
* The slice gives SIGNOFF PASS again (1,153 s) and every own check but flat timing passes.
* Flat timing still fails at SS: the top's own timing reads the worst flat path at +10.2 ps through the slice's
  timing model, and the flat design at -5.7 ps (4 endpoints). A step of the ECO that times the flat design and swaps the top's cells on
  its failing paths (``ef525f4``) took this run's routed top to +10.8 ps in all six flat sessions in a trial
  (run record ``top_eco_flat_1``); it has not yet run in a full ``make signoff``.
