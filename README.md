# Rigaudon-DPE

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. A host read to a cold page
stalls while the engine fetches the page's eight LZ4-compressed sub-blocks, decodes them in four hardened
decode slices, answers the faulting read as soon as its line is complete and writes the whole page into a
frame taken from a free list. Up to four pages are in flight, and reads to a page in flight are merged.
The design is SystemVerilog, implemented on ASAP7 at 850 MHz in two levels, `dpe_slice` (placed four times)
and `dpe_top`, with 35 SRAM macros. The 128x64 two-port SRAM is withdrawn by the memory release, so each
slice window is rebanked onto eight 64x64 two-port macros.

![dpe_top routed](runs/layout_top.png)

The picture is the routed `dpe_top` of run `clean_signoff_5`, signed off in `clean_signoff_6`: the four slices in a 2 x 2 array with their channels
kept free, the fetch (cyan) in the 18 um west strip and the western halves of the north and south strips, the
collector (orange) in the east strip and the north-east, the intake (purple) in the south-east, the control unit
(green) under the AXI4-Lite pins, and the three table macros (grey) in a column beside the eastern slices, with a
4.32 um routing channel between them. `runs/layout_slice.png` shows the routed slice of run `clean_signoff_5`, with its eight window
banks along the inner edge.

**Status: the RTL on `main` is not signed off.** It carries two repairs of the line drain on top of the RTL that was
last laid out and signed off: head-table reads and response picks (run record `rtl_repair_2`), and lookups that pass a
read waiting for its slice's `hit_` port, with decode lines leaving oldest first by their estimated last byte (run
record `rtl_repair_3`). That earlier RTL (commit `65d5ee8`) holds the repairs of four defects (run record
`rtl_repair_1`): literals freed from a slice's input buffer before they were copied, a long chain of match-length
bytes that hung a slice, a fetch that outlived its slot when a decode ended early, and merged hits of 13 to 14 cycles
behind decode and error lines. One `make signoff` from a fresh clone of `65d5ee8` (run `clean_signoff_6`) gave
SIGNOFF PASS at both levels and passed all 12 own checks, and every layout figure in the table below is of that
layout. The line-drain repairs change only the intake and the collector of the top, with tests in runs `drain` and
`drain_stress` that fail before them at `MATCH_BYTES` 16 and 8, and every `make sim` run passes at both widths. The
slice's RTL is unchanged, and the slice laid out again from an empty build folder came out with the same timing (+10.6
ps setup at SS, +4.4 ps hold at FF in the flow's final report) and gives SIGNOFF PASS on its committed record row. The
top's layout of the current RTL is under way (run `clean_signoff_8`, see Open items); its sign-off, the own checks and
one `make signoff` from a clean checkout remain. `signoff/pending` is empty, since no sign-off check has yet run on a
top of this RTL. The layout of `clean_signoff_6` was a run of the flow whose ECO steps are all stages of `make`, so no
ECO script or metal-change patch of an earlier layout is kept outside the build.

