# Rigaudon-DPE

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. A host read to a cold page
stalls while the engine fetches the page's eight LZ4-compressed sub-blocks, decodes them in four hardened
decode slices, answers the faulting read as soon as its line is complete and writes the whole page into a
frame taken from a free list. Up to four pages are in flight, and reads to a page in flight are merged.
The design is SystemVerilog, implemented on ASAP7 at 850 MHz in two levels, `dpe_slice` (placed four times)
and `dpe_top`, with 35 SRAM macros. The 128x64 two-port SRAM is withdrawn by the memory release, so each
slice window is rebanked onto eight 64x64 two-port macros.

![dpe_top routed](runs/layout_top.png)

The picture is the routed `dpe_top` of run `top_final_2`: the four slices in a 2 x 2 array with their channels
kept free, the fetch (cyan) in the 18 um west strip and the western halves of the north and south strips, the
collector (orange) in the east strip and the north-east, the intake (purple) in the south-east, the control unit
(green) under the AXI4-Lite pins, and the three table macros (grey) beside the eastern slices.
`runs/layout_slice.png` shows the routed slice, with its eight window banks along the inner edge.

**Status: the slice is signed off, the top is not.** The slice was rebuilt from an empty build folder at
commit `3e7a69b` and its full `signoff` run gives SIGNOFF PASS, with its rows in `runs/signoff.csv` (run
record `slice_record_2`). The top was rebuilt on a new outline of 1.40:1 within the die-area goal, with a
new power grid, smaller clock leaves and slew and hold margins at global route (`top_grt_5`), and routed
(`top_final_2`, with its hand-off views. `signoff --only timing` and `--only ir` on that database read setup
-20.5 ps at SS on 32 endpoints and hold met at every corner, 140 pins over the slew limit, and IR drop 1.84% on
VDD and 2.58% on VSS against 2%; the router left one short). No full `signoff` run of the top has been made on this layout yet: the last one,
`top_signoff_1`, read the earlier layout, and its misses stand in `signoff/pending` with their figures until
the next full run replaces them. Figures below name the run that made them; a top figure from
`top_signoff_1` is of the earlier layout.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slice | 850 MHz (1.176 ns) at SS 0.63 V 100 C, routed | setup +8.1 ps (SS), +172.3 (TT), +246.7 (FF); hold +19.6 (SS), +15.7 (TT), +4.5 ps (FF); shift setup +4,651.9 ps (SS) | `slice_record_2` |
| Core clock, top | 850 MHz, routed | setup -20.5 ps (SS, 32 endpoints, TNS -317.4); hold +4.1 ps (worst, FF), met in both modes at every corner | `signoff --only timing` on `top_final_2` |
| Placed timing | within 5% of the period (-59 ps) | slice +1.7 ps, top +23.3 ps | `slice_final_2`, `top_grt_5` (placement stage) |
| Flat timing (own check) | no miss; port skew within 58.8 ps | func SS setup -26.7 ps (51 endpoints); hold met (FF +4.1); port skew 113.7 (SS), 83.1 (TT), 67.1 ps (FF); shift passes | `check-flat-timing` on `top_final_2` and `slice_record_2` |
| Page decode, long-match page | 64 cycles | 64 | `make sim` run `long_match` at `23f71ff`; sign-off bench of `slice_record_2` |
| Line drain | at most 5 cycles | 5 (four lines completing together), 3 in the workload | `make sim` runs `drain`, `workload` at `23f71ff` |
| Merged hit | at most 12 cycles | 12 (third of three hits in consecutive cycles), 12 in the workload | `make sim` runs `merged`, `workload` at `23f71ff` |
| Literal-heavy page (no bound) | | 1,587 cycles (see Known weaknesses) | `make sim` run `literal_page` at `23f71ff` |
| Slice size | about 24,000 cells | 20,855 logic cells and 3,171 flops at `MATCH_BYTES` = 16 after synthesis | `slice_final_2` |
| Top size | about 16,000 cells | 26,037 logic cells without buffers and 12,197 flops, 64,382 cells in all after global-route repair (storage added by the second review) | `top_grt_5` |
| SLVT share | at most 25% of cells | slice 12.6%, top 7.9%, overall 11.0% (routed, `check-layout-top`) | `slice_record_2`, `top_final_2` |
| Scan | chains of at most 500 flops | slice 10 x 317 or 318; top 26 chains, longest 485 (placed); the shift simulation through every chain ran on `slice_signoff_3` and `top_final_1` | `check-floorplan-top` on `top_grt_5`, `check-scan-slice`, `check-scan-top` |
| Slice utilization | 48% | 48% of the synthesized cells at the floorplan, 53.9% routed | `slice_record_2` |
| Die | top at most 76,000 um2, about 1.4:1 | slice 129.816 x 85.320 um; top 322.704 x 231.120 um, 74,583 um2, 1.396:1 west to east, channels 7.99 to 8.10 um | `slice_record_2`, `check-floorplan-top` on `top_grt_5` |
| Clock slew | 60 ps | slice 50.2 ps at TT; top 97.6 ps at TT on 22 of 12,197 pins (118.97 ps on 20 on the earlier layout) | `slice_record_2`, `signoff --only timing` on `top_final_2` |
| Static IR drop | 1% slice, 2% top | slice 0.62%; top 1.84% on VDD (12.9 mV at `u_slice0`) and 2.58% on VSS (18.1 mV at `u_slice3`); 6.70% and 6.45% on the earlier layout | `slice_record_2`, `signoff --only ir` on `top_final_2` |
| DRC, LVS | no class beyond a stock block's | slice: both pass (no judged marker); top: both passed on the earlier layout, not run on this one | `slice_record_2`, `top_signoff_1` |
| Power | | slice 53.6 mW; top 240.0 mW on the earlier layout (four slices and the tables 228.4 mW) at the workload's activity | `slice_record_2`, `top_signoff_1` |
| Coverage | 90% of lines and branches | slice 98.0% / 98.0%, top 98.4% / 97.9% | `slice_record_2`, `top_signoff_1` |

