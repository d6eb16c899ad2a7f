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
every figure the same, and its own checks pass (`slice_signoff_6`). The top's last full `signoff` run
(`top_signoff_4`, on `top_final_4`) gives SIGNOFF OPEN (not signed off) on two items: setup at SS (-22.1 ps on 26
clock-gate enables of the collector) and signal slew (14 pins at SS up to 0.3822 ns against 0.32, 30 at FF).
Clock slew (43.5 ps at TT) and port-register skew (48.5 ps at SS) pass there, and hold, IR drop, DRC, LVS,
routing, power, the gate-level bench, coverage and mutants pass. The two misses stand in `signoff/pending` with
their figures and causes.

The committed top flow is newer than `top_final_4`. Its placement, tree and global route (`top_grt_8`) time the
clock-gate enables with the room that the tree will leave them, hang the slice pins closer to their wanted
arrival and route long nets on the wider layers: global route met setup (+3.4 ps at SS) and hold (+20.1 ps at
FF) with 223 hold buffers instead of 7,947. A first detailed route of it read hold at FF 9.0 ps short on 20
endpoints, so the ECO gained a hold step of Vt swaps (commit `78113fb`). The global route then took over four
hours in a rebuild, so it now runs in two sessions (commit `670fda2`, run record `top_grt_9`): slew repair on
placement parasitics first, then a fresh global route without resistance-aware layers and repair on it. That
flow has been run only through its first session and, as a trial, its second; it has not yet been routed in
detail, given an ECO or run through `signoff` in a build that was kept, so no sign-off figure of the top comes
from it, and the committed flow no longer builds `top_final_4`. Figures below name the run that made them.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slice | 850 MHz (1.176 ns) at SS 0.63 V 100 C, routed | setup +8.1 ps (SS), +172.3 (TT), +246.7 (FF); hold +19.6 (SS), +15.7 (TT), +4.5 ps (FF); shift setup +4,651.9 ps (SS) | `slice_record_2` |
| Core clock, top | 850 MHz, routed | setup -22.1 ps (SS, 26 of 26,364 endpoints), +7.2 ps in `top_signoff_3`; hold +14.8 ps (worst); shift mode met | `top_signoff_4` |
| Placed timing | within 5% of the period (-59 ps) | slice +1.7 ps, top +7.0 ps | `slice_final_2`, `top_grt_6` (placement stage) |
| Flat timing (own check) | no miss; port skew within 58.8 ps | func SS fails: setup -25.7 ps (30 endpoints), port skew 74.1 ps; func TT (55.8 ps) and FF (49.5 ps) pass; shift passes at every corner | `check-flat-timing` on `top_final_4` and the slice of `slice_record_2` |
| Page decode, long-match page | 64 cycles | 64 | `make sim` run `long_match` at `23f71ff`; sign-off benches of `slice_record_2` and `top_signoff_4` |
| Line drain | at most 5 cycles | 5 (four lines completing together), 3 in the workload | `make sim` runs `drain`, `workload` at `23f71ff`; `top_signoff_4` reads 3 in the workload |
| Merged hit | at most 12 cycles | 12 (third of three hits in consecutive cycles), 12 in the workload | `make sim` runs `merged`, `workload` at `23f71ff`; `top_signoff_4` reads 12 |
| Literal-heavy page (no bound) | | 1,587 cycles (see Known weaknesses) | `make sim` run `literal_page` at `23f71ff` |
| Slice size | about 24,000 cells | 20,855 logic cells and 3,171 flops at `MATCH_BYTES` = 16 after synthesis | `slice_final_2` |
| Top size | about 16,000 cells | 26,132 logic cells without buffers and 12,197 flops, 63,540 cells in all after global-route repair (storage added by the second review) | `top_grt_7` |
| SLVT share | at most 25% of cells | slice 12.6%, top 7.4%, overall 10.8% (routed, `check-layout-top`) | `slice_record_2`, `top_final_4` |
| Scan | chains of at most 500 flops | slice 10 x 317 or 318; top 26 chains, longest 485; the shift simulation passes through all 66 chains of the routed netlists | `check-floorplan-top` and `check-scan-top` on `top_final_4` |
| Slice utilization | 48% | 48% of the synthesized cells at the floorplan, 53.9% routed | `slice_record_2` |
| Die | top at most 76,000 um2, about 1.4:1 | slice 129.816 x 85.320 um; top 324.864 x 231.120 um, 75,083 um2, 1.406:1 west to east, channels 7.99 to 8.10 um | `slice_record_2`, `check-floorplan-top` on `top_final_4` |
| Clock slew | 60 ps | slice 50.2 ps at TT; top 43.5 ps at TT | `slice_record_2`, `top_signoff_4` |
| Static IR drop | 1% slice, 2% top | slice 0.62%; top 1.598% on VDD (11.2 mV at `u_slice3`) and 1.886% on VSS (13.2 mV at `u_slice1`) | `slice_record_2`, `top_signoff_4` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels (no judged marker) | `slice_record_2`, `top_signoff_4` |
| Power | | slice 53.6 mW; top 242.0 mW at the workload's activity, TT | `slice_record_2`, `top_signoff_4` |
| Coverage | 90% of lines and branches | slice 98.0% / 98.0%, top 98.5% / 97.9% | `slice_record_2`, `top_signoff_4` |

