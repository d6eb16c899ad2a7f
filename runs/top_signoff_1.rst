First full sign-off of the routed top
=====================================

``signoff run signoff/dpe_top.toml --out build/signoff/dpe_top -j 8`` under a 24 GB memory cap, every group, on
the routed top of run ``top_final_1`` with the slice's views of ``slice_signoff_3``. It took 66 minutes, most of
it in the deck (157 of the die's 782 windows). The verdict was SIGNOFF FAIL::

  PASS  lock, design, size, bench (16 runs), coverage, mutants, gatesim, equiv, placement, macros, grid, routing,
        power, lvs, drc, corners, parasitics, sdc, constrained, exceptions, levels, goals, faults
  FAIL  structure    4 constant outputs (cpg_req_count) and 2 unread inputs (cpg_rd_slot) not listed
  FAIL  crossings    the shift-mode entry for the reset pins matched nothing: shift is not searched
  FAIL  rtl          9 RTL registers without a partner, all registers that synthesis replaced by constants
  FAIL  slack        setup/func/SS, hold/func/FF, hold/shift/FF
  FAIL  electrical   slew in both modes at SS, TT and FF
  FAIL  clocks       slew/func/TT, slew/shift/TT
  FAIL  ir           drop/VDD, drop/VSS
  ERROR record       no row for dpe_top in runs/signoff.csv

Structure, crossings and rtl are configuration, not design: the two ``[[allow]]`` entries and the
``[[retimed]]`` entry now in ``signoff/dpe_top.toml`` state why, as the interface specifies (section
Compressed-page requests and read data), and the shift-mode crossing entry is gone. Partial runs on the same
databases then passed each of the three (``--only structure``: 7 of 7; ``--only crossings``: 4 of 4;
``--only rtl``: 7 of 7, with 557 of 37,103 compare points on 20,000 random cycles). The other misses stand in
``signoff/pending``.

==============================  ===========================================================
Figure                          this run
==============================  ===========================================================
Setup WNS, func                 -18.4 ps (SS, 31 of 24,988 endpoints, TNS -189.8 ps),
                                +114.2 ps (TT), +181.3 ps (FF)
Hold WNS, func and shift        +19.0 ps (SS), +4.4 ps (TT), -4.9 ps (FF, 7 endpoints)
Setup WNS, shift                +1,111.6 ps (SS; the reset synchronisers' max_delay paths)
Slew (Liberty 0.32 ns)          181 pins at SS up to 0.4127 ns, 23 at TT, 18 at FF
Clock slew (TT)                 118.97 ps on 20 of 11,664 clock pins, against 60 ps
Clock latency / skew            478.9 ps / 97.0 ps; port skew 54.2 ps
IR drop                         VDD 6.70% (46.9 mV), VSS 6.45% (45.1 mV), against 2%
Power at the workload (TT)      240.0 mW, of which 228.4 mW in the slices and tables
DRC                             0 judged markers; 95,697 markers in 18 rules that stock blocks
                                break too
LVS                             passes (7 of 7)
Router violations               0
Cells                           49,951 placed at the top (36,116 logic, 11,664 registers);
                                144,904 with the four slices
Die, utilization (signoff)      338.256 x 223.020 um (75,438 um2), 72.0%
Wire                            739,369 um
Lines / branches covered        98.4% / 97.9%
Mutants caught                  100% (control 100%)
==============================  ===========================================================

Setup: the failing endpoints are clock-gate enables of the fetch's read-data buffers, reached from the west
edge's ``cpg_rd_sub`` and ``cpg_rd_valid``. The flow's own extraction after the ECO read +3.6 ps there; the
slow slews that the detailed routes left on the fetch's nets cost the rest.

Hold: the seven endpoints are scan links between neighbouring read-data flops of fetch buffer 6 (QN to SI),
which the ECO does not repair.

IR drop peaks inside the slices (u_slice0 and u_slice2, at 83 um from the west edge), which draw 53.8 mW each and
take their supply from the top's straps only at their M6 pins; the slice's own drop on its straps was 0.63%.
