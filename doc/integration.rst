Rigaudon-DPE integration notes
==============================

``dpe_top`` is one demand-page decompression engine, delivered as a hard block, and the chip places it twice, once per
x8 host port. Each copy takes host reads and returns responses and frame writes on its east edge, fetches compressed
pages from the expander's memory on its west edge, and is set up by software through AXI4-Lite on its north edge. The
block is on ASAP7 and contains four hardened ``dpe_slice`` partitions and 35 SRAM macros. Its signals
use M1 to M7, and M8 and M9 carry its power grid only. The behaviour at the ports is given in the Rigaudon-DPE interface,
and these notes cover what the chip needs beyond it.


Pins
----

Signal pins stand on all four edges. The south edge holds only the scan ports of the south row's slices (chains 20 to
39), so that their chains do not cross the array. Each edge takes its port groups in the order of the data flow, spread
evenly between points 2 um from its corners. Within a row of the tables below, ports are in name order and
the bits of a bus ascend, so bit 0 is at the north end of the west and east edges and at the west end of the north
and south edges.
Positions are pin centres along the edge, in um from the die's south-west corner.

.. include:: integration_pins.rst



Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 16 20 64

   * - Port
     - Frequency
     - Use
   * - ``clk``
     - 850 MHz
     - core clock, also the scan clock in mode ``shift``
   * - ``ctl_clk``
     - 425 MHz
     - control clock from the same divider as ``clk``, rising edges aligned, also the scan clock in mode ``shift``

The two clocks are timed together as related clocks, with no offset between their rising edges at the pins. The
registers of the strobe transfer and the control side's copy of the core reset are single-cycle paths between the two
clocks, correct only while both pins see the same edge. The hand-off Liberty, written by ``write_timing_model``, holds
no arc between those registers, so a chip timing run on the hand-off views cannot check them. Both clocks should be
taken from one point of the chip's tree, and the chip checks these paths by flat timing with the hand-off netlist and
SPEF of both levels and its own clock arrivals at the two pins. Every port budget is measured against the mean clock
arrival at the block's registers, and the chip balances its tree against the insertion delay below.

Clock insertion delay
~~~~~~~~~~~~~~~~~~~~~

Each level's hand-off has a ``.latency`` file for every corner with the clock arrival at its registers, counted from the
level's own clock port. It is the late arrival of the rising edge, 5% late derate included, on the level's extracted
parasitics, with no source latency and no driver at the clock port. The top's file counts only the top's own 12,197
registers, on ``clk`` and ``ctl_clk`` together. A register inside a slice sees the top's arrival at that slice's ``clk``
pin plus the slice's own figure.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 12 12 14 24

   * - Level
     - Corner
     - Mean (ps)
     - Min (ps)
     - Max (ps)
     - Registers
     - Run
   * - ``dpe_slice``
     - SS
     - 208.0
     - 135.7
     - 237.5
     - 3,171
     - ``slice_record_2``
   * - ``dpe_slice``
     - TT
     - 152.8
     - 107.2
     - 179.4
     - 3,171
     - ``slice_record_2``
   * - ``dpe_slice``
     - FF
     - 121.9
     - 92.2
     - 147.9
     - 3,171
     - ``slice_record_2``
   * - ``dpe_top``
     - SS
     - 533.9
     - 493.4
     - 581.1
     - 12,197
     - ``clean_signoff_1``
   * - ``dpe_top``
     - TT
     - 387.5
     - 358.8
     - 419.2
     - 12,197
     - ``clean_signoff_1``
   * - ``dpe_top``
     - FF
     - 304.1
     - 276.0
     - 328.2
     - 12,197
     - ``clean_signoff_1``

The file also gives ``port_mean``, ``port_min`` and ``port_max``, the same arrival taken over the port registers
alone, that is the registers that a data port reaches in one stage (793 in the slice, 1,030 in the top). These are the
registers whose edge the level above must meet. The slice's port registers sit from 137.8 to 231.7 ps behind its
``clk`` pin at SS. The slice's views also give the range pin by pin (``dpe_slice_slow.ports``, written with the
latency file), and the top's tree hangs each slice pin where the pairs of registers across that slice's own pins leave
the most room within 58.8 ps (since ``top_grt_7``; until then on the middle of the whole range, 184.8 ps ahead of the
top's own registers, and until ``top_final_1`` on the 208.0 ps mean of all the slice's registers).

