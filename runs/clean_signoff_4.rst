Full sign-off from a clean checkout, fourth
===========================================

``make signoff`` on a fresh clone of commit ``25df10e`` with an empty ``build/``, on this machine's 15 cores, flow
stages at 8 threads. ``25df10e`` is the flow of ``clean_signoff_3`` with the two changes of ``ef525f4``: a step of
the top's ECO that times the flat design in ``sta`` and swaps top cells on its paths under 10 ps to a faster Vt
(``flow/dpe_top/eco_flat.tcl``), and the global route's last slew rounds also stop once a route leaves no pin over
the limit. Wall time 5 h 9 min 6 s (``/usr/bin/time``; peak resident memory 23.6 GB, in the top's detailed route;
exit status 0).

**Both levels give SIGNOFF PASS and every own check passes, flat timing included; ``signoff/pending`` is empty.**

Stage end times (stamps; start 02:45:55): slice global route 03:02, slice views 03:23 (37 min), top tree 03:48, top
global route 05:47 (119 min), top detailed route 06:51 (64 min), top ECO 06:56, top views 07:02; slice sign-off
1,040 s beside the top's flow, top sign-off 2,014 s, then the own checks to 07:55.

Summary as printed (``build/signoff/summary``)::

  signoff-slice          PASS  1040 s  SIGNOFF PASS dpe_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals
  signoff-top            PASS  2014 s  SIGNOFF PASS dpe_top: 31 passed; not applicable: frozen, antenna, rebuilt
  check-floorplan-slice  PASS     2 s  check_floorplan dpe_slice: 10 passed, 0 failed
  check-floorplan-top    PASS     3 s  check_floorplan dpe_top: 13 passed, 0 failed
  check-floorplan-faults PASS     4 s  move_slice_pin: caught, FAIL pin side: signal pins on north (310), south (1); all must be on one long edge
  check-scan-slice       PASS    13 s  SCAN PASS dpe_slice 10 chains
  check-scan-top         PASS   136 s  SCAN PASS dpe_top 66 chains
  check-scan-faults      PASS    41 s  scan_tie_enable: caught, FAIL shift: the simulation does not match the netlist
  check-reset            PASS    56 s  RESET PASS
  check-reset-faults     PASS   111 s  reset_drop_response_reset: caught, hrsp_valid is x in reset, clk cycle 12
  check-flat-timing      PASS   641 s  PASS flat timing: 6 sessions, reports in build/own_measure/flat
  check-layout-slice     PASS     3 s  PASS layout dpe_slice: SLVT dpe_slice 12.6% (limit 25%); utilization 50.5% (plan 48%, +2.5 points)
  check-layout-top       PASS    13 s  PASS layout dpe_top: SLVT dpe_top 8.0%, dpe_slice 12.6%, overall 11.0% (limit 25%); utilization 40.2% (no planned figure); channels 7.99, 7.99, 8.10, 8.10 um (limit 12)
  check-measure-faults   PASS   118 s  PASS measure faults: every fault caught

The slice
---------

The slice's stages gave the same database as ``clean_signoff_3`` (``final.v`` byte for byte, the same final report:
setup +0.8 ps at SS in the flow's own report, hold +4.5 ps at FF). Its sign-off reads setup +8.1 ps at SS on the
same path (``out_ready`` to ``u_copy/u_s2_icg/u_cell_split6/ENA``): read in both reports, the 7.3 ps lie in the
input delay's reference register, whose clock arrival the flow's report takes at 244.3 ps and sign-off at 237.0 ps.
Not read further.

Flow figures of the top
-----------------------

* Global route: first route -466.4 ps at SS before repair (as ``clean_signoff_3``), -33.6 ps after the first
  session's repairs. The last slew repair's rounds::

    Global route: last slew repair, round 1: 96 buffers; 2 pins over the limit after its route
    Global route: last slew repair, round 2: 22 buffers; 7 pins over the limit after its route
    Global route: last slew repair, round 3: 6 buffers; 0 pins over the limit after its route

  The rounds stopped at round 3, as ``ef525f4`` meant. But round 3's setup repair read +25.0 ps before its route,
  and the stage ended at -51.2 ps at SS on 26 endpoints (the fetch's ``g_slice[3].select_chunk[1]`` paths into
  slice 3), hold +10.7 ps at FF, 65,669 cells, SLVT 7.5%, utilization 40.0% (``clean_signoff_3``: +22.2 ps, since
  its rounds 4 and 5 repaired setup again).
