Rigaudon-DPE specification
==========================

Rigaudon-DPE is the demand-page decompression engine of a CXL memory expander. The expander keeps cold pages compressed,
and a host read to one of them is handed to this engine. The engine fetches the compressed page, decodes it, answers the
faulting read as soon as its line is ready, and writes the whole page into a frame taken from a free list. It holds up to
four pages in flight, one per page slot. Reads that arrive for a page already in flight are merged. They wait on their
line, or are answered from the decoded data if the line is already there. The chip carries two engines, one per x8 host
port, and this block is one of them.

A 4 KB page is stored as eight independently compressed 512-byte sub-blocks. Four decode slices each expand two of them
into their own history window, and the top level holds the request intake, the fetch and dispatch, the collector that
builds 64-byte lines, and the control unit. The engine runs at 850 MHz on ASAP7.


Levels and units
----------------

There are two levels. ``dpe_slice`` is a hardened partition placed four times (``u_slice0`` to ``u_slice3``), and
``dpe_top`` holds the shared units and the four slices. Slice ``s`` decodes sub-blocks ``s`` and ``s+4`` of every page,
so all four slices work on every page.

.. list-table::
   :header-rows: 1
   :widths: 14 7 36 33 10

   * - Unit
     - Level
     - Function
     - Storage
     - Cells (estimate)
   * - ``dpe_intake``
     - top
     - host read intake, page compare, line state, merge
     - 4 slot registers, 3 x 256 line-state bits, one draining-line head register per slice, pending-miss table
     - 3,500
   * - ``dpe_fetch``
     - top
     - compressed-page requests, per-slice credits, 512-to-128 bit dispatch
     - two 512-bit beat buffers per slice
     - 4,500
   * - ``dpe_collect``
     - top
     - line assembly, response and frame-write channels, slot retire
     - one line buffer per slice, one merged-line buffer per slice, two output registers
     - 5,500
   * - ``dpe_ctl``
     - top
     - AXI4-Lite slave, registers, free list, strobe-qualified transfer
     - free-list macro
     - 2,500
   * - ``dpe_parse``
     - slice
     - LZ token parser, 16 bytes of input per cycle
     - 32-byte input window
     - 6,000
   * - ``dpe_copy``
     - slice
     - match copy, byte aligner, short-offset replication, output packing
     - 64-byte output history
     - 10,000
   * - ``dpe_window``
     - slice
     - eight banks, write masks, read arbitration
     - 8 window macros
     - 4,000
   * - ``dpe_drain``
     - slice
     - aligned 16-byte chunks to the collector, merged-line reads
     - 32-byte accumulator, 64-byte merged-line register
     - 4,500

A slice comes to 6,000 + 10,000 + 4,000 + 4,500 = 24,500, about 24,000 cells, and the top's own units to 16,000, so the
engine is about 4 x 24,000 + 16,000 = 112,000 placed cells. The top's estimates were made with one beat buffer per slice,
one merged-line buffer for the four slices and one line-state bit per line. The second beat buffer, the per-slice
merged-line buffers and the error and waiting bits add about 3,600 flops at the top (see Modes and scan), and the first synthesis
gives the real figures. SRAMs, clock gates and synchronizers are used only through the wrappers ``dpe_wbank``,
``dpe_sp_ram``, ``dpe_icg`` and ``dpe_sync``.


Compressed format
-----------------

Each sub-block is compressed on its own in the LZ4 block format and decodes to exactly 512 bytes. A sequence is a token
byte, the literal-length extension bytes, the literal bytes, a 16-bit little-endian offset and the match-length extension
bytes. The token's high nibble is the literal count and its low nibble the match length minus 4. A nibble of 15 means that
extension bytes follow, each adding its value, until one below 255. The last sequence of a sub-block has literals only.

An incompressible sub-block is stored as a single literal run of 1 + 2 + 512 = 515 bytes (token, two extension bytes and
the literals), so a compressed sub-block takes at most 9 beats of 64 bytes. Memory returns the beats of a sub-block in
order, with the number of valid bytes in each beat and a flag on the last one.

