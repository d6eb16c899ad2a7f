# Rigaudon-DPE

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. A host read to a cold page
stalls while the engine fetches the page's eight LZ4-compressed sub-blocks, decodes them in four hardened
decode slices, answers the faulting read as soon as its line is complete and writes the whole page into a
frame taken from a free list. Up to four pages are in flight, and reads to a page in flight are merged.
The design is SystemVerilog, implemented on ASAP7 at 850 MHz in two levels, `dpe_slice` (placed four times)
and `dpe_top`, with 35 SRAM macros. The 128x64 two-port SRAM is withdrawn by the memory release, so each
slice window is rebanked onto eight 64x64 two-port macros.

![dpe_top routed](runs/layout_top.png)

The picture is the routed `dpe_top` of run `clean_signoff_5` (not signed off): the four slices in a 2 x 2 array with their channels
kept free, the fetch (cyan) in the 18 um west strip and the western halves of the north and south strips, the
collector (orange) in the east strip and the north-east, the intake (purple) in the south-east, the control unit
(green) under the AXI4-Lite pins, and the three table macros (grey) in a column beside the eastern slices, with a
4.32 um routing channel between them. `runs/layout_slice.png` shows the routed slice of run `clean_signoff_5`, with its eight window
banks along the inner edge.

**Status: the slice of the RTL as it stands is signed off; its top is not.** After the last signed-off layout, four
defects of the RTL were repaired (run record `rtl_repair_1`): literals freed from a slice's input buffer before they
were copied, a long chain of match-length bytes that hung a slice, a fetch that outlived its slot when a decode ended
early, and merged hits of 13 to 14 cycles behind decode and error lines. Each has a test in the top-level testbench
that failed before the repair. The repaired RTL passes every `make sim` run at `MATCH_BYTES` 16 and 8 and `signoff`
on the sources at both levels (lock, design, bench, coverage, mutants, in `make ci`). Run `clean_signoff_5` rebuilt
the slice (its global route now repairs slew with a 20% margin), and the slice's record run on that build gives
SIGNOFF PASS (28 passed; setup +12.4 ps at SS, hold +4.1 ps at FF) and wrote its row of `runs/signoff.csv`. The top
of the repaired RTL was laid out from that build to its views: routed with 0 violations, and after the ECO the
flow's final report reads setup +5.1 ps at SS and hold +11.0 ps at FF. No sign-off of the top, no own check and no
single `make signoff` of the whole has run on the repaired RTL. The slice's rows below come from `clean_signoff_5`; every other layout,
timing, power and sign-off figure is of the last signed-off layout, whose RTL is that of commit `25df10e`.

**Last signed-off layout: both levels signed off and every own check passing, from one clean checkout.** The fourth clean-checkout
`make signoff` (`clean_signoff_4`, commit `25df10e`, 5 h 9 min) rebuilt both levels to GDS: the slice and the top
give SIGNOFF PASS (top: setup +10.4 ps at SS, hold +10.9 ps at FF, no pin over the slew limit, clock slew 44.2 ps,
port skew 29.9 ps, IR drop 1.886%), all 12 own checks pass, flat timing in all six sessions among them (func SS
+10.4 ps), and `signoff/pending` is empty. Release 1.0 (`clean_signoff_1`) stays the last release; no release run
was made on this build. The paragraph below describes release 1.0.

