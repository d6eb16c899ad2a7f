Full sign-off from a clean checkout, second
===========================================

``make signoff`` on a fresh clone of commit ``7efba27`` with an empty ``build/``, on this machine's 15 cores, flow
stages at 8 threads. ``7efba27`` is the flow of ``clean_signoff_1`` with two changes against that run's flat
timing: every slice data input over 40 ps of slew at global route (was 100) gets a ``BUFx4`` beside its pin, and
the tree stage keeps the port registers across slice pins 8 ps inside the 58.8 ps window (was 5). Wall time
4 h 31 min 37 s (``/usr/bin/time``; peak resident memory 23.4 GB, in the top's detailed route).

Stage end times (stamps): slice views 16:23 (37 min from the start), top tree 16:44, top global route 18:16
(92 min), top detailed route 19:12 (56 min), top views 19:21; slice sign-off 874 s beside the top's flow, top
sign-off 2,195 s, own checks about 20 minutes.

Summary as printed (``build/signoff/summary``)::

  signoff-slice          PASS   874 s  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
  signoff-top            FAIL  2195 s  SIGNOFF FAIL dpe_top (not signed off): 30 passed; failed: electrical; not applicable: frozen, antenna, rebuilt
  check-floorplan-slice  PASS     3 s  check_floorplan dpe_slice: 10 passed, 0 failed
  check-floorplan-top    PASS     3 s  check_floorplan dpe_top: 13 passed, 0 failed
  check-floorplan-faults PASS     5 s  move_slice_pin: caught, FAIL pin side: signal pins on north (310), south (1); all must be on one long edge
  check-scan-slice       PASS    13 s  SCAN PASS dpe_slice 10 chains
  check-scan-top         PASS   154 s  SCAN PASS dpe_top 66 chains
  check-scan-faults      PASS    42 s  scan_tie_enable: caught, FAIL shift: the simulation does not match the netlist
  check-reset            PASS    74 s  RESET PASS
  check-reset-faults     PASS   154 s  reset_drop_response_reset: caught, hrsp_valid is x in reset, clk cycle 12
  check-flat-timing      FAIL   630 s  FAIL flat timing: 1 of 6 sessions failed, reports in build/own_measure/flat
  check-layout-slice     PASS     3 s  PASS layout dpe_slice: SLVT dpe_slice 12.6% (limit 25%); utilization 50.5% (plan 48%, +2.5 points)
  check-layout-top       PASS    15 s  PASS layout dpe_top: SLVT dpe_top 7.9%, dpe_slice 12.6%, overall 11.0% (limit 25%); utilization 40.2% (no planned figure); channels 7.99, 7.99, 8.10, 8.10 um (limit 12)
  check-measure-faults   PASS   111 s  PASS measure faults: every fault caught

Flow figures of the top
-----------------------

* Tree stage: ``Clock tree: 9189 top registers across slice pins: 8 early ones on 4 buffers, 44 late, 0 with no
  window; 48 outside their window after, by up to 10.1 ps`` and ``4 ungated late top registers across slice pins,
  4 fed earlier, 0 still late; 40 behind clock gates left, late by up to 6.2 ps`` (the window now 8 ps inside).
* First global-route session: ``Slice inputs: 623 buffers at pins over 40 ps``; setup at SS -17.2 ps before its
  repairs.
* Global route: first route -466.4 ps at SS before repair; at the end of the stage setup -0.3 ps at SS on 1
  endpoint, hold +10.7 ps at FF, 65,639 cells, SLVT 7.5%, utilization 40.0% (``clean_signoff_1``: -32.2 ps).
  The stage's report lists two pins over the slew limit: ``u_intake/_17936_/A`` 1,091.7 ps and
  ``u_intake/wire26157/A`` 435.9 ps.
* Detailed route: 26,972 violations after the first pass, none after the last. Setup at SS -34.5 ps on 28
  endpoints before the ECO; after it +10.5 ps, hold +11.2 ps at FF. The ECO's slew rounds swapped 6 drivers to a
  faster Vt and left 5 over the flow's 300 ps margin.

Sign-off of the top
-------------------

SIGNOFF FAIL on one check, electrical: ``slew/func/SS: 2 pins over; worst u_intake/_17936_/A 0.5291 ns (at most
0.32), u_intake/wire26157/A 0.3617 ns`` (0.5091 and 0.341 at TT, 0.4994 and 0.3316 at FF; the same in shift).
Every other check passes: setup +10.5 ps at SS (``u_slice0/out_chunk[1]`` to a response gate enable), hold
+11.2 ps at FF, clock slew 46.2 ps at TT, port skew 30.9 ps at SS, IR drop 1.886% VSS / 1.598% VDD, power 242.4 mW,
DRC, LVS, benches (16,338 / 3 / 12 / 64), mutants, and the record (every figure within 2% of the row of
``top_record_1``).

Both pins are the loads of 2-pin nets driven by ``BUFx3`` placement buffers in the east strip
(``u_intake/place15565`` at (298.8, 184.7) um to ``_17936_`` at (191.9, 208.2) um, 130 um half perimeter, and
``place15518`` to ``wire26157``). They were over the limit at the end of global route, after its last slew repair
(87 misses, 96 buffers), the setup repair after it and the incremental route that follows. The ECO only swaps Vt,
so they stayed.

Fix, trial and what the flow now does: the global route's last slew repair and its incremental route repeat until
a repair makes no buffer, up to five rounds (``flow/scripts/grt.tcl``). Trial on this run's global-route
database, at 4 threads, routed afresh (the router does not repeat: 32 pins over the limit, up to 1,347.7 ps,
after the fresh route): the rounds made 150, 14 and 4 buffers and left 4, 13 and 0 pins over the limit after their
routes; setup at SS +25.7 ps, hold at FF +9.5 ps after them. Not yet in a full run.

Flat timing
-----------

One session of six fails, func at SS, by 1.0 ps on one endpoint (``clean_signoff_1``: -18.3 ps on 4, port skew
61.0 ps)::

  FAIL flat timing func slow: setup WNS -1.0 ps TNS -1.0 ps (1 endpoints), hold WNS 24.5 ps, worst setup across
  a slice edge -1.0 ps, port skew -57.0 ps (limit 58.8); failed: setup
  PASS flat timing func typical: setup WNS 139.8 ps, hold WNS 15.7 ps, port skew 47.5 ps (limit 58.8)
  PASS flat timing func fast: setup WNS 207.1 ps, hold WNS 4.5 ps, port skew 45.8 ps (limit 58.8)
  PASS flat timing shift slow, typical, fast

Port skew now passes every session. The failing path is the same as in ``clean_signoff_1``, from the fetch's
``g_slice[1].select_chunk[0]`` to ``u_slice1/u_parse/g_entry[0].data[98]``: 15 top cells, then
``slice_input_buffer_205`` (``BUFx4``), which takes 97.8 ps, and then five buffers inside the slice (four hold
buffers and its input buffer, 145.2 ps). The slice's clock path to that register passes a clock gate and ends at
1,669.2 ps against the launch's 571.0 ps. Not read further in this run: where the new buffer was legalised against
its pin, and its load.

What this run decides
---------------------

* The slew bound at slice inputs and the wider port window closed flat timing's port skew and took its setup
  from -18.3 to -1.0 ps; the top's setup at global route improved from -32.2 to -0.3 ps.
* The top is not signed off by this run (2 slew pins); ``signoff/pending`` lists them. The release 1.0 build
  (``clean_signoff_1``) stays the signed-off top.