.. list-table::
   :header-rows: 1
   :widths: 16 12 18 18 18 18

   * - Level
     - Corner
     - ``port_mean`` (ps)
     - ``port_min`` (ps)
     - ``port_max`` (ps)
     - Run
   * - ``dpe_slice``
     - SS
     - 199.3
     - 137.8
     - 231.7
     - ``slice_record_2``
   * - ``dpe_slice``
     - TT
     - 147.2
     - 102.8
     - 175.7
     - ``slice_record_2``
   * - ``dpe_slice``
     - FF
     - 118.2
     - 83.9
     - 144.2
     - ``slice_record_2``
   * - ``dpe_top``
     - SS
     - 526.6
     - 500.7
     - 554.7
     - ``clean_signoff_1``
   * - ``dpe_top``
     - TT
     - 382.5
     - 359.8
     - 410.3
     - ``clean_signoff_1``
   * - ``dpe_top``
     - FF
     - 300.1
     - 276.0
     - 328.2
     - ``clean_signoff_1``

The port budgets do not count from these late figures. They count from sign-off's mean clock arrival, which is midway
between each register's early and late arrival, with the SDC's ``BUFx4_ASAP7_75t_R`` driving the clock port.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Level
     - Clock
     - SS (ps)
     - TT (ps)
     - FF (ps)
     - Run
   * - ``dpe_slice``
     - ``clk``
     - 218.0
     - 156.9
     - 123.4
     - ``slice_record_2``
   * - ``dpe_top``
     - ``clk``
     - 508.7
     - 368.8
     - 289.0
     - ``clean_signoff_1``
   * - ``dpe_top``
     - ``ctl_clk``
     - 513.3
     - 361.8
     - 274.7
     - ``clean_signoff_1``

The top's tree reaches the four slice pins at these arrivals (rising edge, with the driver at the ``clk`` port and the
OCV derates, from ``make handoff-check`` on the database of ``clean_signoff_1``):

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Pin
     - SS early / late (ps)
     - TT early / late (ps)
     - FF early / late (ps)
   * - ``u_slice0/clk``
     - 306.8 / 352.7
     - 225.5 / 258.4
     - 178.7 / 204.5
   * - ``u_slice1/clk``
     - 308.5 / 356.6
     - 225.4 / 259.7
     - 177.7 / 204.4
   * - ``u_slice2/clk``
     - 313.4 / 361.1
     - 229.2 / 263.1
     - 180.7 / 207.2
   * - ``u_slice3/clk``
     - 316.5 / 365.2
     - 231.5 / 266.2
     - 182.7 / 209.8

``rst_n`` resets the core and ``ctl_rst_n`` the control domain. Both are active low, asserted asynchronously and
released through a two-flop synchronizer in their own domain, so they need no timing relation to the clocks. ``rst_n``
must stay low for at least 6 ``clk`` cycles, the core ports' quiet limit, and ``ctl_rst_n`` for at least two ``ctl_clk``
cycles, each with its clock running. The core leaves reset only on a strobe from the control domain, so a core reset
that ends during the control domain's synchronized reset lasts until that reset ends. The port timing of both resets is given in the
Rigaudon-DPE interface, section Resets at the ports, and what each reset does alone in the Rigaudon-DPE specification,
section Resets.

A power-up sequence that works is this:

1. Hold ``rst_n`` and ``ctl_rst_n`` low, with ``scan_en`` low and both clocks running.
2. Release both resets, in either order or together.
3. Read ``STATUS`` until bit 0 is clear, then push frames to ``FREE_PUSH``. No host read is accepted until the free list
   holds a frame.

The memory and host partners on the west and east edges must be reset together with ``rst_n``, because a core reset drops
every page in flight with its outstanding requests and responses.


Scan
----

Scan is full, with one clock domain to a chain and chains of at most 500 flops. In mode ``shift`` both clock ports carry
the 100 MHz scan clock and ``scan_en`` is held high. ``scan_en`` also enables every clock gate, and in functional mode it
must be held low, with ``scan_in`` static.