Decode errors
~~~~~~~~~~~~~

A decode error ends the sub-block at a failing byte. The line that holds the failing byte and every later line of the
sub-block complete with an error and zero data, and the lines before it complete normally. The remaining beats of the
sub-block are still fetched and are dropped up to its last beat. The slice then goes on with its next sub-block.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Error
     - Failing byte
   * - match offset of 0
     - first byte of the match
   * - match offset larger than the number of bytes already decoded in the sub-block
     - first byte of the match
   * - literal run or match that would end past byte 511
     - first byte of that run or match
   * - last beat reached before 512 bytes are decoded
     - first byte not decoded
   * - memory read error on a beat (``cpg_rd_err``)
     - first byte whose decoding needs an input byte of that beat

Input that follows the 512th decoded byte is ignored and is not an error, and so is a read error on a beat that is not
needed. Every line of an errored sub-block is still written to the frame, with ``fw_err`` set on the error lines, and
the frame belongs to the expander after its last write like any other. Each line carries an error bit in the intake, so
a read of an error line is answered with ``hrsp_err`` whether it was waiting or arrives later. The ``ERRORS`` register
counts sub-blocks that end in error.


Address map
-----------

``hreq_addr[45:0]`` is a byte address. The page number is ``addr[45:12]`` (34 bits), the line is ``addr[11:6]`` and
``addr[5:0]`` is ignored, since a read returns the whole 64-byte line. A line ``L`` belongs to sub-block ``L[5:3]``,
which is decoded by slice ``L[4:3]`` into window half ``L[5]``, and is line ``L[2:0]`` within that sub-block.

Inside a slice, the window byte address is ``{slot[1:0], half, offset[8:0]}``. Its bits [11:3] are the 8-byte word, the
word's bits [2:0] select the bank and its bits [8:3] are the row, which comes to ``{slot, half, L[2:0]}``. A line is
therefore one row across the eight banks. The pending-miss table and the line state are indexed by ``{slot, L}``, 256
lines in all.


Sizing parameter and throughput
-------------------------------

``MATCH_BYTES`` in ``dpe_pkg`` is the number of bytes that the copy engine writes per cycle. It is 16, and 8 to 16 are
accepted after trial synthesis. The slice streams stay 128 bits wide at every setting.

A slice writes its 1,024 bytes of a page at ``MATCH_BYTES`` per cycle, so a page of long matches decodes in
4096 / (4 x ``MATCH_BYTES``) cycles, which is 4096 / 64 = 64 cycles at 16 and 128 cycles at 8. At 16 the four slices
together deliver 64 bytes per cycle, one line per cycle to the frame-write channel, or 64 B x 850 MHz = 54.4 GB/s.

This rate needs two things. The copy engine builds each 16-byte output word from up to two consecutive sequences (the
tail of one and the literals and match head of the next), because every LZ4 sub-block ends with a short literal run. A
zero page from a standard encoder has, in each sub-block, 1 literal, a 506-byte match at offset 1 and 5 final literals,
which pack into exactly 32 words. And the input of a slice's second sub-block must already be on chip when its first
ends, which is why both halves are requested at page start (see Fetch and dispatch). The parser decodes one token per
cycle, so pages made of many short matches decode more slowly, and that is accepted.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 20 24 18 38

   * - Memory
     - Macro
     - Count
     - Organisation
   * - history window
     - ``fakeregfile_64x64`` (two-port)
     - 8 per slice, 32 in all
     - 4 slots x 2 halves x 512 bytes = 4 KB per slice
   * - pending-miss table
     - ``fakeram7_256x34`` (single-port)
     - 2
     - list heads per line, and waiting-read entries
   * - free list
     - ``fakeram7_256x32`` (single-port)
     - 1
     - 256 frame numbers, a circular buffer

That is 32 + 2 + 1 = 35 macros. The window was first planned on four 128x64 banks. The memory release withdraws that
macro, and the window now uses eight 64x64 banks, still interleaved by 8-byte word and still read in one cycle. The
reasons, the map and the cost are in the note Window rebank, and the build fails any netlist that still names
``fakeregfile_128x64``.

