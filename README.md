# Rigaudon-DPE

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. A host read to a cold page
stalls while the engine fetches the page's eight LZ4-compressed sub-blocks, decodes them in four hardened
decode slices, answers the faulting read as soon as its line is complete and writes the whole page into a
frame taken from a free list. Up to four pages are in flight, and reads to a page in flight are merged.
The design is SystemVerilog, implemented on ASAP7 at 850 MHz in two levels, `dpe_slice` (placed four times)
and `dpe_top`, with 35 SRAM macros. The 128x64 two-port SRAM is withdrawn by the memory release, so each
slice window is rebanked onto eight 64x64 two-port macros.

![dpe_top after placement](runs/layout_top.png)

The picture is `dpe_top` after detailed placement (run `top_place_2`): the four slices in a 2 x 2 array,
the fetch (cyan) in the west, north and south strips, the collector (orange) and intake (purple) in the
east strip beside the three table macros (grey), and the control unit (green) under the AXI4-Lite pins.
`runs/layout_slice.png` shows the routed slice, with its eight window banks along the inner edge.

**Status: not signed off.** The slice is routed to GDS, and its first full `signoff` run passes 23 checks
and fails six, listed in `signoff/pending` with their figures (run record `slice_signoff_1`). The top is
placed with timing met at placement; its clock tree, routing, GDS and full sign-off have not been run.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock, slice | 850 MHz (1.176 ns) at SS 0.63 V 100 C, routed | setup -35.8 ps (SS), hold +7.3 ps (FF) | `slice_signoff_1` |
| Core clock, top | 850 MHz | WNS +2.0 ps after placement, ideal top clock | `top_place_2` |
| Placed timing | within 5% of the period (-59 ps) | slice +2.9 ps, top +2.0 ps | `slice_place_2`, `top_place_2` |
| Page decode, long-match page | 64 cycles | 64 | bench `long_match` |
| Line drain | at most 5 cycles | 5 (four lines completing together), 3 in the workload | bench `drain`, `workload` |
| Merged hit | at most 12 cycles | 12 (third of three hits in consecutive cycles), 11 in the workload | bench `merged`, `workload` |
| Slice size | about 24,000 cells | 20,901 logic cells at `MATCH_BYTES` = 16 | `slice_place_2` |
| Top size | about 16,000 cells | 24,488 logic cells (storage added by the second review) | `top_place_2` |
| SLVT share | at most 25% of cells | slice 9.4%, top 10.0% (placement) | `slice_place_2`, `top_place_2` |
| Scan | chains of at most 500 flops | slice 10 x 318, top 25 x 464 (`clk`) and 1 x 85 (`ctl_clk`) | `slice_place_2`, `top_place_2` |
| Slice utilization | 48% | 47.5% after placement | `slice_place_2` |
| Clock slew, slice | 60 ps | 109.9 ps at TT | `slice_signoff_1` |
| Static IR drop | 1% slice, 2% top | slice 1.27% (VDD), top not run | `slice_signoff_1` |
| DRC, LVS | no class beyond a stock block's | slice: LVS passes, 338 M5.W.3 markers at the pin edge; top not run | `slice_signoff_1` |
| Power | | slice 53.3 mW at the workload's activity | `slice_signoff_1` |

The bench figures come from `make sim` (seed 1) and from the sign-off bench on the committed RTL. The
window macros have only a typical timing view, so every path through them is an estimate.

The mutant check runs under a 16 GB memory cap, because its equivalence proof on the whole design grew past
the machine's memory. Survivors are then counted without the proof, and each has a bench case or a written
reason in the run record `mutants_1`.

## Building

| Command | What it does |
|---|---|
| `make ci` | the test command: `signoff` on the sources at both levels, the flow through the slice's global placement, `signoff --early` on both levels and the floorplan and scan check |
| `make sim` | the top-level testbench (12 runs, Verilator), `make sim RUN=drain` for one run |
| `make model` | the two Murphi models of the merge protocol (outside CI, about 3 minutes) |
| `make cases` | regenerates `tests/cases` and checks the reference model against it |
| `make slice-place`, `make top-place` | the flow of each level through detailed placement, stage by stage |

Tools required on the machine: `signoff` (the project's sign-off command), OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with `read_slang`, Verilator, Icarus Verilog, KLayout and `rumur` (Debian package,
for `make model`). Results go to `build/`, which is never committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | the RTL, one module per file; `rtl/models/` simulation models of the three macros and the clock gate |
| `tb/` | the top-level testbench |
| `model/` | the reference model (LZ4 sub-block codec, engine model) and the Murphi models |
| `tests/` | the project's test pages with their generator and checker, and planted faults for own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the flow's own Tcl stages |
| `signoff/`, `designs/` | sign-off configuration, locked limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, design review and rebank note |
| `runs/` | run table, run records and the layout picture |