**Release 1.0: both levels pass `signoff`; the project's flat-timing check fails at SS.** One `make signoff` from a
clean checkout of commit `ed54629` (in this history as `fcc85c3`), with an empty build folder, rebuilt both levels to GDS and ran `signoff` on each
and every own check in 4 h 29 min (run record `clean_signoff_1`). The slice gives SIGNOFF PASS, every figure as its
record (`slice_record_2`). The top passes every check of `signoff` (setup +11.8 ps at SS, hold +12.7 ps at FF, no
pin over the slew limit, clock slew 37.8 ps, port skew 34.1 ps, IR drop 1.886%, DRC, LVS, benches, coverage and
mutants); its only open item was its record row, which no earlier run had written. The record run on that build
(`top_record_1`) wrote the top's row into `runs/signoff.csv`, and `signoff/pending` is empty. Release runs
(`--release`) on that build: both levels give SIGNOFF PASS (`runs/release_1_0.rst`). Of the own checks, 13 of 14 pass; flat timing
(`make check-flat-timing`) fails its func session at SS: setup -18.3 ps on 4 registers of slice 1's parser and
port skew 61.0 ps against 58.8 at `u_slice3/rst_n` (see Open items). Figures below name the run that made them.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slice | 850 MHz (1.176 ns) at SS 0.63 V 100 C, routed | setup +12.4 ps (SS), +166.8 (TT), +235.0 (FF); hold +13.2 (SS), +8.7 (TT), +4.1 ps (FF); shift setup +4,607.3 ps (SS) | slice record run in `clean_signoff_5` |
| Core clock, top | 850 MHz, routed | setup +10.4 ps (SS), +155.1 (TT), +222.8 (FF); hold +22.0 (SS), +21.3 (TT), +10.9 ps (FF); shift setup +514.4 ps (SS) | `clean_signoff_4` |
| Placed timing | within 5% of the period (-59 ps) | slice +1.7 ps, top +7.0 ps | `slice_final_2`, `top_grt_6` (placement stage) |
| Flat timing (own check) | no miss; port skew within 58.8 ps | all six sessions pass: func setup +10.4 ps (SS), +144.8 (TT), +211.6 (FF), hold +24.5, +15.7, +4.5 ps; port skew 55.1, 49.1, 46.6 ps; shift passes at every corner | `check-flat-timing` in `clean_signoff_4` |
| Page decode, long-match page | 64 cycles | 64 | `make sim` run `long_match` on the repaired RTL (`rtl_repair_1`); 64 in the sign-off benches of `clean_signoff_1` (both levels) |
| Line drain | at most 5 cycles | 5 (four lines completing together), 3 in the workload, at most 4 over workload seeds 1 to 40 | `make sim` runs `drain`, `workload` on the repaired RTL (`rtl_repair_1`) |
| Merged hit | at most 12 cycles | 12 in the bound cases, 10 in the workload, at most 11 over workload seeds 1 to 40 | `make sim` runs `merged`, `workload` on the repaired RTL (`rtl_repair_1`) |
| Literal-heavy page (no bound) | | 1,587 cycles (see Known weaknesses) | `make sim` run `literal_page` on the repaired RTL (`rtl_repair_1`) |
| Slice size | about 24,000 cells | 23,819 logic cells without buffers and ties and 3,171 flops at `MATCH_BYTES` = 16 after synthesis, 29,899 cells in all | `clean_signoff_5` |
| Top size | about 16,000 cells | 26,141 logic cells without buffers and 12,197 flops, 65,456 cells in all at global route (storage added by the second review) | `clean_signoff_1` |
| SLVT share | at most 25% of cells | slice 12.6%, top 8.0%, overall 11.0% (routed, `check-layout-top`) | `clean_signoff_4` |
| Scan | chains of at most 500 flops | slice 10 x 317 or 318; top 25 chains of 484 or 485 and one of 85; the shift simulation passes through all 66 chains of the routed netlists | `check-floorplan-top` and `check-scan-top` in `clean_signoff_1` |
| Slice utilization | 48% | 48% of the synthesized cells at the floorplan, 54.3% routed | slice record run in `clean_signoff_5` |
| Die | top at most 76,000 um2, about 1.4:1 | slice 129.816 x 85.320 um; top 324.864 x 231.120 um, 75,083 um2, 1.406:1 west to east, channels 7.99 to 8.10 um | `clean_signoff_1`, `clean_signoff_4` |
| Clock slew | 60 ps | slice 50.2 ps at TT; top 44.2 ps at TT | `slice_record_2`, `clean_signoff_4` |
| Static IR drop | 1% slice, 2% top | slice 0.62%; top 1.598% on VDD (11.2 mV at `u_slice3`) and 1.886% on VSS (13.2 mV at `u_slice1`) | `slice_record_2`, `clean_signoff_1`; the same in `clean_signoff_4` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels (no judged marker) | `clean_signoff_1`, `clean_signoff_4` |
| Power | | slice 53.6 mW; top 242.4 mW at the workload's activity, TT | `clean_signoff_1`, `clean_signoff_4` |
| Coverage | 90% of lines and branches | slice 98.0% / 98.0%, top 98.5% / 97.9% | `slice_record_2`, `clean_signoff_1` |

The bench figures come from `make sim` (seed 1) and from the sign-off bench on the committed RTL. The
window macros have only a typical timing view, so every path through them is an estimate.

