Full sign-off of the repaired RTL, fifth
========================================

``make signoff`` on a fresh clone of commit ``f233852`` (the RTL repairs of run record ``rtl_repair_1``) with an
empty ``build/``, flow stages at 8 threads. The slice was rebuilt to GDS and signed off beside the top's first stages;
the run was stopped in the top's tree stage once the slice's sign-off had failed, since every top stage from the
floorplan on reads the slice's views.

The slice
---------

Synthesis: 29,899 cells (23,819 logic without buffers and ties, 3,171 flops, as before the repairs), placed setup
-11.4 ps at SS on the parser's queue write (``read_position`` to ``u_parse/queue[74]``), tree -1.9 ps, global route
-2.1 ps, routed and after the ECO +10.8 ps at SS with hold +7.8 ps at FF (the flow's own final report). The detailed
route began at 12,888 violations and ended at 0.

Sign-off (``build/signoff/signoff-slice.log``)::

  FAIL  electrical   9 of 13 items passed, 1011 s
          fail slew/func/TT: 8 pins over; worst u_copy/_28184_/A1 0.3214 ns (at most 0.32), u_copy/_28182_/A1 0.3214 ns (at most 0.32)
          fail slew/func/FF: 35 pins over; worst u_copy/_28184_/A1 0.3395 ns (at most 0.32), u_copy/_28182_/A1 0.3395 ns (at most 0.32)
  FAIL  record       17 of 18 items passed, 0 s
          fail bench_merged_hit_cycles: 10, recorded as 12 (within 0.24)
  SIGNOFF FAIL dpe_slice (not signed off): 27 passed; failed: electrical, record; not applicable: frozen, antenna, rebuilt, levels, goals

Every other check passed, among them slack (setup and hold in every mode and corner), bench, gatesim, coverage,
mutants, DRC and LVS.

Slew. The pins over the limit are loads of two buffer nets of the copy engine, ``u_copy/net6257`` (79 pins, driven by
``u_copy/place6258``, a ``BUFx10_ASAP7_75t_SL``) and ``u_copy/net6192`` (91 pins, ``u_copy/place6193``). The same
pin reads 0.316 ns at SS, 0.3214 at TT and 0.3395 at FF, because the kit's pin capacitances grow at the fast corner
(the worst load pin's net reads 19.14 fF at SS and 21.71 fF at FF). The global route had repaired slew with no
margin, and the ECO's slew step found both drivers already at the fastest Vt
(``ECO: slew round 2, 3 drivers of nets over 300 ps, 0 to a faster Vt``). Fix (``4e0eefd``): the slice's global
route repairs slew with a 20% margin, as the top's repairs with 30%.

Record. The merged-hit figure of the slice's bench (the top-level testbench through the slice instances) fell from
12 to 10 cycles with the repairs, outside the record row's 2%. The row is rewritten by a record run on the signed-off
build of the repaired RTL.

Continuation
------------

``make signoff`` on a fresh clone of ``4e0eefd`` on the same build folder: the slice's stages up to the tree stage
kept their records (inputs unchanged), and the slice's global route reran with the margin. Its last slew round
read 2 buffers and 0 pins over the limit after its route, and setup at SS -6.0 ps at global route.
After the route the slice reads setup +10.6 ps at SS and hold +4.4 ps at FF in the flow's own final report, and the
ECO's slew step found no net over 300 ps (``ECO: slew round 1, 0 drivers of nets over 300 ps``). The slice's
sign-off on that database, read from its log while it ran::

  PASS  electrical   13 of 13 items passed, 510 s
  PASS  slack        36 of 36 items passed, 510 s
  PASS  corners      11 of 11 items passed, 510 s

with lock, placement, size, structure, design, equiv, grid, LVS, crossings, exceptions, clocks, constrained, SDC,
routing, macros and power passing too. Its end::

  FAIL  record       17 of 18 items passed, 0 s
          fail bench_merged_hit_cycles: 10, recorded as 12 (within 0.24)
  SIGNOFF FAIL dpe_slice (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, goals

Every design check passes (setup +12.4 ps and hold +4.1 ps in sign-off's figures, cell area 3,919 um2, power 53.6
mW, bench, gate-level, coverage, mutants, DRC and IR drop). The record row waits for a record run on the signed-off
build of the repaired RTL. The
top's flow had reached its placement and was stopped with the session; no stage of the top of the repaired RTL is
recorded.

Record run of the slice
-----------------------

``signoff run signoff/dpe_slice.toml --record -j 4`` on a fresh clone of ``9803798`` (RTL and bench of ``main``)
linked to the same build folder, whose ``make`` found every slice stage's inputs unchanged. It ran beside the top's
tree stage, 2,019 s, and wrote the slice's row of ``runs/signoff.csv`` (``8b03b7a``). Its end::

  PASS  mutants      2 of 2 items passed, 2019 s
          note: survivor 11 (all): rtl/dpe_parse.sv:504: u_parse.available[1] inverted in 'available != 6'd0', in the logic of u_parse.consumes_all (Yosys's $reduce_bool, pin A, bit 1 of 6)
  N/A   levels       no macro is a hardened block with a gds and no netlist
  N/A   goals        no [[goal]] has a bound
  PASS  faults       2 of 2 items passed, 11 s
  N/A   record       16 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Figures from its ``report.json``: setup +12.4 ps (SS), +166.8 (TT), +235.0 (FF); hold +13.2 (SS), +8.7 (TT), +4.1 ps
(FF); shift setup +4,607.3 ps (SS); clock slew 41.2 ps; port skew 28.9 ps; IR drop 0.54% (3.8 mV); power 53.6 mW;
29,899 cells after synthesis (26,990 logic, 3,171 flops), utilization 54.3%; cell area 3,919 um2; wire 258,109 um;
coverage 98.06% of lines and 98.02% of branches; mutants 96.7% (control 100%), survivor 11 as in run record
``rtl_repair_1``; bench page decode 64, drain 3 (worst 5), merged hit 10 (worst 12), 16,189 cycles.

The top of the repaired RTL
---------------------------

``make top-views`` on the same clone and build folder (flow stages at 8 threads), from the top's placement, which the
first attempt had recorded: every stage up to ``top-place`` found its inputs unchanged, and the run began at the tree
stage (00:49). The top's synthesis gives 41,328 cells (12,333 flops); the placement report reads +58.6 ps at SS
with ideal clocks.

Tree stage (00:49 to 01:26). Before its repair the stage read setup -651.0 ps at SS on 950 endpoints and hold
-55.5 ps at FF; after it, setup -126.2 ps at SS on 117 endpoints and hold +13.8 ps at FF (6,816 hold buffers). The
worst endpoints are the enables of the collector's clock-gate copies (``g_quarter[0].u_write_gate``,
``g_slice[0].g_chunk[0].u_line_gate``), reached from ``u_slice0/out_valid`` through the collector's logic in the
same cycle (which RTL change brought this path near the limit was not read). In an ``sta`` session on the tree
database (placement parasitics) the path has two long unbuffered wires: 465.6 ps of slew at
``u_collect/place15101`` (260 um from ``place15103``), and 754.5 ps at ``gate_enable_buffer_25``, one of the 23
gate-enable buffers that ``u_collect/_12395_`` (an ``INVx8``) drives along 208 um of the east strip. The stage's
setup repair has no slew repair before it, and its table stood at -134.3 ps from iteration 1,847 to its last, 2,592.

Global route, first session (01:26 to about 02:00): -50.8 ps at SS on 260 endpoints after its first route (899,184
um), then slew repair (409 buffers in 223 nets) and the slice-input step (1,236 buffers in 559 nets). Second
session: its first route (933,950 um) read -422.2 ps at SS on 1,489 endpoints, as in run ``top_grt_9`` (-481.6 ps
there); slew repair 769 buffers, setup repair to +25.2 ps, hold repair over 8,167 endpoints under the 25 ps margin
(worst hold at SS +19.3 ps left, area +1.1%), and three last slew rounds: 103 buffers and 16 pins over the limit
after their route, 30 and 1, 9 and 0. Its end (04:03): setup +25.5 ps at SS, hold +16.5 ps at FF.

Detailed route (04:03 to 06:19): 26,111 violations after its first pass, 4,397 after the second, 81 after the
third, 0 at the end; 839,863 um of wire, no antenna violation. Routed, setup read -55.6 ps at SS on 146 endpoints;
the ECO made 577 Vt swaps (rounds of 559, 15 and 0 cells, 3 slew drivers) and left setup +5.2 ps at SS, hold
+12.0 ps at FF. Final report: setup +5.1 ps at SS, hold +11.0 ps at FF. Views were written at 06:31
(``make top-views`` exit 0, 5 h 39 min 20 s, peak resident memory 24.5 GB). No sign-off of the top and no own check
ran on this build in the session; ``runs/layout_top.png`` is drawn from its final database.

Sign-off of the top and the own checks
--------------------------------------

On the views above, in a fresh clone of ``afaeda3`` linked to the same build folder (``make views``: every stage's
inputs unchanged). ``signoff run signoff/dpe_top.toml --record -j 8`` gave SIGNOFF PASS (30 passed, 3,522 s): setup
+5.1 ps at SS (+166.2 TT, +243.4 FF), hold +12.6 (SS), +15.1 (TT), +7.9 ps (FF), shift setup +74.2 ps at SS, clock
slew 42.1 ps, port skew 35.2 ps, IR drop 1.81% (12.7 mV), power 242.3 mW, 41,328 cells after synthesis, coverage
98.48% of lines and 97.92% of branches, mutants 100%. Beside it, ``make own-checks`` (31 min) passed 11 of its 12
checks and failed flat timing in two of its six sessions::

  FAIL flat timing func slow: setup WNS -4.8 ps TNS -9.3 ps (3 endpoints), hold WNS 19.2 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 58.1 ps, worst setup across a slice edge -4.8 ps, port skew -59.9 ps (limit 58.8); failed: setup; port skew
  FAIL flat timing shift slow: setup WNS -2.7 ps TNS -2.7 ps (1 endpoints), hold WNS 19.2 ps TNS 0.0 ps (0 endpoints), worst hold across a slice edge 58.1 ps, worst setup across a slice edge -2.7 ps; failed: setup

Func at SS. The three failing endpoints are enables of the collector's write-gate copies
(``g_quarter[0].u_write_gate/u_cell_split9``, ``split17``, ``split15``), launched by ``u_slice0``'s
``u_drain/out_valid`` register, the path that the tree stage had left at -126.2 ps. The register's clock reaches it at
579.8 ps and the capturing gate's at 431.0 ps past the edge, and every top cell of the data path was already at SLVT:
the ECO's flat step had made 24 swaps and found none left (``ECO flat: round 2, 12 endpoints under 10.0 ps (worst
-4.8 ps), 0 top cells to a faster Vt``). The port skew's worst pair is the same register against
``u_intake/marked[0][54]`` (launch 539.3, capture 479.4 ps, midway between early and late arrival). Both say that
slice 0 is clocked late against the top. In ``sta`` sessions on the flat design with the slice's clock buffer
``u_slice0_clkbuf`` (``BUFx8``, RVT) at a faster Vt: LVT gave setup +7.6 ps at SS, port skew -54.3 ps and hold
+8.8 ps at FF; SLVT gave +6.4 ps (paths into the slice lose more than the launch gains). In the top's own view
(``openroad`` on the final database, slice timing models) LVT took setup at SS from +5.1 to +15.8 ps and moved the
worst hold by 0.1 ps at most; that session read hold +3.9 ps at SS and +2.0 ps at FF as built, below sign-off's +12.6
and +7.9 ps, which was not reconciled.

