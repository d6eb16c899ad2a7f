# Rigaudon-DPE

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. A host read to a cold page
stalls while the engine fetches the page's eight LZ4-compressed sub-blocks, decodes them in four hardened
decode slices, answers the faulting read as soon as its line is complete and writes the whole page into a
frame taken from a free list. Up to four pages are in flight, and reads to a page in flight are merged.
The design is SystemVerilog, implemented on ASAP7 at 850 MHz in two levels, `dpe_slice` (placed four times)
and `dpe_top`, with 35 SRAM macros. The 128x64 two-port SRAM is withdrawn by the memory release, so each
slice window is rebanked onto eight 64x64 two-port macros.

![dpe_top routed](runs/layout_top.png)

The picture is the routed `dpe_top` (run `top_final_1`): the four slices in a 2 x 2 array with their channels
kept free, the fetch (cyan) in the 18 um west strip and the north and south strips, the collector (orange) and
intake (purple) in the east strip beside the three table macros (grey), and the control unit (green) under the
AXI4-Lite pins. `runs/layout_slice.png` shows the routed slice, with its eight window banks along the inner edge.

**Status: the slice is signed off, the top is not.** RTL is frozen at commit `9b64814`. The slice is routed to
GDS with its hand-off views, and its full `signoff` run gives SIGNOFF PASS with its row in `runs/signoff.csv`
(run records `slice_signoff_3`, `slice_record_1`). The top is routed to GDS with its views (`top_final_1`) on its
own clock trunk, which runs down the channels to a tap in each strip (`top_grt_4`). Its first full `signoff` run
(`top_signoff_1`) fails setup by 18.4 ps at SS and hold by 4.9 ps at FF, and fails slew, clock slew and IR drop;
those stand in `signoff/pending` with their figures. The project's flat timing across both levels fails too
(see Open items).

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slice | 850 MHz (1.176 ns) at SS 0.63 V 100 C, routed | setup +8.1 ps (SS), +172.3 (TT), +246.7 (FF); hold +19.6 (SS), +15.7 (TT), +4.5 ps (FF); shift setup +5,382 ps (SS) | `slice_signoff_3` |
| Core clock, top | 850 MHz, routed | setup -18.4 ps (SS, 31 endpoints), +114.2 (TT), +181.3 (FF); hold +19.0 (SS), +4.4 (TT), -4.9 ps (FF, 7 endpoints); shift: setup +1,112 ps, hold as in func | `top_signoff_1` |
| Placed timing | within 5% of the period (-59 ps) | slice +1.7 ps, top +5.2 ps | `slice_final_2`, `top_grt_3` |
| Flat timing (own check) | no miss; port skew within 58.8 ps | func SS setup -53.1 ps (73 endpoints), FF hold -4.9 ps (7); port skew -104.3 (SS), -70.0 (TT), -53.4 ps (FF); shift passes | `check-flat-timing` on `top_final_1` |
| Page decode, long-match page | 64 cycles | 64 | bench `long_match` |
| Line drain | at most 5 cycles | 5 (four lines completing together), 3 in the workload | bench `drain`, `workload` |
| Merged hit | at most 12 cycles | 12 (third of three hits in consecutive cycles), 11 in the workload | bench `merged`, `workload` |
| Slice size | about 24,000 cells | 20,855 logic cells and 3,171 flops at `MATCH_BYTES` = 16 after synthesis | `slice_final_2` |
| Top size | about 16,000 cells | 25,330 logic cells and 11,664 flops, 49,951 cells in all, routed (storage added by the second review) | `top_final_1` |
| SLVT share | at most 25% of cells | slice 12.6%, top 8.7%, overall 11.5% (routed, `check-layout-top`) | `slice_signoff_3`, `top_final_1` |
| Scan | chains of at most 500 flops | slice 10 x 317 or 318, top 25 x 463 or 464 (`clk`) and 1 x 85 (`ctl_clk`), all 66 shifted in simulation (routed netlists of `slice_signoff_3` and `top_final_1`) | `check-scan-slice`, `check-scan-top` |
| Slice utilization | 48% | 48% of the synthesized cells at the floorplan, 53.9% routed | `slice_signoff_3` |
| Die | (goal to come) | slice 129.816 x 85.320 um, top 338.256 x 223.020 um, channels 7.99 to 8.10 um | `top_signoff_1`, `check-layout-top` |
| Clock slew | 60 ps | slice 50.2 ps, top 118.97 ps (20 pins over) at TT | `slice_signoff_3`, `top_signoff_1` |
| Static IR drop | 1% slice, 2% top | slice 0.63%, top 6.70% (VDD) and 6.45% (VSS) | `slice_signoff_3`, `top_signoff_1` |
| DRC, LVS | no class beyond a stock block's | both pass at both levels (no judged marker on the windows that ran) | `slice_signoff_3`, `top_signoff_1` |
| Power | | slice 53.8 mW, top 240.0 mW (four slices and the tables 228.4 mW) at the workload's activity | `slice_signoff_3`, `top_signoff_1` |
| Coverage | 90% of lines and branches | slice 98.0% / 98.0%, top 98.4% / 97.9% | `slice_signoff_3`, `top_signoff_1` |

