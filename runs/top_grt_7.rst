Top tree and global route again, with the fixes from top_signoff_3 and flat timing
=================================================================================

``make top-route`` from the tree stage at 8 threads, on the placed top of ``top_grt_6`` and the slice's views of
``slice_record_2`` (the slice's views were written again with a per-pin file beside them; the library, LEF and
latency files came out byte for byte the same). Every change below comes from a report of ``top_signoff_3``, of
flat timing on ``top_final_3`` or of ``top_grt_6``'s tree database:

- each strip of registers is cut in two at the crossing's line and each half gets a tap of its own (8 taps and 31
  trunk buffers, against 4 and 14): with one tap a strip, the builder fed the collector's quarter-3 response gate
  at the north strip's east end from x 100 um, the 16 registers behind sign-off's port skew (60.7 ps at SS);
- a strip's delay buffer that overshoots the latest strip by more than the strip was short is taken out again;
- the split delay buffer keeps its first group and moves to its centre (committed after ``top_final_3``), for the
  clock slew of ``top_signoff_3`` (75.3 ps at TT on one pin);
- every gate copy whose registers' mean arrival is more than 20 ps after the target is fed from a BUFx4 on the tree
  net that best gives the target, and put back where that helps by less than 5 ps: at ``top_grt_6``'s tree stage
  the fetch buffer-2 copy behind flat timing's worst pair (95.4 ps) came 150 ps after the mean;
- the slice's views now give, for each data pin, the earliest and latest register behind it (``dpe_slice_*.ports``,
  written by ``views.tcl``). Each slice clock pin is hung where the register pairs across its own pins leave the
  most room, not on the middle of the slice's whole port range; then each top register across a slice pin that
  is early for its window gets a BUFx4 chain of its own (the credit returns and the core reset stood 65 to 90 ps
  apart at SS in flat timing of ``top_final_3``).

Figures
-------

From ``build/dpe_top/cts.log``, ``grt.log`` and ``reports/``:

=======================================  ======================================  ======================================
Figure                                   ``top_grt_6``                           this run
=======================================  ======================================  ======================================
Taps, trunk buffers                      4, 14                                   8, 31
Strip delay buffers                      5                                       11
Registers, gated / ungated (SS, tree)    568.1 / 517.6 ps                        547.9 / 521.0 ps
Late gate copies fed earlier             (no step)                               41 of 43, 20 still over 20 ps late
Slice pins, wanted / hung (SS, tree)     363.1 at the port range's middle        369.1 / 357.7, 368.9 / 383.1,
                                                                                 366.7 / 379.0, 363.4 / 346.8 ps
Top registers across slice pins          (not measured)                          9,189: 201 early moved on 41 buffers,
                                                                                 25 late; 84 outside their window
                                                                                 after, by up to 32.6 ps
Before the tree's repair, setup SS       -627.1 ps (1,593)                       -625.5 ps (1,394)
After the tree's repair (SS / FF)        setup -41.8 ps (28), hold +21.6 /      setup -87.4 ps (564), hold +26.8 /
                                         +11.4 ps                                +13.1 ps; 7,225 hold buffers
Global route                             910,197 um, no overflow                 906,030 um, no overflow
Before global-route repair, setup SS     -470.0 ps (1,442)                       -437.5 ps (1,552)
Slew repair at global route              618 buffers, then 227 in 143 nets       606 buffers in 353 nets, then 215
                                         after the slice input buffers           in 137 nets after 476 slice input
                                                                                 buffers
After global-route repair, setup SS      -15.1 ps (27, TNS -132.2)               +9.7 ps
After global-route repair, hold          +36.9 (SS) / +16.2 ps (FF)              +47.5 (SS) / +23.7 ps (FF)
Hold buffers at global route             3,964                                   7,947
Cells after global-route repair          65,263, 7.0% SLVT                       63,540, 7.0% SLVT
Utilization of the rows                  39.3%                                   38.8%
=======================================  ======================================  ======================================

The tree stage took 12 minutes and global route 58 (``top_grt_6``: 25 and 108).

Reading
-------

The tree's repair ended 87.4 ps short at SS, on the collector's line-gate enables of slice 0's chunk 1: the path
leaves ``u_slice0/out_chunk[1]`` 435 ps after the slice's clock pin, crosses the die through four placement buffers,
and an AND3x2 then drives 13 loads (69 fF) with 372 ps of slew into the gate-enable buffer. Global route's slew
repair took that slew out, and setup came to +9.7 ps there, against -15.1 in ``top_grt_6``, so routing was started
from this database.

Hold repair made twice the buffers of ``top_grt_6`` at both stages. The scan links are timed in the flow (scan_en
is left free), and the registers that the tree now moves by a buffer of their own (early registers across slice
pins, late gates fed earlier) stand a buffer's delay from their scan neighbours. The cell count still fell by
1,700, since the slew and setup repairs made fewer buffers.

The slice pins came within 12 to 17 ps of the arrival wanted, the tolerance of the shared step that hangs them
(``hang_on_tree`` stops within 15 ps), while the room that the pairs leave is about 0 ps either side: so after the
top registers were moved, 84 of 9,189 still stood outside their windows at the tree stage. Flat timing on the
routed top gives the figure that counts.