Shift at SS. The failing endpoint is a clock gate inside ``u_slice3`` (``u_drain/u_merged_icg``), reached from
``scan_en`` through the top's chain of about 70 placement, fanout and slew buffers and then the slice's own buffers.
The scan-enable ECO times the top with the slice's model, where the path ends at the slice pin, and read +74.2 ps.

Fix (``d215960``): the ECO's flat step runs in one ``sta`` session for each mode. In the functional session, once the
logic rounds are done, the buffer that drives the clock pin of a slice that still launches a path under the margin
goes to the next faster Vt, kept only if the flat worst setup at SS improves and hold at SS stays non-negative. The
shift session takes the functional session's swaps and speeds up the top buffers on ``scan_en`` paths under the
margin, as the scan-enable ECO does. The top's ECO stage ran again on the routed database (``make top-views``, 17 min
36 s; every earlier stage's inputs unchanged)::

  ECO flat: clock entry of u_slice0, u_slice0_clkbuf to BUFx8_ASAP7_75t_L: setup WNS at SS -4.8 to 7.6 ps, hold WNS at SS 19.2 to 19.2 ps, kept
  ECO flat: clock entry of u_slice0, u_slice0_clkbuf to BUFx8_ASAP7_75t_SL: setup WNS at SS 7.6 to 6.4 ps, hold WNS at SS 19.2 to 19.2 ps, undone
  ECO flat: func mode, setup WNS at SS 7.6 ps after, hold WNS at SS 19.2 ps, 25 swaps
  ECO flat: scan_en round 1, 1 endpoints under 10.0 ps (worst -2.7 ps), 78 top cells to a faster Vt
  ECO flat: shift mode, setup WNS at SS 312.1 ps after, hold WNS at SS 19.2 ps, 78 swaps

