Window rebank
=============

Each slice keeps its 4 KB history window in eight ``fakeregfile_64x64`` two-port macros, interleaved by 8-byte word.
``dpe_window`` places them as ``g_bank[0]`` to ``g_bank[7]``, each a ``dpe_wbank`` wrapper named ``u_bank``. The window
was planned on four ``fakeregfile_128x64`` macros with the same interleave, but the memory release withdraws the 128x64
macro from the kit. The eight smaller banks hold the same 4 KB, keep the one-cycle read, and make a 64-byte line exactly
one row.


Address map
-----------

The window byte address within a slice is ``{slot[1:0], half, offset[8:0]}``, 12 bits for 4 KB. Its bits [11:3] are the
8-byte word.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Four 128x64 banks (withdrawn)
     - Eight 64x64 banks (built)
   * - bank
     - word[1:0]
     - word[2:0]
   * - row
     - word[8:2], 128 rows
     - word[8:3] = ``{slot, half, line[2:0]}``, 64 rows
   * - one 64-byte line
     - two rows in each of four banks
     - one row across all eight banks

Bank ``b`` therefore holds bytes ``8b`` to ``8b+7`` of every line. Every user of the window forms the row the same way.
The copy engine's reads and writes use ``{tag, line}``, where its tag is the sub-block's ``{slot, half}``, and a
merged-line read uses ``{hit_slot, hit_half, hit_line}``.


Bank ports
----------

Each bank has one read port and one write port, both on ``clk``. The write port takes a 64-bit bit mask, which
``dpe_window`` expands from one bit per byte.

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Port
     - Used by
     - Access
   * - read
     - copy engine
     - the banks of a 16-byte source span, each at its own row, issued from stage 1 when the span's offset is 64 or
       more (shorter offsets are served by the 64-byte history register)
   * - read
     - merged-line read
     - all eight banks at one row, which returns the whole line
   * - write
     - copy engine only
     - one output word of up to 16 bytes, one cycle after stage 3, with its data taken from the history register and
       a byte mask per bank

A 16-byte span at byte ``b`` covers words ``floor(b/8)`` to ``floor((b+15)/8)``. That is two banks when ``b`` is a
multiple of 8 and three otherwise. Consecutive words sit in consecutive banks (modulo eight), so the banks of one span
are distinct and each bank sees at most one row per cycle. Banks below the span's first bank read the next row. For
example, bytes 61 to 76 lie in words 7, 8 and 9, which are bank 7 at row 0 and banks 0 and 1 at row 1. A written word
touches at most three banks in the same way.


Read latency
------------

Both kinds of read take one cycle from the address to registered data, as with the 128x64 banks. Both macros have a
218 ps clock-to-output in their library views, so the rebank changes only the select behind them.

For a copy-engine read the macros register the rows at the end of stage 1. In stage 2 each lane picks its byte from the
bank outputs and the byte is registered at the end of that cycle. The copy engine keeps every byte in lane (position
mod 16), so lane ``u`` always takes byte ``u mod 8`` of a word from bank ``{group, u[3]}``, where the 2-bit group comes
from the span's position. With eight banks a lane chooses among four banks, where with four banks it chose between two.
That adds one two-input select level between the macro outputs and the register. The kit's SS RVT library
(``asap7sc7p5t_AO_RVT_SS_nldm_211120``) gives about 50 ps for it, read from the ``AO22x1`` table at a 20 ps input slew
and a 2.88 fF load (48.9 ps rising, 53.2 ps falling). Twice as many read-data bits (512 instead of 256) reach the
select. The window read path, extra level included, stays within its
budget in the Rigaudon-DPE specification, section Timing budget.

A merged-line read needs no select, because a row comes out of the eight banks in byte order. The macro outputs go
straight into the drain's 64-byte merged-line register in the cycle after the read.

The slice floorplan places the banks in four pairs along the inner edge, each pair facing a gap that holds its part of
the select, to keep that wiring short.


Where reads and writes meet on a bank
-------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 32 50 18

   * - Case
     - Outcome as built
     - Bench case
   * - Merged-line read and a decode write on one bank in the same cycle
     - Both take effect in that cycle, one on each port, with no arbitration. They are never on the same row. The merged
       row is a line whose last byte has already been written, and no decode write touches that row again until the
       slot has retired, which waits for every merged read of the slot to be answered. The read returns the completed
       line.
     - ``merged``, ``race``, ``workload``
   * - Merged-line read and a copy-engine read in the same cycle
     - The merged read takes the read port of all eight banks. The copy engine keeps its word in stage 1 for that cycle
       and issues its read again in the next one.
     - ``merged``, ``race``, ``workload``
   * - Merged-line read while the copy engine's stage 2 is held with a window read
     - The merged read waits, because the held word still needs the bank outputs, and it is granted in the first cycle
       in which the copy engine advances.
     - ``workload``, ``resources``
   * - Copy-engine read and a decode write on one bank and row in the same cycle
     - Both take effect. The read never needs a byte that is being written, because the read reaches back 64 bytes or
       more and the words between it and the write hold at most 48 bytes. It can still read the 8-byte word whose other
       bytes are being written under the mask.
     - ``workload``, ``cases``, ``core_reset`` and others

The window never serves two merged-line reads at once, since the top keeps at most one outstanding per slice.

The window relies on two properties of the macro that its library view does not state, and which the project's
simulation model of ``fakeregfile_64x64`` provides. A read of a row that is written in the same cycle must return the
bits that are not being written unchanged (the last row of the table). A bank must also hold its read data while its
read enable is low, because a held stage 2 goes on using the outputs of its last read. The kit's own behavioural model
of the macro is a single-port model with other pins, and it drives unknown data when the macro is not enabled, so it
cannot stand in for the project's model.

The bench cases above are runs of the top-level testbench (``make sim RUN=name``). Which of them reach each case was
found by simulating all thirteen runs at seed 1 with a monitor on the window ports, which is not part of the testbench,
and counting the cycles in which the case occurs. A merged read and a decode write were never on the same row.


Build step
----------

The flows never use the installed platform directly. A build step (``flow/make_platform.sh``) makes a run-time copy of
``$FLOW_HOME/platforms/asap7`` under ``build/``, deletes every view of ``fakeregfile_128x64`` from the copy, and fails if
any other file in the copy still names the macro. Synthesis and the later stages point at that copy, so a netlist that
still names ``fakeregfile_128x64`` fails to link instead of passing quietly.


Macro count and area
--------------------

The sizes are those of the macros' LEF views in the installed kit.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * -
     - ``fakeregfile_128x64``
     - ``fakeregfile_64x64``
   * - size
     - 8.36 x 33.6 um
     - 8.36 x 28 um
   * - area of one macro
     - 280.9 um²
     - 234.1 um²
   * - per slice
     - 4 macros, 1,123.6 um²
     - 8 macros, 1,872.6 um²
   * - engine, windows only
     - 16 macros, 4,494.3 um²
     - 32 macros, 7,490.6 um²
   * - engine, all macros
     - 19
     - 35

Halving the depth does not halve the macro, so the window area grows by 749.1 um² per slice (two thirds) and by
2,996.2 um² over the engine. On the slice outline of 129.82 x 85.32 um (11,075.9 um², Rigaudon-DPE specification,
section Floorplan) the eight banks take 16.9% of the area, where four 128x64 banks would take 10.1%. The slice outline
is derived with the eight banks and their halos.