The mutant check runs under a 16 GB memory cap in CI and 24 GB in `make signoff`, because its equivalence
proof on the whole design grew past the machine's memory. Survivors are then counted without the proof. In
`slice_record_2` the slice's mutants score 96.7% and in `clean_signoff_1` the top's 96.7% (control logic 100%);
the survivor that only the slice's ports show (`merged_tag[0]`, run record `mutants_1`) is caught by the slice's
own bench.

## Open items

* The top of the repaired RTL is not signed off. Its layout in `clean_signoff_5` is routed and its views are written
  (flow's final report: setup +5.1 ps at SS, hold +11.0 ps at FF); its sign-off with a record run for its row of `runs/signoff.csv` (the row still
  holds `clean_signoff_4`'s figures, and the top's synthesis grew from 40,177 to 41,328 cells, past the record's 2%),
  the own checks, and one `make signoff` from a clean checkout are still to run. The slice's record run passed
  every check on the same build.
* The top's tree stage read setup -126.2 ps at SS on the enables of the collector's clock-gate copies, from the
  slices' valid outputs through the collector's logic and two unbuffered wires of 465.6 and 754.5 ps of slew,
  which that stage does not repair; the global route's slew and setup repairs took it to +25.5 ps (run record
  `clean_signoff_5`).

As of `clean_signoff_4` (the clean-checkout `make signoff` at `25df10e`), no class of the closure is open: both
levels give SIGNOFF PASS, every own check passes and `signoff/pending` is empty. Left open:

* The global route's last slew rounds end once a route leaves no pin over the slew limit, and nothing checks setup
  after that route: in `clean_signoff_4` the third round's route took setup at SS from +25.0 to -51.2 ps (the fetch's
  select paths into slice 3), and the routed ECO closed it (-59.5 to +10.4 ps with Vt swaps). A setup floor in the
  rounds' exit rule gave +25.0 ps in one more round on that database (trial in the run record); the change is on
  branch `grt-last-setup-floor`, not in `main`, and has not run in a full flow.
* Flat timing passes with the ECO's flat-timing step (63 swaps, -1.0 to +10.4 ps at SS); without it, the slice's
  timing model reads paths into a slice 11 to 16 ps better than the flat design (`clean_signoff_3`), since each
  slice input has one scalar setup constraint at one slew and load.

By the classes of the closure, as of `clean_signoff_3` (the clean-checkout `make signoff` at `deddeca`):

* Flat timing failed func at SS: setup -5.7 ps on 4 registers of slice 3's parser (`g_entry[0..3].data[68]`),
  closed in `clean_signoff_4` by the ECO's flat-timing step (`ef525f4`; trial `top_eco_flat_1`). Attempts before it:
  slice pins hung on the port window (`top_grt_7`), late registers fed earlier (`1f7ad7a`), slew bound at slice
  inputs and a wider port window (`7efba27`, -1.0 ps in `clean_signoff_2`).
* Slew, top: closed in `clean_signoff_3` (0 pins over, worst 0.3102 ns at SS) by the repeated last slew repair, and
  again in `clean_signoff_4` (worst 0.3098 ns).

As of `clean_signoff_2` (the clean-checkout `make signoff` at `7efba27`): 2 pins over the slew limit (0.5291 ns),
flat timing -1.0 ps on one endpoint; both now superseded by `clean_signoff_3`.

As of `clean_signoff_1` (the clean-checkout `make signoff` at `ed54629`, in this history as `fcc85c3`):

* Flat timing (`make check-flat-timing`) fails one session of six, func at SS. Setup -18.3 ps on 4 data registers
  of slice 1's parser (`g_entry[0..3].data[109]`), launched by the fetch's `g_slice[1].select_chunk[0]`: the path
  reaches slice 1's pin at 1,408.5 ps and then spends 209 ps inside the slice in its input buffer and three hold
  buffers, the first taking 69.9 ps, after a slew of 93.8 ps at the slice pin. The top's sign-off times the slice
  through its timing model, whose setup constraint at `in_data[109]` is one scalar (20.0 ps rise), characterized with
  the slice SDC's `BUFx4` driving the pin; the flat path needs about 54 ps there, and the top reads +18.6 ps at that
  pin where flat timing reads -18.3 (an `sta` session on the hand-off, after `clean_signoff_1`). So the model is
  optimistic wherever the top drives a slice input more slowly than the slice was closed with. Next: bound the
  slew at slice input pins in the top's flow to the slice's own, or characterize the model at the top's slew. Port skew 61.0 ps against 58.8 at `u_slice3/rst_n` (the control unit's `core_reset` register
  against slice 3's `u_parse/in_credit`), a register that the tree stage does not count among those it moves, since
  it counts top registers across data pins. Attempts so far: the slice pins hung on the port registers' window
  (`top_grt_7`), late gate copies and registers fed earlier (`ce57680`, `1f7ad7a`); best figures: setup -13.6 ps
  (`top_final_5`), -18.3 ps here, port skew 61.0 ps here (66.2 in `top_final_5`). Still open.