The bench figures come from `make sim` (seed 1) and from the sign-off bench on the committed RTL. The
window macros have only a typical timing view, so every path through them is an estimate.

The mutant check runs under a 16 GB memory cap in CI and 24 GB in `make signoff`, because its equivalence
proof on the whole design grew past the machine's memory. Survivors are then counted without the proof. In
`slice_signoff_3` the slice's mutants score 96.7% and in `top_signoff_1` the top's 100%; the survivor that only
the slice's ports show (`merged_tag[0]`, run record `mutants_1`) is caught by the slice's own bench.

## Open items

The top is not signed off. Its misses in `top_signoff_1`, each with its figure and cause in `signoff/pending`:

* Setup at SS: -18.4 ps on 31 clock-gate enables of the fetch's read-data buffers, reached from the west edge.
* Hold at FF: -4.9 ps on 7 scan links inside fetch buffer 6, in both modes.
* Slew: 181 pins over 0.32 ns at SS (up to 0.4127 ns), most of them the fetch buffers' read-data D pins. The
  global-route repair met the limit on its own parasitics; the detailed routes are longer, and the ECO only
  swaps Vt. The next pass repairs slew at global route with a margin.
* Clock slew: 118.97 ps at TT on 20 register clock pins of one leaf net in the north strip.
* IR drop: 6.70% on VDD and 6.45% on VSS against 2%, peaking inside the slices, which the top feeds only at their
  M6 pins.
* The record row of the top, which waits for a passing full run.

The project's own flat timing (`make check-flat-timing`, on `top_final_1` and `slice_signoff_3`) fails three of
its six sessions: setup at SS -53.1 ps on 73 endpoints, paths from the fetch into slice 3's parser whose slow
input slews the slice's hold buffers pass on; hold at FF -4.9 ps on the same 7 endpoints as the top's own run;
and the port-register skew, -104.3 ps at SS, -70.0 at TT and -53.4 at FF against 58.8 ps: a slice's
registers sit 135.7 to 237.5 ps behind its clock pin at SS (its insertion-delay view), while the top hangs each
slice pin on the 208.0 ps mean. The
shift-mode sessions pass.

Known weaknesses left as they are:

* The flow's per-corner summaries (`reports/*.corners.rpt`) print the first path group's worst path when no
  endpoint fails, which is the reset synchronisers' `max_delay` group, not the worst of all groups; the stage
  reports' `wns_ps` is the design's worst. The summary's script is an input of every stage from the clock tree
  on, so it is left until the next pass rebuilds those stages.
* The slice's hold margin at FF is 4.5 ps (`slice_signoff_3`), less than the 4 to 6 ps by which flat timing
  can read a block's hold worse inside its top.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources at both levels, the flow through the slice's global placement, `signoff --early` on both levels and the floorplan and scan check |
| `make sim` | the top-level testbench (12 runs, Verilator), `make sim RUN=drain` for one run |
| `make model` | the two Murphi models of the merge protocol (outside CI, about 3 minutes) |
| `make cases` | regenerates `tests/cases` and checks the reference model against it |
| `make slice-views`, `make top-views`, `make views` | the flow of each level to GDS and its hand-off views (GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF, SDC, insertion delay), stage by stage |
| `make signoff` | both levels to GDS, `signoff` on each, and every own check below |
| `make check-scan-slice`, `check-scan-top` | scan shift simulation through every chain of the routed netlists |
| `make check-reset` | four-state reset simulation of the RTL in Icarus: no control output unknown after reset |
| `make check-flat-timing` | both levels' final netlists and SPEF in `sta`, every corner and mode, with the clock skew at the slice's port registers |
| `make check-layout-slice`, `check-layout-top` | SLVT share per level and overall, utilization, channel widths |
| `make check-floorplan-slice`, `check-floorplan-top` | pin sides, macro orientation, keep-outs and scan chains of the placed design |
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
| `runs/` | run table, run records and the layout picture |