The window macro writes with a bit mask. A read of a row that is written in the same cycle returns the old row, and no
path in the design relies on that. The single-port macros return read data the cycle after the access and hold it until
the next read.


Slice pipeline
--------------

The dispatch sends the slice 16-byte chunks of compressed input on ``in_``, under credits. The parser keeps a 32-byte
window of input and emits one sequence per cycle (literal run, offset and match length) into a short queue.

The copy engine keeps the last 64 output bytes of the sub-block in a history register, cleared at each sub-block start.
A match with an offset below 64 takes its source from the history followed by the bytes already placed in the word being
built. A match head packed behind literals, with an offset at or below the literal count, therefore replicates those
literals, and every offset below 16 replicates its pattern across the word. A longer offset reads the window. The address
is registered into the macros, the three words that hold the 16 source bytes are bank-selected and registered, and the
next cycle aligns, merges and registers the output word. That word is written to the window, the history and the drain
accumulator in the same cycle.

At most 3 x 16 = 48 bytes are written in the three cycles between a window read and the write it feeds, so together with
the word being built every byte at a distance of 64 or more is already in the macro when it is read.

The drain emits aligned 16-byte chunks on ``out_``, tagged with slot, half and chunk number, in order 0 to 31 within a
sub-block. A chunk leaves as soon as its 16 bytes are written, and the last chunk of a line goes out the cycle after the
copy engine writes the line's last byte.

A merged-line read arrives on ``hit_``. It takes the window read port ahead of the copy engine and loads the whole row
into the drain's merged-line register. Its four chunks, marked merged, take the output stream ahead of decode chunks, and
the copy engine is stalled as needed, so no data is dropped. There is one exception. When the last byte of a decode line
has been written, that line's remaining chunks go out before a merged line starts, to hold the line-drain bound. A
merged-line read always returns the row without error, since error lines never reach the slice as merged reads.

The slice keeps no per-slot state. The top never sends a page into a slot before the collector has retired the slot's
previous page, so the window region of a slot is free whenever new input for it arrives.


Top pipeline
------------

Intake
~~~~~~

The intake registers each accepted read, and in the next cycle compares its page with the four slot page numbers and
reads the line's state. Line state is kept in flops, three bits per line (decoded, error, waiting), and is updated in
parallel with the lookup. The lookup has one of these outcomes:

* The page matches a retired slot. The read is answered at once with ``hrsp_retry``, because the page is already in its
  frame and the expander redirects the read there.
* The line is decoded and its error bit is set. The read is answered with ``hrsp_err`` and no window read.
* The line is decoded. The read becomes a merged-line read to the slice that owns the line (a merged hit).
* The line is still being decoded. The read is linked into that line's list in the pending-miss table and the line's
  waiting bit is set.
* The page matches no slot. The read allocates a slot and pops a frame, and the page is fetched. Its tag is kept in the
  slot rather than the table, so the first response needs no table read.

A line-complete event is one of the intake's own operations, handled in order with the links. A read compared before the
event is on the list that the event takes, and a read compared in the same cycle or later is a merged hit, because the
line's last byte is then in the window. To answer the first waiting read of a line without a table read, the intake keeps
the list head of each slice's draining line in a register. It is loaded when the line's first chunk reaches the
collector and updated by every later link to that line. The head table is accessed only for lines whose waiting bit is
set, so line events and head loads at the full decode rate leave the intake free to take one read per cycle.

The first waiting read of a line is answered from the completing line. A second or later waiting read of the same line is
issued again as a merged-line read after the line completes.

Each slot counts the responses it still owes (its faulting read, waiting reads and merged reads). A slot retires when the
collector reports that the page's last frame write has been accepted and the count is zero. A retired slot keeps its page
number, marked retired, until it is allocated again. Allocation takes a never-used slot first, and otherwise the slot that
retired longest ago. A read that was accepted before its page's slot retired, but is looked up after, therefore matches
the retired slot and gets a retry, rather than decoding the page again into a second frame.

Merge protocol
~~~~~~~~~~~~~~