.. list-table::
   :header-rows: 1
   :widths: 30 20 16 34

   * - Scan bits
     - Chains
     - Clock port
     - Flops per chain
   * - ``[10*s+9:10*s]``, ``s`` = 0 to 3
     - 10 in slice ``s``
     - ``clk``
     - 317 or 318
   * - ``[64:40]``
     - 25 in the top
     - ``clk``
     - 484 or 485
   * - ``[65]``
     - 1 in the top
     - ``ctl_clk``
     - 85

Bit ``n`` of ``scan_in`` feeds the chain that ends at bit ``n`` of ``scan_out``. Every scan flop has only an inverted
output, so the data inverts at each flop along a chain, and patterns must allow for it. The chain lengths are those of
the routed netlists of ``clean_signoff_1``, where ``make check-scan-slice`` and ``make
check-scan-top`` shift through all 66 chains. The stitcher sets them again at every placement.


Power
-----

The block has one supply, ``VDD``, with ground ``VSS``, and no power switching. Its own grid runs from the cell rails on
M1 and M2 to full-height straps on M9, which are the block's supply pins. The table gives the grid of ``clean_signoff_1``, the same as
``top_final_4``'s (run record ``top_pdn_1`` for how it was chosen).

.. list-table::
   :header-rows: 1
   :widths: 14 18 18 50

   * - Layer
     - Strap width (um)
     - Pitch (um)
     - Use
   * - M1, M2
     - 0.018
     - 0.54
     - cell rails
   * - M5
     - 0.12
     - 5.4
     - straps, also joined to the table macros' M4 rails
   * - M6
     - 0.288
     - 5.4
     - straps
   * - M7
     - 0.608
     - 5.4
     - straps, also joined to each slice's M6 strap pins
   * - M8
     - 2.0
     - 5.4
     - straps
   * - M9
     - 2.0
     - 5.4
     - supply pins, ``VDD`` and ``VSS`` straps alternating, full height

The block's IR drop is checked against an assumed bump grid on these straps, which ``make bump-grid``
(``flow/dpe_top/bumps.tcl``) generates from the grid into the sign-off configuration. Each rail has a bump every 32.4 um
across its straps and every 43.2 um along them. The ``VSS`` bumps stand halfway between the ``VDD`` ones across the
straps and 21.6 um north of them, so the two rails interleave with 27 um between the nearest bumps of opposite rails.
Each bump is a 16 um pad on the two or three straps of its own net that run under it, and feeds each of them at five
points along the pad: 50 ``VDD`` bumps (725 points) and 50 ``VSS`` bumps (750 points) on the grid of ``top_final_4``.
On that database sign-off read 1.598% on ``VDD`` (11.2 mV at ``u_slice3``) and 1.886% on ``VSS`` (13.2 mV at
``u_slice1``), against 2% (run record ``top_signoff_4``, the same as ``top_signoff_3``; ``top_bumps_1`` for how the grid
was chosen), and the same figures on the database of ``clean_signoff_1``.

The static IR-drop limit of 3% per rail is shared between the levels, 2% from the bumps to the slice pins and the top's
cells and 1% inside a slice. It counts from the bumps, so the drop in the chip's own package and bump grid is not part of
it. The chip must place bumps at these points, or feed every M9 strap at least as well. The macro power behind the
budget is 1.2 mW for each of the 32 window macros and 2.0 mW for each of the three 256-word macros.

The slice meets its share with 0.62% (``slice_record_2``), and the top meets its own with 1.886% on the worse rail.
Sign-off gives each slice one node, at the middle of its M6 strap pins, so about 10 mV of the top's figure at a slice
is the spread from that node into the M7 straps around it.


What the chip must provide
--------------------------

The chip must provide the following:

* ``clk`` and ``ctl_clk`` from one divider with their rising edges aligned, taken from one point of its tree and balanced
  against the insertion delay in Clocks and resets
