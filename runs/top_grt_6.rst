Top from the floorplan to global route, with the fixes from top_final_2
======================================================================

``make top-grt`` from the floorplan stage at 8 threads, on the slice's views of ``slice_record_2``. Every fix below
comes from a report of ``top_final_2`` or ``top_signoff_2``:

- a 4.32 um routing channel between the eastern slices and the tables' column, with no rows in it (the 0.432 um row
  slivers that the halos left are taken out with their taps), for the M6 short of ``top_final_2``;
- after the tree's gates are split, every gate enable net with more than 8 gate copies is split by location into
  groups of at most 8 within 30 um, each behind a BUFx4 at its centre (478 buffers), for the collector's enables;
- the last buffer of each delay chain ahead of ungated registers is copied until no copy drives more than 12
  registers within 24 um (41 copies), for the clock slew of ``top_signoff_2``;
- every gate copy whose registers' mean arrival is more than 20 ps before the target gets one or two BUFx4 ahead of
  its clock pin (221 buffers at 176 copies), for the fetch buffers that stood 114 ps before the slice registers they
  feed;
- after the buffers at slice inputs are made, ``repair_design`` runs again on the global route's parasitics, since
  the slice's Liberty view states no slew limit at its inputs and the nets into them had never been repaired.

Figures
-------

From ``build/dpe_top/cts.log``, ``grt.log`` and ``reports/``:

=======================================  ======================================  ======================================
Figure                                   ``top_grt_5``                           this run
=======================================  ======================================  ======================================
Die                                      322.704 x 231.120 um, 74,583 um2        324.864 x 231.120 um, 75,083 um2
Clock gate copies                        1,081                                   1,183
Registers, gated / ungated (SS, tree)    569.2 / 517.8 ps                        568.1 / 517.6 ps
After the tree's repair (SS / FF)        setup -58.0 ps (49), hold +24.5 /      setup -41.8 ps (28), hold +21.6 /
                                         +12.7 ps                                +11.4 ps
Global route                             959,473 um, no overflow                 910,197 um, no overflow
Before global-route repair, setup SS     -549.6 ps (1,755)                       -470.0 ps (1,442)
Slew repair at global route              721 buffers                             618 buffers, then 227 in 143 nets
                                                                                 after the slice input buffers
After global-route repair, setup SS      -12.6 ps (1)                            -15.1 ps (27, TNS -132.2)
After global-route repair, hold          +33.3 (SS) / +15.8 ps (FF)              +36.9 (SS) / +16.2 ps (FF)
Hold buffers                             (not recorded)                          3,964, all endpoints within 25 ps
Slew misses at global route              (worst 790 ps at a slice input buffer)  25, worst 425 ps
Cells after global-route repair          64,382, 7.5% SLVT                       65,263, 7.0% SLVT
Utilization of the rows                  39.4%                                   39.3%
=======================================  ======================================  ======================================

The tree stage took 25 minutes and global route 108, of which hold repair took about 75: it found 8,786 endpoints
under its 25 ps margin and, unlike ``top_grt_5``, brought all of them within it.

What is left
------------

The worst setup path is still a collector gate enable, ``u_collect/g_quarter[0].u_write_gate/u_cell_split16/ENA``
at -15.1 ps. The slice's ``out_chunk[1]`` leaves ``u_slice0`` 439.5 ps after its clock pin, three placement buffers
take 240 ps across the die to the east strip, and the enable tree then spends 227 ps from the last gate of the enable
logic to the gate, through a BUFx24, a BUFx16f repeater and the new group buffer (a BUFx12f after sizing). The gate
wants 51.4 ps of enable setup now, against 81 ps with the 180 ps enable slew of ``top_final_2``. So splitting the enables
lowered the setup time and the slew, but the distance from the north-west slice to the collector's gates stays.

The 25 slew misses at global route are on nets that repair_timing reworked after ``repair_design``: the worst are the
``line_held`` and ``merged_held`` data inputs of ``u_slice0``'s chunk 0 to 3 registers on bit 50 (425 ps) and one slice
input buffer's input (392 ps). The ECO's slew rounds take the rest on the routed database.

Detailed routing was started from this database: no overflow, and setup 15 ps short on 27 endpoints, which the routed
top's ECO has met before.