The rules above fix ownership (the intake alone owns line state, the lists and the slot counts), the order of a line
event against links, and when a slot may be reused. Two points are not settled yet. One is how a list with several
waiting reads is walked when its line completes, and where those reads wait for their slice's ``hit_`` port, since the
top keeps at most one merged-line read outstanding per slice. The other is how reads that are already in the intake
pipeline are counted against the last free slot, frame and list entry. Both are settled by the Murphi models of the
merge protocol, which are run before the intake's RTL is written. Their findings, the choices made in writing them and
what they leave out will be added to this section.

Fetch and dispatch
~~~~~~~~~~~~~~~~~~

When a slot is allocated, the fetch requests the first beat of both halves of every slice, the faulting line's
sub-block first. Each slice has two beat buffers, one per half, and the next beat of a half is requested as soon as that
half's buffer is free. A sub-block's beats are requested up to the one that comes back marked last and never past it.
The engine asks only for beats that it has buffer space for, so it is always ready for read data.

The dispatch cuts each beat into 128-bit chunks and sends them to the slice under credits. A slice grants ``IN_DEPTH``
(4) credits after reset and returns one each time an input-buffer entry is freed. The faulting line's slice starts first
and the others follow one cycle apart, so on a uniform page their lines complete in different cycles.

Collector
~~~~~~~~~

The collector assembles each slice's decode line in its line buffer, and merged lines apart, in one merged-line buffer
per slice that holds three chunks. The fourth chunk of a line, decode or merged, bypasses its buffer into the output
registers. Every decode line goes to the frame-write register, and a decode line with a waiting read also goes to the
response register. When two lines complete together, one slice is held with ``out_ready`` for a cycle. Decode lines take
the response register ahead of merged lines, so that the line-drain bound holds.

Latency budgets
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 52 10 10

   * - Path
     - Stages
     - Cycles
     - Bound
   * - merged hit
     - intake register, lookup, slice input, window address, merged-line register, four chunks through the slice output
       register, response register
     - 10
     - 12
   * - line drain
     - slice output register, response register (the last chunk bypasses the line buffer)
     - 2, or 5 with four lines together
     - 5
   * - long-match page, per slice
     - 1,024 bytes at ``MATCH_BYTES`` per cycle, no merged hits during the decode
     - 64
     - 64

There is no pipeline register between a slice and the collector. The slice's output flops must reach the collector's
response register in one cycle, and that path is timed flat across both levels. With four lines completing together, the
response register takes them in cycles 2, 3, 4 and 5. The merged hit's two cycles of margin cover waits for its slice's
output stream and for the response register.

The top-level testbench prints each figure once per run, as the worst case seen in that run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Measured as
   * - ``FIGURE merged_hit_cycles N``
     - from the cycle in which the read is accepted to the cycle in which its response is valid, over merged hits that
       find no other merged-line read outstanding to their slice and see ``hrsp_ready`` high
   * - ``FIGURE line_drain_cycles N``
     - from the cycle in which the slice writes the line's last byte into its window to the cycle in which the response is
       valid, over lines that a read waits for, the faulting read included
   * - ``FIGURE page_decode_cycles N``
     - for each slice, from its first window write of the page to its last, both included, and the largest over the four
       slices

The page-decode test pages are a zero page and a repeated-pattern page, as a standard LZ4 block encoder writes them, with
the final five literals of each sub-block. The testbench does not reach inside the design. Instead, the simulation model
of the window macro reports every write (instance path, row and bit mask) to the testbench at the write clock edge, and
the testbench derives from these events the cycle in which each line's last byte is written and each slice's first and
last write of a page. The instance path names the slice as ``u_slice<N>`` and the bank as ``g_bank[<b>]``, so
``dpe_window`` names its bank generate block ``g_bank`` and the ``dpe_wbank`` instance in it ``u_bank``.


Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 14 34 38

   * - Clock
     - Port
     - Period
     - Domain
   * - ``clk``
     - ``clk``
     - 1.176 ns (850 MHz)
     - everything except the AXI4-Lite slave
   * - ``ctl_clk``
     - ``ctl_clk``
     - 2.352 ns (425 MHz), from the same divider, rising edges aligned
     - AXI4-Lite slave and its registers
   * - shift
     - ``clk`` and ``ctl_clk``
     - 10 ns (100 MHz)
     - every flop, in mode ``shift``

