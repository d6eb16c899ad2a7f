Layout of the lookup-pass repair
================================

The top of ``dbd731c`` (run record ``rtl_repair_3``) was laid out in a fresh clone at 8 threads (``make top-views``),
in a build folder that took the slice's stages and stamps from ``clean_signoff_7``, since the slice's RTL and flow
are unchanged. Every slice stage read "inputs unchanged". The layout of ``f511398`` (``clean_signoff_7``), whose
second global-route session had been started again from its stamped first session, was stopped about an hour into that
session, since its RTL is no longer the design's.

The top
-------

Synthesis: 42,190 cells (41,917 at ``f511398``). Placement: 46,411 cells (26,628 logic without buffers and ties,
12,388 flops), setup +55.4 ps at SS with ideal clocks, 31.9% of the rows.

Tree stage: before its repair setup -664.6 ps at SS on 1,172 endpoints, hold -117.7 ps at SS and -71.4 ps at FF;
after it setup -131.9 ps at SS on 80 endpoints and hold +20.7 ps at SS and +13.5 ps at FF. The worst paths are the
collector's clock-gate enables of slice 0's line buffer, launched by ``u_slice0``'s ``out_valid``, behind a 410.5 ps
stage at ``gate_enable_buffer_72`` (an unbuffered wire along the east strip), as in ``clean_signoff_5``
(-126.2 ps there), which the global route's slew and setup repairs closed.

Global route, first session: -52.3 ps at SS on 374 endpoints after its first route (952,568 um), then 431 buffers of
slew repair and 564 of the slice-input step (621 slice pins over 40 ps). Second session: its first route (985,083 um)
read -517.8 ps at SS on 1,618 endpoints. Slew repair made 555 buffers in 348 nets, and setup repair reached +2.4 ps
within its 25 ps margin (RSZ-0062 for the margin), with 888 cells resized (694 to a faster Vt) and 130 buffers. Hold
repair then started over 8,167 endpoints.
Hold repair went through 8,167 endpoints under its 25 ps margin, nearly all scan links of the fetch (the last at
``u_fetch/g_buffer[5].data[423]``, stuck at +15.9 ps), about 1 h 20 min, and ended with RSZ-0064 and "Inserted 14 hold
buffers" while area rose 1.0%. The last slew rounds did not converge at once:

=====  =======  ===============================  ====================================
Round  Buffers  Pins over the limit after route  Setup at SS after the round's repair
=====  =======  ===============================  ====================================
1      141      873                              -136.3 ps
2      626      645                              +1.7 ps
3      615      2                                -75.7 ps
4      25       0                                -101.1 ps
=====  =======  ===============================  ====================================

The stage ended at 22:46 (2 h 19 min): setup -110.4 ps at SS on 12 endpoints (worst on ``u_slice3/in_data[10]``),
hold +28.3 ps at SS and +8.3 ps at FF, 68,984 cells, 42.3% of the rows. The same step in ``clean_signoff_5`` ended at
+25.5 ps after rounds of 103, 30 and 9 buffers. Each round's setup repair works on the routes of the round before, and
its own route then moves the nets again, so that the rounds' exit on slew alone (an open item since
``clean_signoff_4``) leaves setup where the last route put it.

A probe session on the stage's database (``openroad``, 4 threads, reads only) routed the whole design afresh: 12 pins
over the slew limit, setup -159.3 ps at SS, the worst path being the core reset from ``u_ctl/core_reset`` to
``u_slice3/rst_n`` through ten repeaters (153 ps of slew at the slice pin, against the slice model's 181 ps setup
time there). The router does not repeat, so this path was not the stage's own worst, but it shows the margin left on
the long nets into slice 3.

Detailed routing started at 22:46 and was still running when this record was written (30,199 violations after its
first pass and 5,403 after the second, against 26,111 and 4,397 in ``clean_signoff_5``); it stops with the session. The top's
stages through ``top-grt`` are stamped in the build folder.

Not done in this record
-----------------------

Detailed route, the ECO stages, the final stage and views of the top; a record run of the top; the own checks; one
``make signoff`` from a clean checkout; the pictures and pin tables of this layout.