* Detailed route: 27,065 violations after the first pass, none after the last. Setup at SS -59.5 ps on 77
  endpoints before the ECO (``clean_signoff_3``: -55.3 ps on 35).
* ECO: 494 timing and slew swaps gave +10.4 ps at SS, hold +7.7 ps at SS and +10.9 ps at FF; 235 scan-enable swaps
  (shift setup at SS +514.4 ps); the flat-timing step::

    ECO flat: setup WNS at SS -1.0 ps before, margin 10.0 ps
    ECO flat: round 1, 30 endpoints under 10.0 ps (worst -1.0 ps), 63 top cells to a faster Vt
    ECO flat: setup WNS at SS 10.4 ps after, 63 swaps

  no hold swap; 790 cells took their new master. Three nets stayed over the flow's 300 ps slew margin (worst
  ``place12408/A`` 309.8 ps), under the 320 ps limit.

Sign-off of the top
-------------------

``SIGNOFF PASS dpe_top: 31 passed`` (2,014 s, 8 jobs). Figures: setup +10.4 ps at SS (``u_intake/lookup_line[0]`` to
``u_intake/queue_page[43]``), +155.1 at TT, +222.8 at FF; hold +22.0 ps at SS, +21.3 at TT, +10.9 ps at FF; shift
setup +514.4 ps at SS; slew 0 pins over, worst ``place12408/A`` 0.3098 ns at SS; clock slew 44.2 ps at TT; port
skew 29.9 ps at SS (``clk``, 2,007 port registers); IR drop 1.886% VSS (13.2 mV at ``u_slice1``), 1.598% VDD;
power 242.39 mW; cell area 9,865 um2; wire 851,800 um; DRC, LVS, benches (16,338 cycles; line drain 3, merged hit
12, page decode 64), coverage, mutants, and the record (19 of 19).

Flat timing
-----------

All six sessions pass::

  PASS flat timing func slow: setup WNS 10.4 ps, hold WNS 24.5 ps, worst setup across a slice edge 10.8 ps, port skew -55.1 ps (limit 58.8)
  PASS flat timing func typical: setup WNS 144.8 ps, hold WNS 15.7 ps, port skew 49.1 ps (limit 58.8)
  PASS flat timing func fast: setup WNS 211.6 ps, hold WNS 4.5 ps, port skew 46.6 ps (limit 58.8)
  PASS flat timing shift slow: setup WNS 625.2 ps, hold WNS 24.5 ps
  PASS flat timing shift typical: setup WNS 1110.7 ps, hold WNS 15.7 ps
  PASS flat timing shift fast: setup WNS 1125.9 ps, hold WNS 4.5 ps

(lines shortened: TNS, endpoint counts and the worst hold across a slice edge left out). The worst path across a
slice edge is ``u_fetch/g_slice[2].half_out`` to ``u_slice2/u_parse/g_entry[0].data[69]``, +10.8 ps. The worst
hold at FF (+4.5 ps) is inside a slice, as in ``clean_signoff_3``.

Trial: the last slew rounds with a setup floor
-----------------------------------------------

The rounds end when a route leaves no pin over the slew limit, and nothing then looks at setup after that route.
A trial on this run's global-route database (``runs/clean_signoff_4_grt_trial.tcl``, 4 threads, 3 minutes) ran
one more round that repairs slew and setup and routes (a first start, whose setup figure took the first path
group's worst, was stopped at its first line and run again), and would go on until a route leaves no pin over the limit
and setup at SS at or above 0::

  Trial start: 0 pins over, setup at SS -51.2 ps
  Trial round 1: 1 buffers; 0 pins over the limit, setup at SS 25.0 ps after its route

So a setup floor in the rounds' exit rule would have given the detailed route +25.0 ps instead of -51.2 ps. The
change (the level setting ``grt_last_setup_floor``, 0 for the top; the slice's rounds unchanged) is kept on branch
``grt-last-setup-floor`` and is not in ``main``, since this run signs off ``main``'s flow as it stands; the routed
ECO closed the difference here (+10.4 ps). It has not run in a full flow.

What this run decides
---------------------

* One ``make signoff`` from a clean checkout gives SIGNOFF PASS at both levels and every own check passes, flat
  timing included, with ``signoff/pending`` empty: the closure's done criterion.
* The flat-timing step of the ECO took flat func SS from -1.0 to +10.4 ps with 63 swaps; the top's own setup stayed
  at +10.4 ps.
* The global route's stop rule of ``ef525f4`` ended the rounds on a route that lost 76 ps of setup; the routed ECO
  still closed it. The trial above shows the fix; it is not landed in ``main``.