The two functional clocks are related and timed together, so no clock is asynchronous. The ``axil_`` ports are
constrained against ``ctl_clk`` itself at the boundary.

Data crosses between the domains with the strobe-qualified transfer of the TClink Tx mesochronous fixed-phase
clock-domain crossing, reduced to what integer-related clocks from one divider need. A toggle flop in the ``ctl_clk``
domain is sampled by ``clk`` every cycle, and the strobe is high in the ``clk`` cycle in which the sample differs from
the previous one, which is the ``clk`` cycle that starts a ``ctl_clk`` cycle. Registers in the ``clk`` domain that feed
the ``ctl_clk`` domain change only in strobe cycles, and registers in the ``clk`` domain capture data from the ``ctl_clk``
domain only in strobe cycles. These paths are timed as ordinary single-cycle paths with no exceptions. The phase
measurement of the reference design is not built, because both clocks come from one divider with aligned edges.


Resets
------

Each domain has its own active-low reset input, ``rst_n`` for the core and ``ctl_rst_n`` for control. Each is synchronized
in its own domain by ``dpe_sync`` (two plain D flops) and used synchronously, so there is no asynchronous set or reset
anywhere and every flop can be replaced by a scan flop. A domain therefore enters and leaves reset two cycles of its
clock after its input changes, and the input must stay low for at least two cycles of its clock. The control side sees
the core reset through the strobe transfer, released on the strobe.

While the logic behind a port is in reset, release cycles included, the port accepts and offers nothing. For the core
that means ``hreq_ready``, ``cpg_rd_ready``, ``cpg_req_valid``, ``hrsp_valid`` and ``fw_valid`` are low, and for control
that ``axil_awready``, ``axil_wready``, ``axil_arready``, ``axil_bvalid`` and ``axil_rvalid`` are low.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * -
     - Core reset alone (``rst_n``)
     - Control reset alone (``ctl_rst_n``)
   * - What is reset
     - intake, fetch, collector, the four slices, free list, ``CTRL`` and the counters
     - AXI4-Lite slave, the control-side registers and the strobe toggle
   * - In mid-traffic
     - Every page in flight is dropped, with its queued responses and frame writes. Every slot becomes never-used and the
       free list is empty. The memory and host partners are reset with the core, so no read data or request from before
       the reset arrives after it.
     - Decoding, responses and frame writes go on. The AXI4-Lite transaction in flight gets no response, and a transfer
       in flight across the strobe is lost. ``CTRL``, the counters and the free list keep their contents.
   * - AXI4-Lite during the reset
     - ``ID`` and ``STATUS`` answer OKAY, with ``STATUS`` bit 0 set and its other fields zero. Every access to a core-side
       register, a free-list push among them, answers SLVERR and has no effect.
     - nothing is accepted
   * - First access after it ends
     - An AXI4-Lite access accepted once ``STATUS`` bit 0 reads 0 takes effect, a free-list push included. Host reads are
       taken once a frame is in the free list, since every read is then a miss.
     - The first access after the readies rise is handled normally.

A reset of both domains at once is the two columns together.


Modes and scan
--------------

The modes are ``func`` and ``shift``, and constraints are written per mode. In ``shift`` both clock ports carry the
100 MHz scan clock and ``scan_en`` is high.

Scan is full, with chains of at most 500 flops and one clock domain to a chain. Scan insertion is our own odb script, a
flop swap after floorplan and stitching by location after global placement, because the flow's scan commands fail on
ASAP7. Each slice has 10 chains for about 2,500 flops, 250 to a chain. The top has 20 chains of its own.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Top port bits
     - Chains
   * - ``scan_in[10*s+9:10*s]``, ``scan_out[10*s+9:10*s]``
     - the 10 chains of slice ``s`` (``s`` = 0 to 3)
   * - ``scan_in[59:40]``, ``scan_out[59:40]``
     - the top's own 20 chains, at least one of them for the ``ctl_clk`` flops

