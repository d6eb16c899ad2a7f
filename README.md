# Rigaudon-DPE

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. A host read to a cold page
stalls while the engine fetches the page's eight LZ4-compressed sub-blocks, decodes them in four hardened
decode slices, answers the faulting read as soon as its line is complete and writes the whole page into a
frame taken from a free list. Up to four pages are in flight, and reads to a page in flight are merged.
The design is SystemVerilog, implemented on ASAP7 at 850 MHz in two levels, `dpe_slice` (placed four times)
and `dpe_top`, with 35 SRAM macros. The 128x64 two-port SRAM is withdrawn by the memory release, so each
slice window is rebanked onto eight 64x64 two-port macros.

![dpe_top routed](runs/layout_top.png)

The picture is the routed `dpe_top` of run `top_final_4`: the four slices in a 2 x 2 array with their channels
kept free, the fetch (cyan) in the 18 um west strip and the western halves of the north and south strips, the
collector (orange) in the east strip and the north-east, the intake (purple) in the south-east, the control unit
(green) under the AXI4-Lite pins, and the three table macros (grey) in a column beside the eastern slices, with a
4.32 um routing channel between them. `runs/layout_slice.png` shows the routed slice, with its eight window banks
along the inner edge.

**Status: the slice is signed off, the top is not.** The slice was rebuilt from an empty build folder at
commit `3e7a69b` and its full `signoff` run gives SIGNOFF PASS, with its rows in `runs/signoff.csv` (run
record `slice_record_2`). It was rebuilt from an empty build folder again at `78113fb` and gave SIGNOFF PASS with
every figure the same, and its own checks pass (`slice_signoff_6`); rebuilt at `e9e5311` it gave the same views and
SIGNOFF PASS again (`slice_signoff_8`). The top's last full `signoff` run (`top_signoff_5`, on `top_final_5`,
commit `f4af5af`) gives SIGNOFF FAIL: open on setup at SS (-8.3 ps on 8 clock-gate enables of the collector's
response gates) and signal slew (40 pins at SS up to 0.4522 ns against 0.32), and `levels` failed because the
slice's GDS had been re-dated since its own run. Hold (+13.6 ps), clock slew (43.2 ps at TT), port-register skew
(35.9 ps at SS), DRC, LVS, routing, the gate-level bench, coverage and mutants pass there. Those two misses were
`signoff/pending`'s rows until `top_signoff_6` (below).

