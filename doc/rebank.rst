Window rebank
=============

Each slice's 4 KB history window is built from eight ``fakeregfile_64x64`` two-port macros, interleaved by 8-byte word.
It was planned on four ``fakeregfile_128x64`` macros with the same interleave, but the memory release withdraws the
128x64 macro from the kit. The eight smaller banks hold the same 4 KB, keep the one-cycle read, and make a 64-byte line
exactly one row.


Address map
-----------

The window byte address within a slice is ``{slot[1:0], half, offset[8:0]}``, 12 bits for 4 KB. Its bits [11:3] are the
8-byte word.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Field
     - Four 128x64 banks (withdrawn)
     - Eight 64x64 banks
   * - bank
     - word[1:0]
     - word[2:0]
   * - row
     - word[8:2], 128 rows
     - word[8:3] = ``{slot, half, line[2:0]}``, 64 rows
   * - one 64-byte line
     - two rows in each of four banks
     - one row across all eight banks

A line is 64 aligned bytes, eight words that share word[8:3] and run through word[2:0] from 0 to 7, so it takes the same
row in every bank. A merged-line read is therefore a single read of all eight banks, and the drain loads the whole line in
one cycle.

The copy engine reads 16 source bytes per cycle at any byte alignment. Bytes ``b`` to ``b+15`` lie in words
``floor(b/8)`` to ``floor((b+15)/8)``, which differ by at most two, so they lie in at most three consecutive words.
Consecutive words fall in consecutive banks (modulo eight), so the three banks are distinct, and each bank sees at most
one address per cycle. When the span wraps from bank 7 to bank 0, the wrapped banks read the next row. For example, bytes
61 to 76 lie in words 7, 8 and 9, which are bank 7 row 0 and banks 0 and 1 row 1. A write is one output word of up to
16 bytes at any alignment, so it too touches at most three banks, each at its own row, and it uses the macros' bit
write mask.


Read timing
-----------

A read still takes one cycle from address to registered data. The address is registered in the macros, and each source
byte is bank-selected from the macro outputs and registered. The two macros have the same clock-to-output in their
library views, so the rebank changes only the select.

The copy engine keeps every byte in lane (position mod 16), so lane ``u`` always takes byte ``u mod 8`` of a word, and
the bank's lowest bit is bit 3 of ``u``. With eight banks each lane's byte can come from four of them, where with four
banks it came from two. That is one more two-input select level between the macro outputs and the register, about 50 ps
at the slow corner in RVT (an ``AO22x1`` with a 20 ps input slew and a 2.9 fF load, from the library table), and twice
as many read-data bits (512 instead of 256) reach the select. The
macros sit in four facing pairs along the slice's inner edge with the select between each pair, to keep that wiring
short. The window read path, extra level included, stays within its budget in the Rigaudon-DPE specification, section
Timing budget.


Build step
----------

The flows never use the installed platform directly. A build step (``flow/make_platform.sh``) makes a run-time copy of
``$FLOW_HOME/platforms/asap7`` under ``build/``, deletes every view of ``fakeregfile_128x64`` from the copy (LEF,
Liberty and Verilog), and fails if any other file in the copy still names the macro. Synthesis and the later stages point
at that copy, so a netlist that still names ``fakeregfile_128x64`` fails to link instead of passing quietly.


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
2,996.2 um² over the engine. The banks now take 18% of the slice's area instead of the 11% that four would take, and
the slice outline in the specification, section Floorplan, is derived with them.