In RTL, ``scan_out`` is tied to zero at both levels, and the script connects the chains. The chain count is checked
against the flop tally by domain after the first synthesis. The first estimate for the top was about 6,500 ``clk`` flops
and a few hundred ``ctl_clk`` flops. The second beat buffer per slice (4 x 512 = 2,048), the per-slice merged-line
buffers (4 x 384 - 512 = 1,024) and the error and waiting bits (512) raise that to about 10,100 ``clk`` flops. That is
more than the 19 x 500 = 9,500 flops that 19 ``clk`` chains hold, so unless the first synthesis comes in lower, the top
needs more than its 20 chains.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``dpe_icg``, test enable tied to ``scan_en``) gate the beat buffers, the line
buffers, the history and every slice stage that idles.


Back-pressure and resources
---------------------------

Every channel is valid/ready except the slice's ``in_`` (credits) and ``hit_`` (one outstanding per slice). No data is
dropped under back-pressure on any port.

* ``hrsp_ready`` low holds the response register. Lines that need a response wait in the collector, the slices are held
  with ``out_ready`` and decoding stalls. A slot is not retired while it owes a response.
* ``fw_ready`` low holds the frame-write register, with the same effect on the slices.
* ``cpg_req_ready`` low holds the request, and the slices wait for input.
* ``cpg_rd_ready`` is high whenever the core is out of reset, because beats are requested only into free buffers.
* ``hreq_ready`` falls when a resource runs out, as below.

Three resources can run out. There are 4 slots, the free list holds up to 256 frames and the pending-miss table holds
256 waiting-read entries. A miss needs a slot and a frame, and a read of a line still being decoded needs a list entry.
Because ``hreq_ready`` is registered and cannot see the next address, it is low while any of the three is exhausted,
counting reads already accepted and not yet placed. It is also low while ``CTRL`` bit 0 is clear and while the core is in
reset. An accepted read is never refused or dropped. The engine never returns frames to the free list, so software must
keep it filled (``STATUS`` gives the count), and after a core reset no read is taken until a frame has been pushed.


Floorplan
---------

The die is about 310 x 228 um, 1.36:1, with its long side west to east. The four slices form a 2 x 2 array in the
middle, each about 135 x 88 um at 48% utilization, because their aligners are wire-bound. Plain 8 um channels separate
them, within the 12 um that the statement of work allows.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Direction
     - Sum
     - Size
   * - west strip + slice + channel + slice + east strip
     - 8 + 135 + 8 + 135 + 25
     - 311 um
   * - north strip + slice + channel + slice + south strip
     - 22 + 88 + 8 + 88 + 22
     - 228 um

A slice is 135 x 88 = 11,880 um². Its eight banks take 8 x 8.36 x 28 = 1,873 um², and 48% of the remaining
10,007 um² is about 4,800 um² of cells, or 0.20 um² per cell for 24,000 cells. The first synthesis checks that average.

Every slice has all its 311 pins on one long edge, 141 for ``in_`` with its credit, 140 for ``out_`` with its ready,
7 for ``hit_``, 10 + 10 for scan and 3 for clock, reset and scan enable. On 135 um at the 48 nm pin pitch of M4 and M5
that is one pin in about nine tracks. The north row faces north and the south row is mirrored (MX) to face south, so no
data crosses the channels between slices. Inside a slice the window banks stand in facing pairs along the inner edge,
with the bank select between each pair, the parser near the input pins and the drain near the output pins.

The strips around the array hold the top's logic:

* The west strip (about 8 um) holds the fetch and dispatch beside the 512-bit west pins.
* The north and south strips (about 22 um each) carry the beat data from the west strip to the beat buffers, which sit in
  the strips beside their slices, and the slice output streams to the east strip, unregistered. The control unit sits in
  the north strip under the AXI4-Lite pins.
* The east strip (about 25 um) holds the intake, the collector and the three top macros (42 um long), beside the east
  pins.