Commit `e9e5311` takes the stream's completion out of the response gate's enable and repairs slew once more at
the end of global route. Its top, routed and given its ECO (`top_final_6`), meets setup in the flow's final report
(+14.7 ps at SS, hold +8.3 ps at FF) with no pin over the slew limit (worst 312.0 ps), and `signoff` run on its
slack, electrical and clock checks alone (`top_signoff_6`) reads the same: setup +14.7 ps at SS, hold +11.3 ps,
slew 0.3120 ns at worst, so the two rows of `signoff/pending` for setup and slew were taken out. It has not had a
full `signoff` run or the own checks yet. The committed flow
after it adds two steps that no run has used yet: a setup repair after the last slew repair at global route, and
late top registers across slice pins fed earlier at the tree stage (for flat timing's port skew). Figures below
name the run that made them.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slice | 850 MHz (1.176 ns) at SS 0.63 V 100 C, routed | setup +8.1 ps (SS), +172.3 (TT), +246.7 (FF); hold +19.6 (SS), +15.7 (TT), +4.5 ps (FF); shift setup +4,651.9 ps (SS) | `slice_record_2` |
| Core clock, top | 850 MHz, routed | setup +14.7 ps (SS), hold +11.3 ps (FF) in sign-off's slack check alone; the last full run read setup -8.3 ps (SS, 8 of 26,317 endpoints) before the response gate change | `top_signoff_6` on `top_final_6`; `top_signoff_5` |
| Placed timing | within 5% of the period (-59 ps) | slice +1.7 ps, top +7.0 ps | `slice_final_2`, `top_grt_6` (placement stage) |
| Flat timing (own check) | no miss; port skew within 58.8 ps | func SS fails: setup -13.6 ps (18 endpoints), port skew 66.2 ps; func TT (51.8 ps) and FF (47.5 ps) pass; shift passes at every corner | `check-flat-timing` on `top_final_5` and the slice of `slice_record_2` |
| Page decode, long-match page | 64 cycles | 64 | `make sim` run `long_match` at `e9e5311`; sign-off benches of `slice_record_2` and `top_signoff_5` |
| Line drain | at most 5 cycles | 5 (four lines completing together), 3 in the workload | `make sim` runs `drain`, `workload` at `e9e5311`; `top_signoff_5` reads 3 in the workload |
| Merged hit | at most 12 cycles | 12 (third of three hits in consecutive cycles), 12 in the workload | `make sim` runs `merged`, `workload` at `e9e5311`; `top_signoff_5` reads 12 |
| Literal-heavy page (no bound) | | 1,587 cycles (see Known weaknesses) | `make sim` run `literal_page` at `e9e5311` |
| Slice size | about 24,000 cells | 20,855 logic cells and 3,171 flops at `MATCH_BYTES` = 16 after synthesis | `slice_final_2` |
| Top size | about 16,000 cells | 26,087 logic cells without buffers and 12,197 flops, 64,910 cells in all routed (storage added by the second review) | `top_final_5` |
| SLVT share | at most 25% of cells | slice 12.6%, top 7.7%, overall 10.9% (routed, `check-layout-top`) | `slice_record_2`, `top_final_5` |
| Scan | chains of at most 500 flops | slice 10 x 317 or 318; top 26 chains, longest 485; the shift simulation passes through all 66 chains of the routed netlists | `check-floorplan-top` and `check-scan-top` on `top_final_5` |
| Slice utilization | 48% | 48% of the synthesized cells at the floorplan, 53.9% routed | `slice_record_2` |
| Die | top at most 76,000 um2, about 1.4:1 | slice 129.816 x 85.320 um; top 324.864 x 231.120 um, 75,083 um2, 1.406:1 west to east, channels 7.99 to 8.10 um | `slice_record_2`, `check-floorplan-top` on `top_final_5` |
| Clock slew | 60 ps | slice 50.2 ps at TT; top 43.2 ps at TT | `slice_record_2`, `top_signoff_5` |
| Static IR drop | 1% slice, 2% top | slice 0.62%; top 1.598% on VDD (11.2 mV at `u_slice3`) and 1.886% on VSS (13.2 mV at `u_slice1`) | `slice_record_2`, `top_signoff_4` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels (no judged marker) | `slice_record_2`, `top_signoff_5` |
| Power | | slice 53.6 mW; top 242.0 mW at the workload's activity, TT | `slice_record_2`, `top_signoff_4` |
| Coverage | 90% of lines and branches | slice 98.0% / 98.0%, top 98.5% / 97.9% | `slice_record_2`, `top_signoff_5` |

The bench figures come from `make sim` (seed 1) and from the sign-off bench on the committed RTL. The
window macros have only a typical timing view, so every path through them is an estimate.

The mutant check runs under a 16 GB memory cap in CI and 24 GB in `make signoff`, because its equivalence
proof on the whole design grew past the machine's memory. Survivors are then counted without the proof. In
`slice_record_2` the slice's mutants score 96.7% and in `top_signoff_5` the top's 96.7% (control logic 100%);
the survivor that only the slice's ports show (`merged_tag[0]`, run record `mutants_1`) is caught by the slice's
own bench.

## Open items

The top is not signed off. Its last full `signoff` run is `top_signoff_5`, on the committed flow of `f4af5af`; its
setup and slew rows were taken out of `signoff/pending` after `top_signoff_6` (slack, electrical and clocks on
`top_final_6`). By the classes of the closure:

* Setup: -8.3 ps at SS on 8 clock-gate enables of the collector's response gates in `top_signoff_5` (-22.1 ps in
  `top_signoff_4`). The path leaves `u_slice0/out_chunk[1]` at the slice's north edge, runs to the stream-complete
  logic, which global placement puts in the south-east corner beside the collector's control registers, and back
  north to the gates along the east strip (run record `top_final_5`). Commit `e9e5311` takes the stream's
  completion out of the gate's enable (the register may then take data without meaning while `hrsp_valid` is low),
  and no gate is among the failing endpoints of its global route (`top_grt_10`). Routed with its ECO
  (`top_final_6`), setup meets: +14.7 ps at SS in sign-off's slack check (`top_signoff_6`, run on slack,
  electrical and clocks alone). Closed there, pending a full run.