Release 1.0 (run record `clean_signoff_1`, commit `ed54629`, in this history as `fcc85c3`, with its release runs in
`runs/release_1_0.rst`) stays the last release; it holds the four defects above and the line-drain miss, and no
release run (`--release`) was made on the repaired RTL.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slice | 850 MHz (1.176 ns) at SS 0.63 V 100 C, routed | setup +12.4 ps (SS), +166.8 (TT), +235.0 (FF); hold +13.2 (SS), +8.7 (TT), +4.1 ps (FF); shift setup +4,607.3 ps (SS) | `clean_signoff_6` |
| Core clock, top | 850 MHz, routed | setup +15.8 ps (SS), +165.0 (TT), +243.3 (FF); hold +11.9 (SS), +14.0 (TT), +7.8 ps (FF); shift setup +319.4 ps (SS) | `clean_signoff_6` |
| Placed timing | within 5% of the period (-59 ps) | slice -11.4 ps, top +58.6 ps (ideal clocks) | `clean_signoff_5` (placement stages) |
| Flat timing (own check) | no miss; port skew within 58.8 ps | all six sessions pass: func setup +7.6 ps (SS), +159.8 (TT), +237.6 (FF), hold +16.6, +18.7, +8.8 ps; port skew -54.3, -41.7, -35.6 ps; shift setup +312.5 ps (SS) and passes at every corner | `check-flat-timing` in `clean_signoff_6` |
| Page decode, long-match page | 64 cycles | 64 | `make sim` run `long_match` (`rtl_repair_3`); 64 in the sign-off benches of the sources at `6ea1d56` (both levels) |
| Line drain | at most 5 cycles | 5 in runs `drain` and `drain_stress` and 3 in the workload at seed 1, at most 4 over workload seeds 1 to 40; missed by a cycle at `MATCH_BYTES` 16 at 1 of `drain` seeds 1 to 40 and 1 of `drain_stress` seeds 1 to 20 (see Open items) | `make sim` runs `drain`, `drain_stress`, `workload` (`rtl_repair_3`) |
| Merged hit | at most 12 cycles | 12 in the bound cases, 10 in the workload, at most 12 over workload seeds 1 to 40 (at one seed at `MATCH_BYTES` 16) | `make sim` runs `merged`, `workload` (`rtl_repair_3`); 10 in the sign-off benches of the sources at `6ea1d56` (both levels) |
| Literal-heavy page (no bound) | | 1,587 cycles (see Known weaknesses) | `make sim` run `literal_page` (`rtl_repair_3`) |
| Slice size | about 24,000 cells | 23,819 logic cells without buffers and ties and 3,171 flops at `MATCH_BYTES` = 16 after synthesis, 29,899 cells in all | `clean_signoff_5` |
| Top size | about 16,000 cells | 25,901 logic cells without buffers and ties and 12,333 flops after synthesis, 41,328 cells in all; 66,133 cells placed and routed (storage added by the second review, and the fetch's slot registers of the repairs) | `clean_signoff_6` |
| SLVT share | at most 25% of cells | slice 10.3%, top 8.0%, overall 9.5% (routed, `check-layout-top`) | `clean_signoff_6` |
| Scan | chains of at most 500 flops | slice 10 x 317 or 318; top 25 chains of 489 or 490 and one of 85; the shift simulation passes through all 66 chains of the routed netlists | `check-floorplan-top` and `check-scan-top` in `clean_signoff_6` |
| Slice utilization | 48% | 48% of the synthesized cells at the floorplan, 54.3% routed | `clean_signoff_6` |
| Die | top at most 76,000 um2, about 1.4:1 | slice 129.600 x 84.780 um; top 324.432 x 230.040 um, 74,632 um2, 1.410:1 west to east, channels 7.78 to 8.10 um | `clean_signoff_6` |
| Clock slew | 60 ps | slice 41.2 ps at TT; top 42.1 ps at TT | `clean_signoff_6` |
| Static IR drop | 1% slice, 2% top | slice 0.54% on VDD (3.8 mV) and 0.47% on VSS; top 1.458% on VDD (10.2 mV at `u_slice0`) and 1.813% on VSS (12.7 mV at `u_slice3`) | `clean_signoff_6` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels (no judged marker) | `clean_signoff_6` |
| Power | | slice 53.6 mW; top 242.3 mW at the workload's activity, TT | `clean_signoff_6` |
| Coverage | 90% of lines and branches | slice 98.1% / 98.0%, top 98.5% / 97.9% | `clean_signoff_6` |

The bench figures come from `make sim` (seed 1) and from the sign-off bench on the committed RTL. Every row whose
run is `clean_signoff_5` or `clean_signoff_6` is of the layout of `65d5ee8`'s RTL, before the line-drain repairs. The
window macros have only a typical timing view, so every path through them is an estimate.

The mutant check runs under a 16 GB memory cap in CI and 24 GB in `make signoff`, because its equivalence
proof on the whole design grew past the machine's memory. Survivors are then counted without the proof. On the
sources at `1c367d0` the top's mutants are all caught (30 of 30, one more proved equivalent, and 20 of 20 in control
logic, one set aside by the command's rule), with coverage of 98.6% of lines and 98.0% of branches
(`signoff run --only lock,design,bench,mutants,coverage`, run record `rtl_repair_3`). The control draw there has one
mutant in the new read-queue pass (`queue_count == 2'd2` inverted), which run `resources` catches. On the sources at
`75faf4e` the slice scored 96.7% (control logic 100%), and its RTL has not changed since. The slice's one survivor
(`rtl/dpe_parse.sv`, `available[1]` inverted in `available != 6'd0`) has no test: in the state where it is read, the
equality beside it already holds `available` at 15 or more, so no output changes (run record `rtl_repair_1`). The
top's mutant of bit 3 of `request - 1'b1` in the collector, caught by run `merged` at `1c367d0` again, was traced in
run record `rtl_repair_1` to one case that reads exactly the 12-cycle bound at `MATCH_BYTES` 16; at 8 that case
reads 11 cycles and would not catch it.

## Open items

The RTL on `main` has no signed-off layout yet. Left open:

* Layout and sign-off of the current RTL (run `clean_signoff_8`, top of `dbd731c`). The slice's stages are those of
  `clean_signoff_7`, which give SIGNOFF PASS on the committed record row (sign-off at `f511398`; its RTL has not
  changed since). The top ran through its global route: placement +55.4 ps, tree -131.9 ps at SS on the collector's
  clock-gate enables (as in `clean_signoff_5`), and the global route's last slew rounds took four rounds to clear the
  slew limit (873, 645, 2 and 0 pins over it after their routes) and left setup at -110.4 ps at SS on 12 endpoints
  into `u_slice3`. Detailed route, ECO, final stage and views, a record run of the top, the own checks and one
  `make signoff` from a clean checkout remain; the README's layout figures follow that run. The stamped stages are
  kept in the build folder of that run, outside the repository.
* Line drain of 6 cycles, one over the bound, at `MATCH_BYTES` 16 in rare bursts: decode lines of several slices
  whose slices were held just before complete beside merged lines, and together they want the response register
  faster than one a cycle. The collector serves decode lines oldest first by a lateness count that is an upper bound
  of each line's real lateness. Run `drain` misses at 1 of seeds 1 to 40 (seed 39) and run `drain_stress` (1,500
  pages) at 1 of seeds 1 to 20 (seed 15); neither misses at 8, and both pass at seed 1, which `make sim` runs (run
  record `rtl_repair_3`). Two other schemes were tried and measured worse (same record).
* The global route's last slew rounds end once a route leaves no pin over the slew limit, and nothing checks setup
  after that route: in `clean_signoff_4` the third round's route took setup at SS from +25.0 to -51.2 ps, and the
  routed ECO closed it. A setup floor in the rounds' exit rule is on branch `grt-last-setup-floor`, not in `main`,
  and has not run in a full flow. In `clean_signoff_5` the rounds ended at +25.5 ps, and the detailed route that
  followed read -55.6 ps at SS, which the ECO closed with 577 Vt swaps (+5.2 ps). In `clean_signoff_8` they ended at
  -110.4 ps at SS after four rounds.
* Flat timing passes only with the ECO's flat-timing step: the slice's timing model reads paths into and out of a
  slice better than the flat design, since each slice pin has one scalar constraint at one slew and load, and its
  scan-enable pin is not timed in shift mode. In `clean_signoff_5` the step made 24 logic swaps, one swap of slice
  0's clock buffer to LVT (flat setup at SS -4.8 to +7.6 ps, port skew -59.9 to -54.3 ps) and 78 buffer swaps on
  the scan enable (shift setup at SS -2.7 to +312.1 ps). Without the clock swap the flat design had no top cell left
  to speed up on its worst path.

## Known weaknesses

* Literal-heavy pages decode slowly: the fetch asks for one beat per memory round trip in each slice, so the
  `text` page of the test cases takes 1,587 cycles behind the bench's 100-cycle memory (`make sim` run
  `literal_page`), against 64 for a long-match page. The specification gives it no bound, and it is not
  redesigned for 1.0.
* The slice's hold margin at FF is 4.1 ps (`clean_signoff_6`), less than the 4 to 6 ps by which flat timing can
  read a block's hold worse inside its top. The top's is 7.8 ps.
* The flow's reports, its tree and global-route repairs and its hold ECO time the slow and the fast corner in one
  session. Sign-off reads the top's hold at FF as +7.8 ps where the flow's final report reads +11.0 ps, and an
  `openroad` session with the fast corner alone read +2.0 ps on the same database; the three were not reconciled.
  The slices' timing views are written one corner to a session.
* The top's tree stage repairs setup with no slew repair before it: in `clean_signoff_5` it left -126.2 ps at SS on
  the collector's clock-gate enables, behind two unbuffered wires of 465.6 and 754.5 ps of slew, and only the
  global route's slew and setup repairs took them to +25.5 ps.
* The pipeline Murphi model (`make model`) takes 224 s of its 300 s time-out at its base size, and `make model` as a
  whole, with both models at two sizes, about 8.1 minutes; it is outside CI. To stay inside the time-out, the
  model's slice sends a decode line's second chunk right after its first or after a merged line, and only one slice's
  lines can fail. No read can pass another at the base size, so the pass is checked at a second size (3 slots, 1
  page, 4 reads), where only a merged hit waiting for its port is passed. The guard against allocating a passed
  retry's slot needs 6 reads: a copy of the message model with 6 reads, run outside `make model`, fails without the
  guard and passes with it. At the base size no head register ever waits, so the head-table port order and the rule
  that a line is picked only with its head register loaded or loading are checked only in a copy with 3 slots and 4
  reads, run outside `make model` and without its liveness check. The model does not take a merged line past a held
  decode line, as the collector does.
* A slice's lateness count clears only after a cycle with no chunk, so at `MATCH_BYTES` 16 a slice that was held once
  can count as late until the end of its page, and its due decode lines then go ahead of merged lines. The merged
  hit stays within its bound in every run (12 cycles at most, at one workload seed), but the count can read later
  than the line really is.
* The top's tree stage makes many hold buffers (6,816 in `clean_signoff_5`), since the flow times the scan links
  (scan_en is left free) and the tree moves single registers and gate copies away from their scan neighbours'
  latency; the global route's hold repair then works over about 8,000 endpoints (8,167 in `clean_signoff_5`),
  nearly all on scan links. Its summary line there read "Inserted 7 hold buffers" while its table counted up to
  1,930, and area rose 1.1%; the two were not reconciled.
* The global router does not repeat exactly here: three 8-thread runs on the same tree stage read 906,570,
  906,439 and 906,386 um (`top_grt_9`), and a fresh route of `top_grt_10`'s database read 972,167 um against the
  flow's 946,369, so a rebuilt top can differ from its run record.
* The ECO's hold step can only swap cells to a slower Vt. A miss on a path with no cell left to slow, or with no
  setup room, stays: a hold buffer on the routed top would need the whole design routed again, since on a one-buffer trial of that kind on the
  routed slice the detailed router took up the whole design again (828,657 violations 60% into its first pass).
* The flow repairs and swaps on the functional mode alone. The scan enable's buffer chain, about 70 stages across
  the die, is only checked in shift mode by steps of the ECO (`flow/dpe_top/eco_scan.tcl` with the slice's model,
  `flow/dpe_top/eco_flat.tcl` on the flat design), which can swap Vt but not rebuild the chain as a tree.
* Some meetings of two requests are reached by no bench run; the interface's tables of where requests meet mark
  each of them, and name the Murphi model where one covers it.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources at both levels, the flow through the slice's global placement, `signoff --early` on both levels and the floorplan and scan check; 768 s on a clean clone at `75faf4e` |
| `make sim` | the top-level testbench (13 runs, Verilator), `make sim RUN=drain` for one run |
| `make model` | the two Murphi models of the merge protocol (outside CI, about 5.3 minutes) |
| `make cases` | regenerates `tests/cases` and checks the reference model against it |
| `make slice-views`, `make top-views`, `make views` | the flow of each level to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, insertion delay), stage by stage |
| `make handoff`, `make handoff-check` | the hand-off folders of both levels, and a fresh `sta` session for each level, mode and corner that reads one alone |
| `make signoff` | both levels to GDS, `signoff` on each, and every own check below; 4 h 29 min, 4 h 32 min, 5 h 0 min and 5 h 9 min from a clean checkout with an empty build folder (`clean_signoff_1` to `clean_signoff_4`), 2 h 11 min on a build whose stages were all kept (`clean_signoff_6`) |
| `make check-scan-slice`, `check-scan-top` | scan shift simulation through every chain of the routed netlists |
| `make check-reset` | four-state reset simulation of the RTL in Icarus: no control output unknown after reset |
| `make check-flat-timing` | both levels' final netlists and SPEF in `sta`, every corner and mode, with the clock skew at the slice's port registers |
| `make check-layout-slice`, `check-layout-top` | SLVT share per level and overall, utilization, channel widths |
| `make check-floorplan-slice`, `check-floorplan-top` | pin sides, macro orientation, keep-outs, outline and die area, bump feeds and scan chains of the placed design |
| `make check-*-faults` | each own check on planted faults, which it must fail |
| `make pictures`, `make pin-tables` | the layout pictures in `runs/` and the pin tables of the integration notes, from the routed databases |

Tools required on the machine: `signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog 13 or later (the scan simulation needs it
for the kit's flop models), KLayout and `rumur` (Debian package, for `make model`). Results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` simulation models of the three macros and the clock gate |
| `tb/` | the top-level testbench and the slice's own bench |
| `model/` | the reference model (LZ4 sub-block codec, engine model) and the Murphi models |
| `tests/` | the project's test pages with their generator and checker, and planted faults for own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, integration notes, design review and rebank note |
| `runs/` | run table, run records and the layout pictures |