* flat timing with the hand-off netlist and SPEF of both levels as the check of the paths between the two clocks (the
  strobe-transfer registers and the control side's copy of the core reset) under the chip's own clock arrivals
* ``rst_n`` low for at least 6 ``clk`` cycles, the core ports' quiet limit, and ``ctl_rst_n`` for at least two
  ``ctl_clk`` cycles, with both clocks running, and memory and host partners that are reset together with ``rst_n``
* ``scan_en`` low and ``scan_in`` static in functional mode
* bumps on the M9 straps as in Power, or a feed at least as good
* port timing within the budgets below, with drivers and loads no weaker than the ones modelled
* memory and host partners that keep the rules below

Port budgets
~~~~~~~~~~~~

Each budget is the largest input or output delay outside the block, against the mean clock arrival at the block's port
registers, and the smallest is 0 ns in every case. The chip's path from its launching register to an input pin, or from an
output pin to its capturing register, must take at most the budget and no less than 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 44 14 14 14 14

   * - Ports
     - Edge
     - Clock
     - Mode ``func``
     - Mode ``shift``
   * - ``cpg_req_*``, ``cpg_rd_*``
     - west
     - ``clk``
     - 530 ps
     - 4 ns
   * - ``hreq_*``, ``hrsp_*``, ``fw_*``
     - east
     - ``clk``
     - 470 ps
     - 4 ns
   * - ``axil_*``
     - north
     - ``ctl_clk``
     - 1,180 ps
     - 4 ns
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - north
     - ``clk``
     - 235 ps, held static
     - 4 ns

The reset pins have no budget. Inside the block their wire to the first synchronizer stage is bounded to one ``clk``
period. Every input is modelled as driven by a ``BUFx4_ASAP7_75t_R``, and every output as loading 5 fF, so the chip
must buffer next to the pins where its drive is weaker or its load larger.

In the hand-off SDC each budget is a plain number of picoseconds against one named register clock pin of the block
(``-reference_pin``), the register whose arrival is nearest the mean at all three corners. Its arrival is within 0.4 ps
of the register that sign-off picks at each corner alone in the slice, and within 1.73 ps in the top (see Hand-off).

Memory and host partners
~~~~~~~~~~~~~~~~~~~~~~~~

The partners on the west and east edges must keep to the Rigaudon-DPE interface, sections Transfers, Host reads and
responses, Compressed-page requests and read data, and Frame writes. The points that the chip's logic must take care of
are these:

* Every channel is valid/ready, and a valid offer holds with its payload unchanged until it is taken.
* Memory returns min(``cpg_req_count``, beats left in the sub-block) beats for each request, in order, each tagged with the
  request's slot and sub-block, with ``cpg_rd_last`` and the byte count on the sub-block's last beat. Beats of different
  requests may interleave, and memory must never send a beat that was not asked for.
* A beat with a memory read error is sent with ``cpg_rd_err`` set, not dropped.
* The host keeps the tags of its outstanding reads distinct and takes responses in any order. A response with
  ``hrsp_retry`` set means that the page is already in its frame, and the read must be sent there.
* The expander takes exactly 64 frame writes per page, in any order, and owns the frame after ``fw_last``.
* Software keeps the free list filled, since the engine never returns a frame to it.

The engine needs no particular memory latency. Every request asks for one beat, since ``cpg_req_count`` is always 1, and
the testbench's memory model offers that beat a set number of cycles after it takes the request. The runs use 1 to 120
cycles:

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Run
     - Latency (cycles)
     - Why
   * - ``workload``
     - 6 to 14
     - sustained traffic, the activity behind the power figures
   * - ``long_match``, ``literal_page``
     - 100
     - the 64-cycle decode of a long-match page holds behind a slow memory, because both halves of a page are asked
       for at its start
   * - ``merged``, ``drain``
     - 4 to 8, 20
     - latency figures, which count from the window write and the accepted read, not from memory
   * - ``backpressure``
     - 2 to 30
     - random stalls on every port
   * - other runs
     - 4 to 60, and single beats at 1 to 16 (``cases``) and 120 (``errors``)
     - cases, errors, resets, resources and AXI4-Lite, with single beats timed for a decode or fetch case

A page made mostly of literals waits a memory round trip for every beat in each slice, so a page of incompressible
sub-blocks takes 245 cycles per slice at a latency of 6 cycles (Rigaudon-DPE specification, section Sizing parameter and
throughput) and longer behind a slower memory. The workload's throughput was measured at 6 to 14 cycles, and a slower
memory lowers it for every page that is not made of long matches.


Hand-off
--------

Both levels are handed off, the slice because the top's netlist instantiates it four times. ``make handoff``, run after
the views of both levels (``make views``), fills ``build/handoff/dpe_slice`` and then ``build/handoff/dpe_top`` from
each level's final database. It rebuilds no stage of the flow, and it stops when a level's views are older than its
database or carry another SPEF than the database's own.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - File (``LEVEL`` = ``dpe_slice`` or ``dpe_top``)
     - Contents
   * - ``LEVEL.gds``
     - layout; the top's has the four slices merged
   * - ``LEVEL.lef``
     - abstract, with the pins and the obstructions of every routed layer
   * - ``LEVEL_slow.lib``, ``LEVEL_typical.lib``, ``LEVEL_fast.lib``
     - timing models at SS (0.63 V, 100 C), TT (0.70 V, 25 C) and FF (0.77 V, 0 C)
   * - ``LEVEL.v``
     - gate netlist, without taps and fill
   * - ``LEVEL_slow.spef``, ``LEVEL_typical.spef``, ``LEVEL_fast.spef``
     - parasitics of the routed level; ASAP7 has one set of extraction rules, so the three are the same extraction
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - constraints of each mode, which read on their own
   * - ``LEVEL_slow.latency``, ``LEVEL_typical.latency``, ``LEVEL_fast.latency``
     - clock insertion delay (see Clocks and resets)
   * - ``LEVEL.source``
     - SHA-256 of the final database that the folder comes from
   * - ``LEVEL.sha256``
     - SHA-256 of every other file, for ``sha256sum -c``

The kit has no layout of the SRAM macros (``fakeregfile_64x64``, ``fakeram7_256x34`` and ``fakeram7_256x32``), so
their cells in the GDS are empty, and their Liberty and LEF come from the kit. They have only a typical timing view,
which the SDC derates by 10% at every corner, so every path through them is an estimate.

Reading a level
~~~~~~~~~~~~~~~

A level reads in a bare ``sta`` with its own files and the kit's. This is the top at SS in functional mode:

.. code-block:: tcl

   foreach vt {RVT LVT SLVT} {
     foreach group [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                         OA_${vt}_SS_nldm_211120.lib.gz SIMPLE_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib] {
       read_liberty $asap7/lib/NLDM/asap7sc7p5t_$group
     }
   }
   read_liberty $asap7/lib/NLDM/fakeram7_256x34.lib
   read_liberty $asap7/lib/NLDM/fakeram7_256x32.lib
   read_liberty build/handoff/dpe_slice/dpe_slice_slow.lib
   read_verilog build/handoff/dpe_top/dpe_top.v
   link_design dpe_top
   read_sdc build/handoff/dpe_top/dpe_top.func.sdc
   read_spef build/handoff/dpe_top/dpe_top_slow.spef
   report_checks

Here ``$asap7`` is the kit's platform folder (our build reads its copy in ``build/platform/asap7``, without the withdrawn
register file), and TT and FF take the ``TT`` and ``FF`` files. The SDC goes in before the SPEF, since a load that is
set after the SPEF is not timed right until the SPEF is read again (sign-off command's help, section timing). The slice
reads the same way with ``fakeregfile_64x64.lib`` as its only macro.

Constraints
~~~~~~~~~~~

Each mode's SDC is the mode's own constraints as sign-off reads them, written back with ``write_sdc``. The writer
(``flow/scripts/handoff_sdc.tcl``) loads the routed database with all three corners and their parasitics, sets the
mode's variables from ``signoff/LEVEL.toml`` (``SCAN_EN_CASE`` = 0 in ``func``), marks the clock tree as built and reads
the mode's SDC. Clocks are therefore propagated, nothing is sourced, and every budget is a number, like this input of the
top:

.. code-block:: tcl

   set_input_delay 530.0000 -clock [get_clocks {clk}] -max -add_delay \
     -reference_pin [get_pins {u_collect/may_complete[1]$_SDFF_PP0_/CLK}] [get_ports {cpg_rd_data[0]}]

The mean clock arrival that the budgets count from becomes the register clock pin nearest that mean at all three
corners. Sign-off picks its register at each corner alone, and two registers equally near the mean can still differ by a
picosecond or two in their late or early arrival, which moves every port path by as much.

The writer records every constraint as the mode's SDC sets it and holds the written file to that list, one entry for
each constraint on each object, with the same options and values. ``make handoff`` fails on any difference. These are
the entries of the build from ``slice_record_2`` and ``top_final_4``, each written file holding all of them:

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Command
     - ``dpe_slice``
     - ``dpe_top``
     - Covers
   * - ``create_clock``
     - 1
     - 2
     - clocks
   * - ``set_clock_uncertainty``
     - 2
     - 4
     - setup and hold uncertainty
   * - ``set_propagated_clock``
     - 1
     - 2
     - clock latency from the tree
   * - ``set_input_delay``, ``set_output_delay``
     - 320, 300
     - 1,450, 2,550
     - port budgets, minimum and maximum
   * - ``set_case_analysis``
     - 1 (``func``), 3,171 (``shift``)
     - 1 (``func``), 12,197 (``shift``)
     - ``scan_en``, at the port in ``func`` and at each scan flop's ``SE`` pin in ``shift``
   * - ``set_max_delay``, ``set_false_path``
     - 0
     - 1, 1
     - reset inputs
   * - ``set_timing_derate``
     - 8
     - 14
     - OCV, and the macros' 10%, once for each corner's copy of their library
   * - ``set_driving_cell``, ``set_load``
     - 161, 150
     - 729, 1,275
     - drivers and loads

Check
~~~~~

``make handoff-check`` reads every level, mode and corner in a fresh ``sta`` session (``scripts/handoff_check.tcl``)
that loads only the hand-off's netlist, Liberty, SPEF and SDC, the kit's cells and macros, and, for the top, the slice's
hand-off models. A session fails when the SDC holds anything but plain SDC commands on literal objects, when a step
prints a warning or an error, when a loaded driver has no parasitics, when ``check_setup`` finds an unconstrained
endpoint, a register without a clock or a loop, or when its worst setup or hold slack is more than 1 ps from sign-off's
figure for the same mode and corner. The figure comes from ``build/signoff/LEVEL/report.json``, and the session first
checks that sign-off read the same database and, for the top, the same slice models. Where sign-off's reference register
differs from the SDC's, the difference in their arrival is allowed on top of the 1 ps. An endpoint that ``check_setup``
lists but that a ``set_max_delay`` bounds (the first stage of each reset synchronizer) counts as constrained.

``make handoff-check-faults`` damages a copy of the slice's hand-off twice and expects the check to fail each time, for
the reason given. On the slice's hand-off of ``slice_record_2`` both were caught: an SDC that sources a file failed
with ``SDC line 1 is not plain SDC (command source)``, and a missing SPEF with ``dpe_slice_slow.spef is missing``.

On the databases of ``slice_record_2`` and ``top_final_2``, with the shift mode's scan enable held at the scan flops,
``make handoff`` and ``make handoff-check`` passed all twelve sessions: no unconstrained endpoint, no loaded driver
without parasitics and no warning in any, and every worst setup and hold within the allowed distance of sign-off's
figure from the partial run ``top_signoff_2`` (top setup at SS -20.5 ps in both). That includes the six shift sessions,
which failed before the change.

The results below are from ``make handoff`` and ``make handoff-check`` on the databases of the clean-checkout run
``clean_signoff_1`` (the slice's netlist and views the same as ``slice_record_2``'s), against sign-off's figures of that
run. Slack is in ps. Every session passes, with no unconstrained endpoint, no loaded driver without parasitics and no
warning. (The same check on ``slice_record_2`` and ``top_final_4`` passed too, where the top's setup at SS was
sign-off's own miss of -22.1 ps, reproduced by the hand-off.)

.. list-table::
   :header-rows: 1
   :widths: 12 9 7 11 11 11 11 11 17

   * - Level
     - Mode
     - Corner
     - Setup
     - Sign-off setup
     - Hold
     - Sign-off hold
     - Unconstrained endpoints
     - Verdict
   * - ``dpe_slice``
     - ``func``
     - SS
     - +7.9
     - +8.1
     - +19.9
     - +19.6
     - 0
     - pass
   * - ``dpe_slice``
     - ``func``
     - TT
     - +172.3
     - +172.3
     - +15.7
     - +15.7
     - 0
     - pass
   * - ``dpe_slice``
     - ``func``
     - FF
     - +247.0
     - +246.7
     - +4.5
     - +4.5
     - 0
     - pass
   * - ``dpe_slice``
     - ``shift``
     - SS
     - +4,651.7
     - +4,651.9
     - +19.9
     - +19.6
     - 0
     - pass
   * - ``dpe_slice``
     - ``shift``
     - TT
     - +4,918.3
     - +4,918.3
     - +15.7
     - +15.7
     - 0
     - pass
   * - ``dpe_slice``
     - ``shift``
     - FF
     - +5,077.8
     - +5,077.5
     - +4.5
     - +4.5
     - 0
     - pass
   * - ``dpe_top``
     - ``func``
     - SS
     - +11.8
     - +11.8
     - +26.9
     - +27.2
     - 0
     - pass
   * - ``dpe_top``
     - ``func``
     - TT
     - +145.4
     - +145.4
     - +25.1
     - +25.0
     - 0
     - pass
   * - ``dpe_top``
     - ``func``
     - FF
     - +213.9
     - +213.9
     - +12.7
     - +12.7
     - 0
     - pass
   * - ``dpe_top``
     - ``shift``
     - SS
     - +549.7
     - +549.7
     - +26.9
     - +27.2
     - 0
     - pass
   * - ``dpe_top``
     - ``shift``
     - TT
     - +1,109.9
     - +1,109.9
     - +25.1
     - +25.0
     - 0
     - pass
   * - ``dpe_top``
     - ``shift``
     - FF
     - +1,125.2
     - +1,125.2
     - +12.7
     - +12.7
     - 0
     - pass

Known weaknesses
~~~~~~~~~~~~~~~~

Until commit ``7059efb`` the shift mode held ``scan_en`` at 1 at the port, and OpenSTA stopped the rising clock at
every clock gate: ``scan_en`` drives the test pin of each ``ICGx*`` gate, the gate's output is a state-table function in
the kit's Liberty, and ``report_disabled_edges`` listed its ``CLK`` to ``GCLK`` arc as disabled by the constant. Registers
behind a gate then had no rising clock edge (4,321 of the slice's 5,606 unconstrained endpoints and 9,165 of the top's
10,312 in the hand-off of ``slice_signoff_3`` and ``top_final_1``), and the scan links between them were not timed.
Sign-off's own shift figures did not show it. The mode's SDC now holds the scan enable at 1 on the ``SE`` pins of the
scan flops only, and the gates' test pins are timed as data; on a netlist without scan flops, such as the synthesized
top that the early check reads, it still holds the port. On the slice's hand-off of ``slice_record_2`` the three shift
sessions then pass with no unconstrained endpoint, and sign-off's timing checks pass with it, with 325 more timed
endpoints, one for each clock gate's test pin.

The flow's own final figures at SS, +0.8 ps for the slice and +3.6 ps for the top (``reports/final.rpt``), are not what
the check compares with. The flow's final stage and its views session read the SDC before the SPEF, so
``at_mean_arrival`` picks its reference register on delays estimated before extraction. In the slice the launch of the
worst path hangs on a register at 244.3 ps late arrival in ``final.rpt`` and at 237.2 ps in the hand-off, which is the
7.1 ps between +0.8 and +7.9 ps. The views' own ``LEVEL.sdc`` was written the same way, and the hand-off SDC replaces
it.

The top's hand-off reads the slice's hand-off models. When the slice is rebuilt and the top is not, the two no longer
match, and the check then fails on the top with ``timed the dpe_slice with another model``. The check also fails while
sign-off has not run on the database that the hand-off comes from, because it has no figure to compare with.