* Slew: 40 pins at SS up to 0.4522 ns in `top_signoff_5`, on nets that the global route's incremental routes after
  setup and hold repair led round a slice: the flow repaired slew only before those repairs, and its own report
  listed 55 such pins at the end of global route. Commit `e9e5311` repairs slew once more after the timing
  repairs: 2 pins over the limit at the end of `top_grt_10`'s global route, and none in sign-off's electrical check
  of `top_final_6` (worst 0.3120 ns at SS, `top_signoff_6`). Closed there, pending a full run.
* Setup after that slew repair: its buffers took the global route from -9.4 to -33.8 ps at SS, on the fetch's
  select paths into slice 2 (`top_grt_10`). The committed flow (after `e9e5311`) repairs setup once more where the
  slew repair made buffers; not run in a flow yet. A trial on that database's fresh global route did not settle it
  (run record `top_grt_10`: the repair's own table reached its target, the corner report did not move).
* Clock slew (43.2 ps at TT) and port-register skew (35.9 ps at SS) pass in `top_signoff_5`; hold +13.6 ps.
* IR drop, routing and outline: closed (`top_signoff_3`, `top_signoff_4`; `top_signoff_5` counted no slice power,
  see its record); the die stays 324.864 x 231.120 um, 1.406:1, 75,083 um2.
* Flat timing (`make check-flat-timing`) on `top_final_5`: one session of six fails, func at SS: setup -13.6 ps on
  the same response gate enables, and port skew 66.2 ps against 58.8 at `u_slice2/out_ready` (the collector's
  `out_ready[2]` register at 509.5 ps, slice 2's bank macro read clock at 443.4 ps), 61.5 ps at `u_slice3/out_ready`
  and 61.7 ps at `u_slice3/in_valid`. The tree stage counted 41 top registers later than their window but moved
  none; the committed tree stage now feeds the ungated ones earlier (in a trial on `top_grt_10`'s placement: 4 fed
  earlier, all inside their windows; 37 behind clock gates left, late by up to 3.2 ps), not yet run in a flow.
* The global route of the top is not the same twice: a fresh route of `top_grt_10`'s database read 972,167 um
  against the flow's 946,369 and had 11 pins over the slew limit (up to 738.9 ps) against 2, so every repair has to
  be on the flow's own last routes, and a rebuilt top can differ from its run record.
* The record row of the top waits for a passing full run. No clean-checkout `make signoff` of both levels has
  passed yet.

## Known weaknesses

* Literal-heavy pages decode slowly: the fetch asks for one beat per memory round trip in each slice, so the
  `text` page of the test cases takes 1,587 cycles behind the bench's 100-cycle memory (`make sim` run
  `literal_page`), against 64 for a long-match page. The specification gives it no bound, and it is not
  redesigned for 1.0.
* Merged hits under contention: over workload seeds 1 to 40 of `make sim`, seed 29 reads a merged hit of 13
  cycles against the bound of 12: its merged line waited two cycles behind a decode line in its slice and one more
  while the collector held that decode line for the frame-write register (specification, merged-hit figure).
  Seed 1, which sign-off runs, reads 12.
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
| `make signoff` | both levels to GDS, `signoff` on each, and every own check below |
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