The bench figures come from `make sim` (seed 1) and from the sign-off bench on the committed RTL. The
window macros have only a typical timing view, so every path through them is an estimate.

The mutant check runs under a 16 GB memory cap in CI and 24 GB in `make signoff`, because its equivalence
proof on the whole design grew past the machine's memory. Survivors are then counted without the proof. In
`slice_record_2` the slice's mutants score 96.7% and in `top_signoff_1` the top's 100%; the survivor that only
the slice's ports show (`merged_tag[0]`, run record `mutants_1`) is caught by the slice's own bench.

## Open items

The top is not signed off. Its rows in `signoff/pending`, each with its figure and cause, are from the partial
runs on `top_final_2` (`signoff --only timing`, `--only ir`); the checks that those runs left out (DRC, LVS, power,
the bench on the netlists and the rest) have not been run on this layout. By the classes of the closure:

* Setup at SS: -20.5 ps on 32 endpoints; the ten worst are collector clock-gate enables reached from `u_slice0`'s
  outputs across the die, where one enable net drives 30 copies of a gate that the tree stage split (run record
  `top_final_2`; the other 22 endpoints were not listed). The fetch's read-data path of `top_signoff_1` is not among
  the ten.
* Slew: 140 pins at SS up to 0.8513 ns. The slew margin at global route held elsewhere; the worst pins are the inputs
  of the buffers put beside slice inputs, whose feed nets cross the die and had no repair after the buffers were made.
* IR drop: 1.84% on VDD, 2.58% on VSS against 2% (from 6.70% and 6.45%); VSS is fed at 105 bump points against
  VDD's 120 (run record `top_pdn_1` for the grid).
* Routing: one M6 short at the east edge of `u_slice1`, on a repair buffer's net routed through the 1.9 um between the
  eastern slices and the tables.
* Hold: met at every corner in both modes on `top_final_2` (the scan links of `top_signoff_1` are closed).
* Clock slew: 97.6 ps at TT on 22 register clock pins against 60 ps, the worst at `u_fetch/g_slice[2].valid_out`;
  leaves of at most 12 sinks within 24 um brought it down from 118.97 ps but not under the limit. Port skew passes.
* Flat timing (`make check-flat-timing`): three functional sessions fail on port-register skew (113.7 ps at SS against
  58.8), and SS also on setup (-26.7 ps, 51 endpoints). The top's own port registers spread from 438.3 to 562.6 ps at
  SS, so hanging the slice pins on the middle of the slice's port-register range did not bring the pairs together;
  the worst pair is a fetch buffer register clocked early against slice 2's parser.
* Outline: closed. 322.704 x 231.120 um, 1.396:1 west to east, 74,583 um2 against at most 76,000; the floorplan check
  holds both and caught a planted 1.52:1 outline.
* The record row of the top waits for a passing full run.

The next pass, from these reports: repair slew after the slice-input buffers are made, give the collector's gate
enables a register beside the gates or fewer gate copies, widen the gap beside the tables, balance the VSS bump
points, and balance the top's port registers (fetch buffers against the rest) for the flat port skew.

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
* The top's global-route hold repair with its 25 ps margin took 65 minutes in `top_grt_5` and stopped short of the
  margin (+15.8 ps at FF); it is the longest step of the top's flow after detailed routing.
* Some meetings of two requests are reached by no bench run; the interface's tables of where requests meet mark
  each of them, and name the Murphi model where one covers it.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources at both levels, the flow through the slice's global placement, `signoff --early` on both levels and the floorplan and scan check; 709 s on a clean clone with the top's routing beside it |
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