The bench figures come from `make sim` (seed 1) and from the sign-off bench on the committed RTL. The
window macros have only a typical timing view, so every path through them is an estimate.

The mutant check runs under a 16 GB memory cap in CI and 24 GB in `make signoff`, because its equivalence
proof on the whole design grew past the machine's memory. Survivors are then counted without the proof. In
`slice_record_2` the slice's mutants score 96.7% and in `top_signoff_4` the top's 96.7% (control logic 100%);
the survivor that only the slice's ports show (`merged_tag[0]`, run record `mutants_1`) is caught by the slice's
own bench.

## Open items

The top is not signed off. Its rows in `signoff/pending` come from `top_signoff_4`. By the classes of the
closure:

* Setup: -22.1 ps at SS on 26 clock-gate enables of the collector's response gates (+7.2 ps in `top_signoff_3`).
  The path leaves `u_slice0/out_chunk[1]` 434 ps after the slice's clock pin and crosses the die through four
  SLVT placement buffers, all SLVT already. The tree stage of `top_grt_7` now feeds late gate copies earlier and
  hangs each slice where its own register pairs leave most room; those response gates were the late copies, and
  routed they stand about 50 ps before the mean, so their enables lost that much of the cycle (run record
  `top_final_4`). Hold is met everywhere (+14.8 ps worst).
* Slew: 14 pins at SS up to 0.3822 ns, 30 at FF (17 up to 0.3667 at SS in `top_signoff_3`): the inputs of seven
  slice input buffers and five repair and placement buffers whose nets routing lengthened, three fetch data inputs
  and 26 clock-gate SE pins on the scan-enable chain of placement buffers. A slew step with buffers on the routed
  database (`repair_design` on the extraction, with only its new cells legalized and their nets routed again) was
  tried in `top_final_4` and dropped: its detailed route stalled at 2,551 violations. The ECO's Vt swaps now reach
  every cell (by name they had missed the cells inside generate blocks), and found no faster Vt left for 29 drivers.
* Clock slew: closed. 43.5 ps at TT (75.3 ps on one pin in `top_signoff_3`), after the split delay buffer moved to
  its group's centre.
* Port-register skew (sign-off): closed. 48.5 ps at SS, 33.0 at TT, 24.1 at FF against 58.8 (60.7 at SS before),
  with a tap for each half of every strip.
* IR drop, routing and outline: closed (`top_signoff_3`, `top_signoff_4`); the die stays 324.864 x 231.120 um, 1.406:1,
  75,083 um2.
* Flat timing (`make check-flat-timing`): one session of six fails, func at SS (three in `top_final_3`): setup -25.7 ps
  on the same collector enables, and port skew 74.1 ps, the same response and write registers of quarter 3, now
  early (456 to 482 ps) against slice 1's drain registers (527 to 547 ps). TT (55.8 ps) and FF (49.5 ps) pass. The
  tree stage's figures are estimates on placement: the late copies it fed earlier came out about 50 ps early once
  routed, and the slice pins were hung within the shared step's 15 ps tolerance of a window about 0 ps wide.
* The next top run is the committed flow's detailed route, ECO (with its new hold step) and `signoff` on the
  global route of `top_grt_8`'s flow. Its fixes aim at the classes above: the response gates' enables timed at
  placement with the tree's cost (109 ps gained there in a trial), slice pins hung within 4 ps where a feed allows
  (0.3 to 11.5 ps off at the tree stage, against 12 to 17 ps), and slew repair 30% inside the limit with fanout cut
  at 32 for the scan-enable nets. Whether they hold once routed is not measured yet. Still open in that flow: the
  scan enable as a buffer tree instead of a chain of placement buffers.
* The top's global route took over four hours in the rebuild at `78113fb`: with global-route parasitics each
  buffer of `repair_design` has the router route its dirty nets again, about 6 s a buffer with resistance-aware
  layers (stack samples, run record `top_grt_9`). The flow now repairs slew on placement parasitics in a session
  of its own and then on a global route without resistance-aware layers (848 buffers in 4 minutes in trial A of
  `top_grt_9`). Resistance-aware routes can't be repaired on in this OpenROAD: the router's update stopped with
  GRT-0183 (heap underflow in the 3D maze) in every attempt on that database. Setup repair reached +25.3 ps at SS
  there, and the global route met setup (+3.6 ps at SS) and hold (+17.9 ps at FF) with no overflow, at the
  cost of about 7,840 hold buffers. That flow has not been routed in detail yet.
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
  (trial A of `top_grt_9`, 25 ps margin against the tree stage's 15), nearly all on scan links.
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