The ECO applied 665 swaps in all (586 before), the hold ECO found nothing to do, and the final report reads setup
+15.8 ps at SS and hold +11.0 ps at FF. ``make check-flat-timing`` on it passes all six sessions: func setup +7.6 ps
(SS), +159.8 (TT), +237.6 (FF), hold +16.6, +18.7, +8.8 ps, port skew -54.3, -41.7, -35.6 ps; shift setup +312.5 ps
at SS. The record run of the first ECO is superseded, and its row was not committed.

Record run of the top
---------------------

``signoff run signoff/dpe_top.toml --record -j 8`` on that build, in the same clone at ``d215960``: SIGNOFF PASS
dpe_top, 30 passed (not applicable: frozen, antenna, rebuilt, record), DRC the last at 3,080 s, and it wrote the top's row of
``runs/signoff.csv``. Figures from its ``report.json``: setup +15.8 ps (SS), +165.0 (TT), +243.3 (FF); hold +11.9
(SS), +14.0 (TT), +7.8 ps (FF); shift setup +319.4 ps at SS; clock slew 42.1 ps; port skew 35.2 ps; IR drop 1.81%
(12.7 mV); power 242.3 mW; 41,328 cells after synthesis (12,333 flops), 66,133 placed; cell area 9,917 um2; wire
839,864 um; coverage 98.48% of lines and 97.92% of branches; mutants 100% (control 100%); bench page decode 64, drain
3 (worst 5), merged hit 10 (worst 12), 16,189 cycles. Beside it, ``make own-checks`` passed all 12 checks in 26 min
39 s.