The busiest cross-section of a strip lies above the western slice. It carries the 512-bit beat bus to the eastern
slice's beat buffers and the western slice's output stream and ``hit_`` port, about 670 wires, against about 800
horizontal tracks on M4 and M6 in 22 um (458 at 48 nm and 343 at 64 nm). This is the tightest point of the floorplan,
and global routing overflow in the strips is watched from the first placement.

.. list-table::
   :header-rows: 1
   :widths: 14 56 12 18

   * - Edge
     - Ports
     - Pins
     - Length
   * - west
     - ``cpg_req_`` (49), ``cpg_rd_`` (528)
     - 577
     - 228 um
   * - east
     - ``hreq_`` (64), ``hrsp_`` (532), ``fw_`` (588)
     - 1,184
     - 228 um
   * - north
     - ``axil_`` (106), clocks and resets (4), scan (121)
     - 231
     - 310 um

The east edge has about 4,750 tracks at 48 nm, so its pins use about one track in four.

Slices route signals on M1 to M6, and their power pins are M6 straps. The top routes signals on M1 to M7 and joins the
slices from M7 straps. M8 and M9 carry power only.


Power grid and IR drop
----------------------

The static IR-drop limit is 3% per rail. Because the drops of the two levels add, it is shared as 1% inside a slice and
2% from the top's bumps to the slice pins and top cells. The top is fed from an assumed bump grid on M9, which the
integration notes state. Macro power is taken as 1.2 mW for each window macro and 2.0 mW for each 256-word macro, so a
slice carries 8 x 1.2 = 9.6 mW of macro power and the engine 32 x 1.2 + 3 x 2.0 = 44.4 mW. The logic's share comes from
the activity of the sustained-workload testbench run.


Timing budget
-------------

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner. Setup
uncertainty is 35 ps and hold uncertainty 8 ps.

The clock period is 1,176 ps. Taking away the 35 ps of setup uncertainty and 5% OCV (59 ps) leaves
1,176 - 35 - 59 = 1,082 ps, about 1,080 ps for logic and wire.

The macros have only a typical view, so their 218 ps clock-to-output is derated by 10% to 218 x 1.1 = 240 ps, and every
figure that rests on it is an estimate. The two paths that set the slice's timing are these:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Path
     - Contents
     - Needs
     - Margin
   * - window read
     - macro clock-to-output, eight-way bank select, register
     - about 400 ps
     - 680 ps
   * - history loop
     - rotate by offset, replicate, pack, register
     - about 500 ps
     - 580 ps

Placed timing at the slow corner must be within 5% of the period (59 ps), with scan flops, clock gates, OCV and
uncertainty in, before routing starts. Flops and clock buffers use RVT, repair uses LVT and SLVT, and SLVT is held to at
most 25% of cells.

Port budgets
~~~~~~~~~~~~

Every port is registered on both sides of the boundary, and no path runs from port to port. Each budget is an input and
output delay against the mean clock arrival at the port registers, with a minimum delay of 0 ns, a ``BUFx4_ASAP7_75t_R``
driver and a 5 fF load.

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 22 22

   * - Ports
     - Edge
     - Clock
     - Input and output delay
     - Left inside
   * - ``cpg_req_``, ``cpg_rd_``
     - west
     - ``clk``
     - 530 ps
     - 1,080 - 530 = 550 ps
   * - ``hreq_``, ``hrsp_``, ``fw_``
     - east
     - ``clk``
     - 470 ps
     - 1,080 - 470 = 610 ps
   * - ``axil_``
     - north
     - ``ctl_clk``
     - 1,180 ps
     - 2,352 - 35 - 118 - 1,180 = 1,019 ps
   * - every port, mode ``shift``
     - all
     - shift
     - 4 ns
     - 10 - 4 = 6 ns

The slice's ports are registered inside the slice, and their paths through the strips are timed flat across both
levels.


Sign-off
--------

The levels ``dpe_slice`` and ``dpe_top`` are signed off separately, each against its own limits, and the top's testbench
tests the slices in place. Our own scripts cover what the sign-off command does not measure: scan shift through every
chain, a four-state reset simulation, flat timing across both levels, the SLVT share, utilization, channel widths, pin
sides and macro orientation.
