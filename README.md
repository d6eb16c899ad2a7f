# Rigaudon-DPE

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. A host read to a cold page
stalls while the engine fetches the page's eight LZ4-compressed sub-blocks, decodes them in four hardened
decode slices, answers the faulting read as soon as its line is complete and writes the whole page into a
frame taken from a free list. Up to four pages are in flight, and reads to a page in flight are merged.
The design is SystemVerilog, implemented on ASAP7 at 850 MHz in two levels, `dpe_slice` (placed four times)
and `dpe_top`, with 35 SRAM macros. The 128x64 two-port SRAM is withdrawn by the memory release, so each
slice window is rebanked onto eight 64x64 two-port macros.

![dpe_top after placement](runs/layout_top.png)

The picture is `dpe_top` after detailed placement (run `top_place_1`): the four slices in a 2 x 2 array,
the fetch (cyan) in the west, north and south strips, the collector (orange) and intake (purple) in the
east strip beside the three table macros (grey), and the control unit (green) under the AXI4-Lite pins.

**Status: not signed off.** Both levels are placed with timing met at placement. Clock trees, routing,
GDS and a full `signoff` run are still open, so every layout and sign-off target below stands in
`signoff/pending` with its figure.

## Targets and results

| Target | Specification | Result | Run |
|---|---|---|---|
| Core clock | 850 MHz (1.176 ns), SS 0.63 V 100 C | slice WNS +2.9 ps, top WNS +9.4 ps after placement (estimated slice model at the top) | `slice_place_2`, `top_place_1` |
| Placed timing | within 5% of the period (-59 ps) | met at both levels | `slice_place_2`, `top_place_1` |
| Page decode, long-match page | 64 cycles | 64 | bench `long_match` |
| Line drain | at most 5 cycles | 5 (four lines completing together) | bench `drain` |
| Merged hit | at most 12 cycles | 12 (third of three hits in consecutive cycles) | bench `merged` |
| Slice size | about 24,000 cells | 20,901 logic cells at `MATCH_BYTES` = 16 | `slice_place_2` |
| Top size | about 16,000 cells | 24,388 logic cells | `top_place_1` |
| SLVT share | at most 25% of cells | 9.4% slice, 9.2% top (placement) | `slice_place_2`, `top_place_1` |
| Scan | chains of at most 500 flops | slice 10 x 317, top 25 x 464 (`clk`) and 1 x 85 (`ctl_clk`) | `slice_place_2`, `top_place_1` |
| Slice utilization | 48% | 47.5% | `slice_place_2` |
| Static IR drop | 1% slice, 2% top | not run | |
| Hold, DRC, LVS, antennas | clean | not run | |

The bench figures come from `make sim` (seed 1) on the committed RTL. The top's placed slack rests on a
timing model of the placed slice with a trial clock tree, so it is an estimate until the slice's routed
views exist.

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