* Setup after the global route's last slew repair: the setup repair that `1f7ad7a` added reached +25.1 ps in its
  own table but the corner report after the incremental route that follows read -32.2 ps at SS
  (`clean_signoff_1`): legalisation and the reroute of the touched nets take back part of each repair. The routed
  top read -45.1 ps and the ECO closed it (+11.8 ps), as in `top_final_6`.
* Hold, slew, clock slew, port-register skew (sign-off's), IR drop, routing and outline: closed in
  `clean_signoff_1`; `signoff/pending` holds no row.
* The global route of the top is not the same twice: a fresh route of `top_grt_10`'s database read 972,167 um
  against the flow's 946,369 and had 11 pins over the slew limit (up to 738.9 ps) against 2, so every repair has to
  be on the flow's own last routes, and a rebuilt top can differ from its run record.

## Known weaknesses

* Literal-heavy pages decode slowly: the fetch asks for one beat per memory round trip in each slice, so the
  `text` page of the test cases takes 1,587 cycles behind the bench's 100-cycle memory (`make sim` run
  `literal_page`), against 64 for a long-match page. The specification gives it no bound, and it is not
  redesigned for 1.0.
* The slice's hold margin at FF is 4.5 ps (`slice_record_2`), less than the 4 to 6 ps by which flat timing can
  read a block's hold worse inside its top.
* The pipeline Murphi model (`make model`) takes 211 to 261 s against its 300 s time-out, and `make model` as a
  whole takes about 5.5 minutes; it is outside CI.
* The top's tree stage makes many hold buffers: 6,969 in `top_grt_8` (7,225 in `top_grt_7`), since the flow times
  the scan links (scan_en is left free) and the tree moves single registers and gate copies away from their scan
  neighbours' latency. Global route added 223 in `top_grt_8` (7,947 in `top_grt_7`), and about 7,840 in the two-session global route
  (trial A of `top_grt_9`, 25 ps margin against the tree stage's 15; 8,227 endpoints repaired in `top_grt_10`),
  nearly all on scan links.
* The global router does not repeat exactly here: three 8-thread runs on the same tree stage read 906,570,
  906,439 and 906,386 um (`top_grt_9`), so a rebuilt top can differ a little from its run record.
* The ECO's hold step can only swap cells to a slower Vt. A miss on a path with no cell left to slow, or with no
  setup room, stays: a hold buffer on the routed top would need the whole design routed again, since on a one-buffer trial of that kind on the
  routed slice the detailed router took up the whole design again (828,657 violations 60% into its first pass).
* The flow repairs and swaps on the functional mode alone. The scan enable's buffer chain, about 70 stages across
  the die, is only checked in shift mode by a step of the ECO (`flow/dpe_top/eco_scan.tcl`), which can swap Vt but
  not rebuild the chain as a tree.
* Some meetings of two requests are reached by no bench run; the interface's tables of where requests meet mark
  each of them, and name the Murphi model where one covers it.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources at both levels, the flow through the slice's global placement, `signoff --early` on both levels and the floorplan and scan check; 470 s on a clean clone at `1c775c5` |
| `make sim` | the top-level testbench (13 runs, Verilator), `make sim RUN=drain` for one run |
| `make model` | the two Murphi models of the merge protocol (outside CI, about 5.5 minutes) |
| `make cases` | regenerates `tests/cases` and checks the reference model against it |
| `make slice-views`, `make top-views`, `make views` | the flow of each level to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, insertion delay), stage by stage |
| `make handoff`, `make handoff-check` | the hand-off folders of both levels, and a fresh `sta` session for each level, mode and corner that reads one alone |
| `make signoff` | both levels to GDS, `signoff` on each, and every own check below; 4 h 29 min, 4 h 32 min, 5 h 0 min and 5 h 9 min from a clean checkout (`clean_signoff_1` to `clean_signoff_4`) |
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
