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
   :widths: 14 7 34 35 10

   * - Unit
     - Level
     - Function
     - Storage
     - Cells (plan)
   * - ``dpe_intake``
     - top
     - host read intake, page compare, line state, merge
     - two-entry read queue, 4 slot registers, 2 x 256 line-state bits, one head register per slice, two-place answer
       queue, pending-miss table
     - 3,500
   * - ``dpe_fetch``
     - top
     - compressed-page requests, per-slice credits, 512-to-128 bit dispatch
     - four-entry page queue, two 512-bit beat buffers per slice
     - 4,500
   * - ``dpe_collect``
     - top
     - line assembly, response and frame-write channels, slot retire events
     - per slice a decode line buffer and a merged-line buffer of four chunks each, two output registers
     - 5,500
   * - ``dpe_ctl``
     - top
     - AXI4-Lite slave, registers, free list, strobe-qualified transfer
     - free-list macro, one-entry push register
     - 2,500
   * - ``dpe_parse``
     - slice
     - LZ token parser
     - input buffer, 32-byte parse window, sequence queue
     - 6,000
   * - ``dpe_copy``
     - slice
     - match copy, short-offset replication, output packing
     - four pipeline stages, 64-byte output history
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

The plan put a slice at about 24,000 cells and the top at 16,000, about 112,000 for the engine. The slice came to 20,901
logic cells without buffers and ties (run ``slice_place_2``). The top came to 35,795 cells at synthesis (run
``top_gpl_1``), about twice its estimate. The difference is mostly storage that the fixes of the second review added
after the estimate was made, the second beat buffer and the merged-line buffer of each slice among them, together with
the collector's fourth chunk registers. By unit the top's flops at that
synthesis were 4,843 in the collector, 4,548 in the fetch, 1,363 in the intake and 283 in the control unit. The chain
count and the east strip follow from these figures (see Modes and scan, and Floorplan). SRAMs, clock gates and
synchronizers are used only through the wrappers ``dpe_wbank``, ``dpe_sp_ram``, ``dpe_icg`` and ``dpe_sync``.


Compressed format
-----------------

Each sub-block is compressed on its own in the LZ4 block format and decodes to exactly 512 bytes. A sequence is a token
byte, the literal-length extension bytes, the literal bytes, a 16-bit little-endian offset and the match-length extension
bytes. The token's high nibble is the literal count and its low nibble the match length minus 4. A nibble of 15 means that
extension bytes follow, each adding its value, until one below 255. The last sequence of a sub-block has literals only.
A sub-block whose last match reaches byte 512, with no literals after it, decodes normally.

An incompressible sub-block is stored as a single literal run of 1 + 2 + 512 = 515 bytes (token, two extension bytes and
the literals), so a compressed sub-block takes at most 9 beats of 64 bytes. Memory returns the beats of a sub-block in
order, with the number of valid bytes in each beat and a flag on the last one.

Decode errors
~~~~~~~~~~~~~

A decode error ends the sub-block at a failing byte, which is the first output byte that the slice does not produce. The
line that holds the failing byte and every later line of the sub-block complete with an error, and the lines before it
complete normally. The remaining beats of the sub-block are still fetched and are dropped up to its last beat. The slice
then goes on with its next sub-block.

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
     - first byte of that run or match, which is rejected whole
   * - last beat reached before 512 bytes are decoded
     - first byte not decoded, after the literals that did arrive
   * - memory read error on beat ``b`` of the sub-block (``cpg_rd_err``)
     - as if the input ended at input byte 64 x ``b``

A run or match that would end past byte 511 fails at its first byte, also when the input ends inside it. A read error on
a beat that the decode does not reach is therefore no error. Reaching byte 512 ends the decode, and the input after it
is ignored. A match that reaches before the sub-block start is always an error and writes nothing, so no byte of an
earlier sub-block can reach the output.

Every line of an errored sub-block is still written to the frame, with ``fw_err`` set on the error lines, and the frame
belongs to the expander after its last write like any other. A chunk leaves the slice as soon as its bytes are written,
so chunks of the failing line can leave before the error has reached the drain, and those carry decoded data without the
error flag. Every chunk of the line and of the sub-block after that carries zero data and the flag, the line's last
chunk among them, and the collector combines the flags of a line's four chunks. The data of an error line is therefore
not all zero, and it has no meaning. Each line carries an error state in the intake, so a read of an error line is
answered with ``hrsp_err`` whether it was waiting or arrives later. The ``ERRORS`` register counts sub-blocks that end
in error.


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

``MATCH_BYTES`` in ``dpe_pkg`` is the number of bytes that the copy engine writes per cycle. It is 16. The copy engine
keeps every byte in lane (position mod ``MATCH_BYTES``), so the parameter must be a power of two, and 8 is the only other
accepted value. Trial synthesis at 8 gave about 13,500 slice cells, farther from the plan than the figure at 16, so 16 was
kept. The slice streams are 128 bits wide at either setting.

A slice writes its 1,024 bytes of a page at ``MATCH_BYTES`` per cycle, so a long-match page decodes in
4096 / (4 x ``MATCH_BYTES``) cycles, which is 4096 / 64 = 64 cycles at 16. The four slices together then deliver 64 bytes
per cycle, one line per cycle to the frame-write channel, or 64 B x 850 MHz = 54.4 GB/s. A long-match page has, in each
sub-block, at most 30 literals before one match that runs to its final literals, as a standard encoder writes a zero
page or a repeated pattern of period up to 30.

This rate needs two things. The copy engine builds each 16-byte output word from up to two consecutive sequences (the
tail of one and the literals and match head of the next), because every LZ4 sub-block ends with a short literal run. A
zero page from a standard encoder has, in each sub-block, 1 literal, a 506-byte match at offset 1 and 5 final literals,
which pack into exactly 32 words. And the input of a slice's second sub-block must already be on chip when its first
ends, which is why both halves are requested at page start (see Fetch and dispatch).

Other pages decode more slowly, and that is accepted. The parser handles one sequence per cycle when the sequence fits
its 32-byte window without extension bytes, and each extension byte costs a cycle. The fetch keeps one beat outstanding
per half, so a page made mostly of literals runs at one beat per memory round trip in each slice. With a memory latency
of 6 cycles, a page of incompressible sub-blocks takes 245 cycles from each slice's first window write of the page to
its last, both included.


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
     - the head table, one word per line ``{slot, L}`` with the tag of its first waiting read, and the entry table,
       256 later waiting reads kept as one queue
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

Parser
~~~~~~

The dispatch sends the slice 16-byte chunks of compressed input on ``in_``, under credits. The chunks of a sub-block
arrive in order from ``in_first`` to ``in_last``, and every chunk but the last carries 16 bytes. The parser keeps a
32-byte window of the input and emits sequences (literal position and count, offset, match length) into a short queue,
at the rate given under Sizing parameter and throughput. It frees at most one input-buffer entry per cycle.

Copy engine
~~~~~~~~~~~

The copy engine builds one output word of up to ``MATCH_BYTES`` bytes per cycle in four stages:

1. Stage 0 plans the word from the tail of the running match, the literals of the next sequence and the head of that
   sequence's match, checks the offset, and works out the window rows of the word's source span.
2. Stage 1 sorts the lanes into tail, literals and head and works out each lane's replication phase. The window read
   is issued from the stage 1 registers.
3. Stage 2 bank-selects the window bytes and takes the literals from the input buffer.
4. Stage 3 picks each lane's byte and writes the word into the history and the drain accumulator. The window write
   follows one cycle later, with its data taken from the history.

Every byte sits in lane (position mod ``MATCH_BYTES``) all the way through, so the history, the window and the drain
take the word without a rotator, and rotate-and-replicate comes down to one select per lane.

The history register holds the last 64 output bytes of the sub-block, each at its position mod 64. A match with an offset
below 64 takes its source from the history followed by the bytes already placed in the word being built. A match head
packed behind literals, with an offset at or below the literal count, therefore replicates those literals, and every
offset below 16 replicates its pattern across the word. A longer offset takes its source from the window.

The history is not cleared at a sub-block start. A match that reaches before the sub-block start is a decode error and
writes nothing, so bytes of an earlier sub-block left in the history can never reach the output. Clearing it would cost
about 512 cells and protect nothing.

The window read is issued from stage 1, while the three words ahead of it (in stages 2 and 3 and in the pending window
write) are not in the macro yet. They hold at most 3 x 16 = 48 bytes, and the word being built holds 16 more, so every
byte at a distance of 64 or more is already in the macro when it is read, and every shorter distance is served by the
history. The case set exercises offsets on both sides of 64 (47, 48, 63, 64 and 65).

Drain
~~~~~

The drain collects words in a 32-byte accumulator, two chunks deep, and emits aligned 16-byte chunks on ``out_``,
tagged with slot, half and chunk number, in order 0 to 31 within a sub-block. A chunk leaves as soon as its 16 bytes are
written, and the last chunk of a line is on ``out_`` the cycle after the window write of the line's last byte. The copy
engine is held whenever its next word would land on a chunk that has not left yet.

``out_ready`` is used unregistered inside the slice as the stall of the drain, the copy engine, the window read and the
parser queue. The plan registers every slice port, but this one closed timing at placement (run ``slice_place_2``), and it
is the first path to watch once the clock tree and wires are real.

Merged-line reads
~~~~~~~~~~~~~~~~~

A merged-line read arrives on ``hit_``. It takes the window read port ahead of the copy engine, which waits only while its
stage 2 still needs the bank outputs of its own last read, and loads the whole row into the drain's merged-line register.
Its four chunks, marked merged, take the output stream ahead of decode chunks, and the copy engine is held while they
drain, so no data is dropped. With the stream free, the first chunk goes into the output register straight from the
bank outputs in the cycle in which they are read, and the fourth is taken 6 cycles after ``hit_valid``.
Each merged chunk is tagged with its place in the window, as a decode chunk is. ``out_slot`` and ``out_half`` are the
read's ``hit_slot`` and ``hit_half``, and ``out_chunk`` is ``{hit_line, k}`` for the ``k``-th chunk of the line (``k`` = 0
to 3), so the chunks leave in byte order. The collector uses only ``out_merged`` and that order, because each slice has
at most one merged-line read outstanding.

There is one exception to the order. When the last byte of a decode line has been written, that line's remaining chunks
go out before a merged line starts, to hold the line-drain bound, and the merged line then waits up to two more cycles.
The copy engine also waits in the cycle in which the row leaves the banks, unless a decode line goes first, so that no
decode line has its last byte written behind a merged line that has taken the stream. Error chunks carry no data and
always wait for a merged line. Once a merged chunk has left, the other three follow before any decode chunk. A
merged-line read always returns the row without error, since error lines never reach the slice as merged reads.

The slice keeps no per-slot state. The top never sends a page into a slot before the collector has retired the slot's
previous page, so the window region of a slot is free whenever new input for it arrives. The remaining chunks of a
sub-block whose decode ended early can still reach the slice under the old slot number after that page has retired, even
after a new page has taken the slot, but they come before any input of the new page and the slice drops them without a
write.


Top pipeline
------------

Intake
~~~~~~

An accepted read enters a two-entry read queue, and the read at its head is looked up the cycle after it is accepted at
the earliest. A read whose lookup cannot proceed in its cycle (its slice's ``hit_`` port busy, the answer queue full, the
head table's port taken) changes places with the read behind it, unless both read the same line, so the other read is
looked up in the next cycle. A first waiting read accepted behind a merged-line read that waits for its port therefore
reaches its line before the line completes. In the cycle after such a pass, the lookup may not allocate the slot whose
page the passed read matched, so that a passed read of a retired page is still answered with a retry. The lookup compares the page with the four slot page numbers and reads the line's state from flops, two
bits per line (completed, and waiting before completion or failed after it). The state is updated in parallel with the
lookup, and a line-complete event in the lookup's own cycle counts as already completed. The lookup has one of these
outcomes:

* The page matches a retired slot. The read is answered with ``hrsp_retry``, because the page is already in its frame
  and the expander redirects the read there.
* The line has completed with an error. The read is answered with ``hrsp_err`` and no window read.
* The line has completed. The read becomes a merged-line read to the slice that owns the line (a merged hit).
* The line is still being decoded and no read waits on it yet. The read becomes the line's first waiting read.
* The line is still being decoded and already has a waiting read. The read goes into the entry table.
* The page matches no slot. The read allocates a slot and pops a frame, and the page is fetched. Its tag is kept in the
  slot register, so the faulting read's response needs no table read.

The first waiting read of a line is written into the head table at ``{slot, L}``. For each slice the intake keeps the
draining line, from its first chunk to its completion, and a head register that holds the tag of that line's first
waiting read. When the collector reports a line's first chunk, the register is loaded from the faulting read's tag if
this is the faulting line, or from the head table if the line's waiting bit is set. A first waiting read on a line that
is already draining goes straight into the register. The head table is read only for lines with a waiting read, so line
events at the full decode rate leave the intake free to take one read per cycle.

This holds up to the cycle in which the collector takes the line's fourth chunk. The collector decides in that cycle
whether the line owes a response, so the intake tells it of a first waiting read linked to the draining line in the same
cycle (``head_linking``), and the line is then held in the collector until its head register has loaded, a cycle
later. A read linked in any earlier cycle is in the head register or loading when the fourth chunk arrives. For
example, with the third chunk of line 34 taken in cycle 100 and the fourth in cycle 113, a first waiting read looked up
in cycle 105 or in cycle 113 goes into the head register and is answered from line 34, not re-issued. From the next
cycle on the line counts as decoded (the completion bypass), and a read is a merged-line read.

When a line completes, its first waiting read (on the faulting line, the faulting read) takes the response made from the
completing line. Every other read that waited on the line is re-issued later as a merged-line read, or as an error
answer if the line failed. The entry table is one queue in arrival order. The entry table holds 256 later waiting reads,
and the re-issue register takes the oldest of them at once and holds it until its line has completed, so 257 fit. A read
whose line completes late therefore holds up the reads queued behind it, but never past the completion of its own line.

Merged-line reads go to the slice's ``hit_`` port, which carries at most one outstanding read per slice until the
collector has taken the fourth merged chunk. A lookup that finds its slice's port busy waits (letting the read behind it
pass), and it goes ahead of a re-issued read for the same slice. Retry and error answers carry no window data and wait in the answer queue, two places
shared by the lookup and the re-issue, with the lookup first.

Merge protocol
~~~~~~~~~~~~~~

The intake alone owns the line state, the head table, the entry table and the slot counts, and it handles a line-complete
event as one of its own operations, in order with the links. A read looked up before the event is on the line's list and
is answered when the line completes. A read looked up in the cycle of the event or later is a merged hit, because the
line's last byte is then in the window. The rules below settle the points that the plan left open. Most of them were
decided in writing the two Murphi models of the protocol, and two of them close the counterexamples that the models
found. The last two came with the RTL.

``hreq_ready`` is a flop, so it cannot depend on the address that it accepts. It is high in cycle ``t+1`` only if, after
cycle ``t``, the read queue holds at most one read, and at least ``n`` slots (never used or retired), ``n`` frames and
``n`` entry-table entries are free, where ``n`` is the number of reads in the queue plus one. Allocations and entries
taken in cycle ``t`` count as used. Every read therefore stalls while one of these runs short, merged hits and retries
included, and no read ever waits in the queue for a slot, a frame or an entry. ``hreq_ready`` is also low while ``CTRL``
bit 0 is clear and while the core is in reset. The answer queue, a busy ``hit_`` port and a head-table read only hold the
lookup for a few cycles. A second read behind a waiting one is looked up first (the pass, see Intake), and the read
queue fills and ``hreq_ready`` falls only when both wait. The queue takes a second read only while two slots are free,
so with three or four pages in flight a read waiting for its port holds ``hreq_ready`` low instead, and the next read is
not accepted until it has gone. No deadlock follows, because pages in flight finish without new reads.

Each slot counts the responses that it still owes. The count rises by one at allocation, for each waiting read and for
each merged hit, and falls by one in the cycle in which the host takes a counted response. A re-issued read is not
counted again. Retry answers and the error answer to a read of a failed line are not counted, because they carry no
window data. A per-slot written flag is set when the page's last frame write is accepted. Retire is decided in every
cycle from the registered written flag and count, and the slot retires in the first cycle with the flag set and the
count at zero. One slot retires per cycle.

Allocation takes a never-used slot first, the lowest-numbered, and otherwise the slot that retired longest ago. A retired
slot keeps its page number, marked retired, until it is allocated again. A read that was accepted before its page's slot
retired, but is looked up after, therefore matches the retired slot and gets a retry, rather than decoding the page again
into a second frame.

Four rules cover reads that meet an event in the same cycle:

* When a line's first chunk loads the head register in the same cycle as a link to that line, the register loads the
  result of the link. This closes counterexample C1.
* A slot whose retire is decided in a cycle is compared as retired by the lookup in that cycle. The read gets a retry,
  is not counted, and the expander redirects it to the frame, which is complete by then. This closes counterexample C2.
  Holding the retire for a cycle in which the lookup hits the slot would also close it, but would let a read of a
  written page start a window read.
* The collector picks the register for a line's fourth chunk in the cycle before that chunk arrives (see Collector). A
  first waiting read looked up in the cycle in which the fourth chunk is taken misses that pick, so the intake reports
  the link to the collector in that cycle, which holds the line until the head register has loaded. The read sets no
  waiting bit, since the completion clears the line's bit in that cycle.
* A head-table read for a line's first chunk takes the single-port table ahead of a link, which waits a cycle. First
  chunks of several slices in one cycle read the table one after another, in slice order, and a slice that still waits
  for its read goes ahead of a first chunk reported later, so the head registers load in the order of the first chunks.
  The collector holds a completed line whose head register is not yet loading until it is, and meanwhile gives the
  response register to other lines.

Counterexamples
~~~~~~~~~~~~~~~

Both were found by the pipeline model before the fixes above. The traces are as the model found them, on the protocol
of that time. In the design as built, B in C1 is a later read of the faulting line, whose waiting bit is set at
allocation, and it waits in the entry table. The case remains for the first waiting read of every other line, and the
``race`` run reaches it, with a read looked up in the cycle in which its line's first chunk reaches the collector. No
bench run reaches C2's cycle itself. The ``backpressure`` run offers reads every 14 cycles across a retire (see Design
review), and the pipeline model covers the cycle.

C1, a link in the cycle of the line's first chunk, with ``hrsp_ready`` and ``fw_ready`` low until the end:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Host
     - Intake
   * - 0
     - read A (page P, line 0) accepted
     -
   * - 1
     - read B (page P, line 0) accepted
     - A looked up, misses, and allocates slot 0 and a frame, as the faulting read
   * - 2
     -
     - line 0's first chunk reaches the collector and the head register of slice 0 is loaded, while B is looked up and
       linked to line 0
   * - 3 to 5
     -
     - line 0 completes, and A takes the response from the completing line

Without the fix the register missed B's link. B was never answered and its table word was never freed. Every line, not
only the faulting one, has this case for its first waiting read.

C2, a read looked up in the cycle in which its page's slot retires:

.. list-table::
   :header-rows: 1
   :widths: 10 40 50

   * - Cycle
     - Host
     - Intake and collector
   * - 0
     - read A (page P, line 0) accepted
     -
   * - 1
     -
     - A looked up, misses, and allocates slot 0
   * - 2 to 4
     - ``hrsp_ready`` low
     - lines 0 and 1 complete, A's response waits in the response register, and both frame writes are accepted, the last
       with ``fw_last``, so slot 0 has its written flag set and owes 1
   * - 5
     - ``hrsp_ready`` high, A's response taken, read C (page P, line 1) accepted
     - the count drops to 0 at the end of the cycle
   * - 6
     -
     - retire decided, while C is looked up, hits the completed line 1 and becomes a merged read

Without the fix slot 0 retired at the end of cycle 6 with C's merged read queued. A new page could then take slot 0, and C
would be answered with the new page's bytes under its own tag and no error.

Models
~~~~~~

The protocol was model-checked in Murphi before the intake's RTL was written, and both models have since been brought to
the protocol as built, including the read queue's pass and the collector's order by age. ``make model`` generates each
model with rumur (2 threads), compiles it with ``-O2 -mcx16``, runs it under a 300 s time-out and fails on an error, a
time-out or a missing "No error found". It runs outside CI.

Each model runs at two sizes, because no read can pass another at the base size. The ``hreq_ready`` rule takes a second
read into the queue only while two slots are free. With two slots, the read at the head then never has its page in a
busy slot, so it is neither a merged hit waiting for its ``hit_`` port nor a first waiting read waiting for the head
table. It could only be a retry waiting behind two queued answers, which takes at least five reads. The pass size has a
third slot, one page and a fourth read, so that a merged hit can wait for its slice's port with a read of the page's
other line behind it. Slot reuse needs more pages than slots, so it is reached at the base size only. Both sizes are
built from one source. The pass-size value is written beside each constant that changes, and a cover point that one size
cannot reach carries a marker comment, so that the make rule leaves it out of that size.

.. list-table::
   :header-rows: 1
   :widths: 16 42 14 14 14

   * - Model
     - Size
     - States
     - Rules fired
     - Run time
   * - message level (``dpe_messages``)
     - 2 slots, 2 slices with one line each, 3 pages, 3 reads, 2 entry-table places, 2-place read and answer queues,
       2 frames, a 3-place event queue
     - 1,052,567
     - 4,049,722
     - 38 s
   * - message level, pass size (``dpe_messages_pass``)
     - 3 slots, 1 page, 4 reads, the rest as above
     - 286,819
     - 1,251,006
     - 14 s
   * - intake pipeline, one rule per cycle (``dpe_intake_pipe``)
     - 2 slots, 2 slices with one line each, 3 pages, 3 reads, 2 entry-table places, 2-place read and answer queues
     - 380,415
     - 2,582,499
     - 224 s
   * - intake pipeline, pass size (``dpe_intake_pipe_pass``)
     - 3 slots, 1 page, 4 reads, the rest as above
     - 188,987
     - 1,015,351
     - 118 s

The figures are from one ``make model`` run, which took 8.1 minutes with compiling, on a machine shared with other jobs.
All four runs end with no error. Rumur counts a cover point that is never reached as an error, so every cover point of
each run is reached in them (10 and 9 in the message model at its two sizes, 17 and 15 in the pipeline model). The
base-size pipeline model uses three quarters of its time-out, and most of that goes to the final liveness check, which
runs on one thread.

Both models check that every accepted read gets exactly one response, and that the response carries the page and decode
generation of its own read, the error flag exactly when the read's line failed, and the retry flag exactly when the
lookup found the read's page in a retired slot. They check that each slot's count equals its unanswered counted reads,
that no slot retires or is reused while a read counted against it is unanswered, and that every entry in the entry table
and the re-issue register belongs to an unanswered read of a slot in flight. They also check that a read is never looked
up as a miss if its page held a slot when the read was accepted (busy) or when a pass left it behind (busy or retired).
Such a read gets its line, an error or a retry, and its page is never fetched a second time for it. Their liveness
property asks that from every reachable state a state with no outstanding read can be reached, with the host free to
take responses and frame writes whenever it likes. Rumur's stuck-state check is off, because a finished run idles in one
state.

The message model takes one step of one unit, or one message, at a time, in any order. Its units are the host, the
intake, two slices, the collector, the expander and the software that pushes frames onto the free list. It follows the
intake as built, with these parts:

* the two-entry read queue and the ``hreq_ready`` rule, which counts a slot, a frame and an entry for every read in the
  queue and one more
* the lookup, with its six outcomes, and the lookup waiting while its slice's ``hit_`` port or the answer queue is busy
* the pass, a step of its own, in which a read that cannot be looked up swaps places with the read behind it unless both
  read one line, and the next lookup may not allocate the slot that the passed read's page matched, busy or retired.
  Other steps may come between the pass and that lookup, as the design's events of the same cycle can.
* slot allocation (never-used first, then the slot that retired longest ago), the owed counts, and the retire once the
  page is written and nothing is owed, with the retired slot keeping its page for retries
* the line state, the head table, and a head register per slice that is loaded at the line's first chunk from the
  faulting read or by a read of the head table, which is a step of its own, or straight from a first waiting read on a
  draining line
* the entry table as one queue in arrival order, with the re-issue register holding its oldest read until that read's
  line has completed, and the two-place answer queue
* one merged-line read per slice, answered from the window

A slice sends its line of each page in allocation order, seen as the first chunk and the fourth, and a merged line
whenever it has a merged read. The collector keeps a completed line in its slice's line buffer until the frame-write
register has taken it and, if the head register held a read, the response register too, and the slice sends nothing
meanwhile. The intake takes a line's first chunk, its completion and the response that empties the head register in the
same step as the collector, which stands for the design's same-cycle bypasses. A merged line taken into the response
register, a counted response taken by the host and a page's last frame write reach the intake through the event queue,
as they arrive a cycle late in the design.

Every message that its receiver's state does not expect is an error in the message model. Examples are a line start
while the slice's last line still drains, a second completion of a line, a merged read of a line that is not in the
window or failed, a head-table read with nothing written there, a response for a read that is not outstanding and an
owed-count drop with nothing owed. The model also checks that a page is held by at most one slot, busy or retired, and
that a loaded head register holds an unanswered read of its own line. Each of the planted faults below, one at a time,
makes the model fail at the base size, except the last.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Planted fault
     - First failure
   * - a slot retires once written, whatever it owes
     - invariant that no slot is reused while a response is owed
   * - the re-issue register does not wait for its line
     - a response before its line decoded
   * - a read of a retired page is looked up as a miss
     - invariant that a page is held by one slot
   * - the head register is not loaded from the head table at a line's first chunk
     - head-register invariant
   * - a merged hit is not counted against its slot
     - a wrong error flag in a response
   * - no allocation guard after a pass
     - not reached at either size (see below). In the scenario copy, a read of a page held by a slot looked up as a
       miss, after 81,681 states (3 s).

The allocation guard matters only for a passed retry, since a slot that a merged hit or a waiting read matches is busy
and cannot be allocated in the next cycle. A retry waits only while two answers are queued. For the read behind it to
take the retry's slot, both slots must have been used and retired, the retry's first, so the case needs two pages
decoded and retired, two queued answers, the passed retry and the read behind it, which is six reads. A scenario copy
with 6 reads, run outside ``make model``, whose host sends the pages and lines of that case in order but at any time,
finds the missing guard as above. In the trace, page 0 and page 1 are written and retired, two retries of page 0 wait in
the answer queue, a third read of page 0 is passed, and a read of page 2 takes slot 0. The passed read then finds its
page in no slot and would decode it again into a second frame. With the guard the copy ends with no error (407,015
states, liveness included). Without the check that such a read is never a miss, the faulty copy also ends with no error
(1,717,655 states), because the read is answered with correct data from the second decode.

The pipeline model follows ``dpe_intake`` and ``dpe_collect`` register by register: the two-entry read queue with its
pass and the register of the passed read's slot that guards the next allocation, the ``hreq_ready`` rule, line state
with the same-cycle completion bypass, the head table as a single-port memory read one cycle ahead with a waiting head
read ahead of a new one, the entry table as one queue with its re-issue register, the answer queue, the response and
frame-write picks made a cycle ahead in the design's order, owed counts with the host's response taken a cycle before
the count drops, and one retire a cycle. A first waiting read looked up in the cycle in which its line's fourth chunk is
taken goes into the head register, and the collector counts it in that cycle (``head_linking``).

The picks keep merged lines in the order in which their reads were sent and order decode lines by age, as the collector
does. Each slice has its lateness count, which a chunk waiting on the stream while the slice is held raises by one a
cycle to at most 2 and a cycle without a chunk clears, and each held line has its held age. A line completing now is as
old as its slice's lateness. The older line goes first, a held line wins a tie against one completing now, then the
lower slice, and two held lines keep the order from the cycle in which the later one completed. The model's held age
stops at 2, where the design counts to 7. This is exact, because a held age is only ever compared with a lateness, which
is at most 2, and a held line wins a tie, so every held age from 2 up gives the same order. The response register is
picked for a held decode line, then a late decode line whose fourth chunk is due, a merged line, another decode line
whose fourth chunk is due, the answer queue, and a decode line whose fourth chunk may come later, always only for a
decode line whose head register is loaded or loading. The fourth chunk is predicted from the spacing of the earlier
chunks.

The model also checks that a draining line with a waiting read has its head register loaded or loading, that a loaded
register holds an unanswered read of that line, that a line picked for the response register finds its head register
loaded, that every pick by age finds exactly one line first (the design's selects are one-hot), that no two slices wait
for the head table at once, that a miss never finds every slot taken (a miss held back by the guard is not short), that
an output register is never loaded from an empty buffer, and that a slice never gets a merged read while it still holds
one.

A slice of the model sends one chunk or none in each cycle, with two limits. The chunks of a merged line follow each
other on consecutive cycles, as the drain sends them. The second chunk of a decode line follows the first at once or
after a merged line, which keeps the run inside the time-out. Gaps before the first, third and fourth chunks still give
every other timing, but a line whose third chunk follows its second at once, with its first more than two cycles earlier
and no merged line between, is left out. While its line is held, a slice may or may not have a chunk waiting on the
stream in each cycle, which gives every lateness. Both outcomes of the prediction are reached, including a line picked a
cycle after its third chunk, and no spacing makes a pick lose a response or a frame write. Whether a prediction is right
only changes the line drain, which the model does not measure.

Only slice 1's lines can fail in the pipeline model. With failures on both slices, the lateness counts took the base
size from 428,858 to 946,864 states, which does not fit the time-out. With failures on one slice it has 380,415. The
message model lets every line fail.

With the link in the cycle of the fourth chunk counted, every property holds. Each of the planted faults below, one at a
time, makes the pipeline model fail at the base size, except the third, which needs a head register that waits and is
run on the larger copy described below. Two threads share the search, so the count at a first failure differs a little
from run to run.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Planted fault
     - First failure
   * - the collector does not count a first waiting read linked in the cycle of its line's fourth chunk
     - head-register invariant, after 95,971 states (12 s). The line leaves with no response owed, the read
       stays in the head register, and the slice's next line starts to drain under it.
   * - a line whose fourth chunk is due is picked for the response register whatever its head register holds
     - assertion that a line is picked while its head register is empty, after 571 states
   * - a held or streamed line is picked while its head register only waits for the head table
     - the same assertion, after 2,643,226 states of the copy with 3 slots and 4 reads (382 s)
   * - a slot whose retire is decided in the lookup's cycle is compared as neither busy nor retired
     - a read of a page held by a slot looked up as a miss, after 24,170 states (2 s). The read was accepted
       while its page's slot was busy and is looked up in the retire cycle (counterexample C2's cycle).
   * - the order of two held lines is not kept when both complete in one cycle
     - two lines first in a pick, after 73,704 states (10 s)

The guard cannot be reached in the pipeline model. It needs a passed retry, and in the pipeline the answer queue only
fills while the response register holds a response that the host does not take, so the case takes seven reads.

The models leave out these parts of the design:

* slices three and four and the other lines of a slice, since each model has two slices with one line each
* in the message model, all order within a cycle: the head table's single port, the lookup going ahead of a re-issue,
  the answer queue's priority, the collector's register picks and the chunk order on a slice's stream. A link in the
  cycle in which its line completes exists only with cycles, so the message model leaves it out, and the pipeline model
  checks it.
* in both models at the base size, every pass, and at the pass size, every pass but a merged hit passed by a read of the
  same page's other line. A passed retry, and with it the allocation guard, is reached in neither (see above).
* in the pipeline model, a short free list (it is taken as never short, which keeps the liveness check inside the
  time-out), a gap between a decode line's first and second chunks (see above), failures on slice 0's lines (see above),
  and a merged line taken past a held decode line, since a held line there holds its slice's merged line too
* in the pipeline model at both its sizes, every head-table port conflict. With 2 slots and 3 reads no head register
  ever waits, because two lines that start together with waiting reads need a fourth read, and with the ``hreq_ready``
  rule a third slot, and at the pass size, with one page, the faulting line's head register loads without the table.
  The head-port order and the loaded-or-loading gate are exercised in a copy with 3 slots and 4 reads, run outside
  ``make model`` on 2 threads. It reaches 27,037,833 states in 6,436 s with every invariant and assertion holding
  (22,003,447 states before the pass and the order by age were modelled). Its liveness is not checked, and it cannot
  reuse a slot, which needs a fourth page.
* in both, the ``CTRL`` enable, the AXI4-Lite side and resets
* frame numbers and line data, of which only the page, the decode generation and the error flag are carried, with the
  count of frame writes checked through ``fw_last``

The testbench covers what neither model reaches: four slices and 64 lines a page in every run, head-table port conflicts
in ``drain`` and ``resources``, an empty free list in ``resources``, the ``CTRL`` enable in ``axil`` and resets in
``core_reset`` and ``ctl_reset``. Neither model measures latency, so the order in which merged lines leave the
collector, the order of decode lines by age and the fourth-chunk prediction are followed but not checked.

Fetch and dispatch
~~~~~~~~~~~~~~~~~~

A new page enters a four-entry page queue, and each slice takes the next page from it when it has finished its previous
one. Each slice decodes first the sub-block on the half of the faulting line, then its other sub-block. It has two beat
buffers, one per half. At page start both halves ask for their first beat, and a half asks for its next beat once its
buffer has been sent to the slice, until the beat that came back marked last. Every request asks for one beat, so a
request never leaves without buffer space for its beat, and the engine is always ready for read data.

Each slice ranks its requests by its own page: the half that holds the faulting line before the other half, and within a
half the faulting line's slice first and then the slices after it in cyclic order (for a faulting line in slice 2:
slices 2, 3, 0, 1). Requests waiting together are sent in rank order, and of two with equal ranks, from slices on
different pages, the one of the lower-numbered slice goes first. The first beats come back one per cycle on the single
read channel, so the slices start in different cycles and on a uniform page their lines complete in different cycles. A
beat goes into the buffer that its ``cpg_rd_sub`` names, and ``cpg_rd_slot`` is not used, since each buffer has at most
one beat outstanding. Each accepted beat is first registered beside the west pins, behind a clock gate of its own, and
reaches its buffer a cycle later. Loaded straight from the pins, each data bit had to reach eight buffers along the west
strip in what the port's input delay left of the cycle.

The dispatch cuts each beat into 128-bit chunks and sends them to the slice under credits. A slice grants ``IN_DEPTH``
(4) credits after reset and returns one each time an input-buffer entry is freed.

Collector
~~~~~~~~~

Each slice has a decode line buffer and a merged-line buffer of four chunk registers each. The response register and the
frame-write register are 512 bits each, and each loads through a one-hot select that was decided and registered in the
cycle before. A line's fourth chunk can go straight from the stream into an output register, but only into one that was
picked for it when its third chunk was taken. A line that finds no register picked for it stays in its buffer and leaves
from there. A decode line held this way holds its slice with ``out_ready`` low until both outputs have taken it, and that
is how two lines completing together are spread over successive cycles. A merged line on the stream is still taken past
a held decode line. The slice sends a merged line's chunks on consecutive cycles once the first has left, so a merged
chunk on the stream, other than a fourth chunk being taken, keeps ``out_ready`` high for the next cycle, and only the
first merged chunk behind a held line can wait a cycle.

Every decode line goes to the frame-write register, and a decode line whose head register is loaded or loading also goes
to the response register. The response register is picked, in this order, for a held decode line that owes a response, a
decode line whose fourth chunk is due in the next cycle, owes one and is late, a merged line, any other decode line whose
fourth chunk is due and owes one, the answer queue, and any other decode line whose third chunk has been taken. A fourth
chunk counts as due when the third came right after the second, or came a cycle ago, because at ``MATCH_BYTES`` 8 a
slice that keeps up with the decode sends a chunk every other cycle. A decode line is picked only when its head register
is loaded or loading, so that the register never waits a cycle for a tag. A merged line whose third chunk was taken sends
its fourth in the next cycle, whereas a decode line's fourth chunk can come many cycles later, so a merged line goes
ahead of a decode line that is on time.

Decode lines go to the response register oldest first, by the age of their last byte as the collector can tell it. A
held slice stops its stream, and the chunks queued behind it in the slice's accumulator then leave later than their
last bytes were written. The collector therefore keeps a lateness count for each slice: one more for each cycle in which
a chunk waits on the stream with ``out_ready`` low, up to 2 (the accumulator's depth), and back to 0 after a cycle with
no chunk. A line completing now is as old as its slice's count, and a held line ages a cycle each cycle. Among lines of
equal age a held line goes first, then the lower slice. Two held lines keep the order they had when the later of them
completed. For example, with lines of slices 0 and 3 completing together on time, and a line of slice 1 completing a
cycle later with a count of 2, slice 1's line goes first, then slice 0's and slice 3's. A line counts as late when its
slice's count is not 0.

Among complete merged lines, the response register takes the one whose read was sent first, which the collector keeps
as a 4 x 4 age matrix set by ``hit_valid``. A merged line whose chunks are still on their way can be overtaken. Reads are
accepted one per cycle, so a merged line then waits for the response register only behind lines of reads accepted
before it, whose bounds end earlier.

The response register's clock gate opens whenever the register is free and picked, also for a streamed line whose
fourth chunk has not arrived in that cycle; the register then takes data that has no meaning, and ``hrsp_valid`` stays
low. Only ``hrsp_valid``, ``hrsp_tag``, ``hrsp_err`` and ``hrsp_retry`` wait for the chunk. The stream's completion comes
from the slices' output registers across the die, and as the gate's enable it was the top's worst setup path.

The frame-write register goes first to a slice with a merged read outstanding, held or with its fourth chunk due,
and among those to the slice whose merged read was sent first, because a held decode line can still delay the merged
line behind it. Then it takes a held decode line, first one that the response register has taken or that owes no
response, since that frees its slice, and among those the oldest. After the held lines come a line whose fourth chunk is
due and any other line whose third chunk has been taken.

The collector reports to the intake each line's first chunk and its completion, one cycle after the chunk is taken, the
fourth chunk of a line in the cycle in which it is taken, each merged line taken into the response register, the host
taking a counted response, and the acceptance of a page's last frame write. It counts the frame writes of each slot and
sets ``fw_last`` on the 64th.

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
     - read queue, ``hit_`` register, slice hit register, window address, four chunks through the slice output register
       (the first straight from the window banks), response register
     - 9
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
output registers in one cycle, and that path is timed flat across both levels. With four lines completing together, the
response register takes them in cycles 2, 3, 4 and 5.

Decode lines that complete close together, while merged lines of other reads leave, can want the response register
faster than one a cycle. The collector then serves them oldest first, and a merged line goes after a late decode line.
The lateness count is an upper bound of each line's real lateness, so in a long enough burst a line can still miss the
bound by a cycle. This is a known miss of the bound at ``MATCH_BYTES`` 16: the ``drain`` run misses it at 1 of seeds 1
to 40 (seed 39, 6 cycles) and the ``drain_stress`` run at 1 of seeds 1 to 20 (seed 15, 6 cycles), and neither misses at
8. Both pass at seed 1, which ``make sim`` runs.

The merged hit's three cycles of margin are for the waits of its merged line on the way out. In the slice, the rest of
a decode line whose last byte is written goes ahead of the merged line, which costs up to two cycles. In the collector,
the first merged chunk waits a cycle behind a held decode line, and the merged line waits for merged lines of reads
accepted before it and for held decode lines that owe a response. In the ``merged`` run, hits beside the finishing
decode lines of their own and other slices take up to 12 cycles.

The margin does not cover a wait for the slice's ``hit_`` port. A merged-line read holds the port for about eight
cycles, and a second read to the same slice needs eight more cycles of the slice's output stream, so it takes 14 to 18
cycles. That is window contention, which the bound leaves out, so the measurement leaves out a hit that finds another
merged-line read to its slice accepted and still unanswered, including a read accepted less than 3 cycles after its
line completed and a waiting read that is re-issued. It also leaves out a read accepted while an earlier merged-line
read waits for its slice's ``hit_`` port, whatever the read's own slice, because such a read waits a cycle while the
lookup passes the waiting read, and waits for the port itself when it reads the same slice.

With that rule the ``workload`` run over seeds 1 to 40 (``make sim RUN=workload SIM_SEED=N``) measures a worst merged
hit of 12 cycles at ``MATCH_BYTES`` 16 (at one seed, 11 at the others) and 11 at 8, and a worst line drain of 4 cycles
at 16 and 3 at 8.

The top-level testbench prints each figure once per run, as the worst case seen in that run:

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Figure
     - Measured as
   * - ``FIGURE merged_hit_cycles N``
     - from the cycle in which the read is accepted to the cycle in which its response is valid, over merged hits on
       lines completed at least 3 cycles before, that see ``hrsp_ready`` and ``fw_ready`` high from their acceptance on
       and find no other merged-line read to their slice accepted and still unanswered, leaving out a read accepted
       while an earlier merged-line read waits for its slice's ``hit_`` port. Every read counts as a merged-line read
       except a retry, a read of an error line and the first waiting read of a line (on the faulting line, the faulting
       read). The first waiting read is the first read of the line accepted before the cycle in which the line's last
       byte is written.
   * - ``FIGURE line_drain_cycles N``
     - from the cycle in which the slice writes the line's last byte into its window to the cycle in which the response is
       valid, over the first answered read of each line, accepted at least 8 cycles before that byte, with ``hrsp_ready``
       high from that byte on
   * - ``FIGURE page_decode_cycles N``
     - for each slice, from its first window write of the page to its last, both included, and the largest over the four
       slices
   * - ``FIGURE literal_page_decode_cycles N``
     - as page decode, over a literal-heavy page

The page-decode test pages are a zero page and a repeated-pattern page of period 16, as a standard LZ4 block encoder
writes them, with the final five literals of each sub-block. The testbench does not reach inside the design. Instead,
the simulation model of the window macro reports every write (instance path, row and bit mask) to the testbench at the
write clock edge, and the testbench derives from these events the cycle in which each line's last byte is written and
each slice's first and last write of a page. The instance path names the slice as ``u_slice<N>`` and the bank as
``g_bank[<b>]``, so ``dpe_window`` names its bank generate block ``g_bank`` and the ``dpe_wbank`` instance in it
``u_bank``.

The literal-heavy page is the ``text`` test case, English-like words as a standard LZ4 block encoder writes them. About
65% of its bytes are literals, its matches are 4 to 10 bytes long, and the page takes 59 beats. Each slice waits a memory
round trip for every beat, so this figure follows the memory latency and the fetch pipeline, not the copy engine, and it
has no bound. The ``literal_page`` run fetches the page twice, with the faulting read in slice 0 and then in slice 1,
from a memory with a latency of 100 cycles, as ``long_match`` does for the page-decode test pages. The sign-off bench
takes at most twelve runs, so ``literal_page`` runs only in ``make sim``.

The line drain is measured in three runs. ``drain`` lines up four lines that complete in one cycle, sends reads behind
merged-line reads that wait for their slice's ``hit_`` port at a range of offsets before the read's line completes,
and reads every line of zero, pattern and ``text`` pages in random orders, with 16 repeated reads a page in 48 of
them. ``drain_stress`` reads 1,500 such pages with repeated reads, behind a memory of 2 to 16 cycles. It takes about
400,000 cycles, and since the sign-off bench runs every mutant and both netlists too, it runs only in ``make sim``.
``workload`` gives the figure under a sustained load.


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
domain is sampled twice on ``clk``, and the strobe, registered on ``clk``, is high in the ``clk`` cycle that starts a
``ctl_clk`` cycle. Registers in the ``clk`` domain that feed the ``ctl_clk`` domain change only in strobe cycles, and
registers in the ``clk`` domain capture data from the ``ctl_clk`` domain only in strobe cycles. These paths are timed as
ordinary single-cycle paths with no exceptions. The phase measurement of the reference design is not built, because both
clocks come from one divider with aligned edges.


Resets
------

Each domain has its own active-low reset input, ``rst_n`` for the core and ``ctl_rst_n`` for control. Each is
synchronized in its own domain by ``dpe_sync`` (two plain D flops) and used synchronously, so there is no asynchronous
set or reset anywhere and every flop can be replaced by a scan flop. ``rst_n`` must stay low for at least 6 ``clk``
cycles, the core ports' quiet limit, and ``ctl_rst_n`` for at least two ``ctl_clk`` cycles.

The core reset is asserted as soon as the synchronized ``rst_n`` is low, and it is released on the first strobe after the
synchronized ``rst_n`` is high. The AXI4-Lite side keeps its own copy of the core reset, which is asserted at once and
released on the next strobe after that, so the control side never sees the core out of reset before it is. The strobe
stops while the control domain's synchronized reset is low, so a core reset cannot end during it and ends on the first
strobe after it. The port timing that follows is given in the Rigaudon-DPE interface, section Resets at the ports.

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

A reset of both domains at once is the two columns together. The history registers, the window and the table macros are
not cleared by a reset. Nothing reads them before it has written them again.


Modes and scan
--------------

The modes are ``func`` and ``shift``, and constraints are written per mode. In ``shift`` both clock ports carry the
100 MHz scan clock and ``scan_en`` is high.

Scan is full, with chains of at most 500 flops and one clock domain to a chain. Scan insertion is our own odb script,
because the flow's scan commands fail on ASAP7. After floorplan every ``DFFHQNx`` flop is swapped for the ``SDFHx`` of the
same drive and threshold. Both have only an inverted output, so the data inverts at every flop along a chain, and shift
patterns must allow for it. After global placement the flops are stitched by location, each domain cut into vertical
bands of equal size, one chain to a band. No chain ends on the first stage of a synchronizer. The stitcher fails when a
level needs more chains than it has free scan ports.

The top's own flops came to 11,579 on ``clk`` and 85 on ``ctl_clk`` (run ``top_place_1``). At 500 flops a chain the
``clk`` flops need 24 chains and the ``ctl_clk`` flops one, where the plan gave the top 20, so the top has 26 chains of
its own, and the spare one goes to ``clk``.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Top port bits
     - Chains
   * - ``scan_in[10*s+9:10*s]``, ``scan_out[10*s+9:10*s]``
     - the 10 chains of slice ``s`` (``s`` = 0 to 3), 317 flops each (run ``slice_place_2``)
   * - ``scan_in[65:40]``, ``scan_out[65:40]``
     - the top's own 26 chains, 25 on ``clk`` with 463 or 464 flops each and one on ``ctl_clk``

The 25 ``clk`` chains hold up to 12,500 flops. In RTL, ``scan_out`` is tied to zero at both levels, the top's
``scan_in[65:40]`` is left unread, and the stitcher takes the unread ``scan_in`` bits as the top's chain ports.

Clock gates (``ICGx1_ASAP7_75t_R`` behind ``dpe_icg``, test enable tied to ``scan_en``) gate the beat buffers, the line
and merged-line buffers, the output registers, the history and every slice stage that idles.


Back-pressure and resources
---------------------------

Every channel is valid/ready except the slice's ``in_`` (credits) and ``hit_`` (one outstanding per slice). No data is
dropped under back-pressure on any port.

* ``hrsp_ready`` low holds the response register. Lines that need a response wait in the collector, the slices are held
  with ``out_ready`` and decoding stalls. A slot is not retired while it owes a response.
* ``fw_ready`` low holds the frame-write register, with the same effect on the slices.
* ``cpg_req_ready`` low holds the request, and the slices wait for input.
* ``cpg_rd_ready`` is high whenever the core is out of reset, because beats are requested only into free buffers.
* ``hreq_ready`` falls when a resource runs out, by the rule in Merge protocol.

Three resources can run out. There are 4 slots, the free list holds up to 256 frames, and the entry table and the
re-issue register together hold 257 later waiting reads (see Intake). The head table has a word for every line, so it
never runs out. An accepted read is never refused or dropped. The engine never returns frames to the free list, so
software must keep it filled (``STATUS`` gives the count), and after a core reset no read is taken until a frame has
been pushed.


Floorplan
---------

The die is a rectangle with its long side west to east. The four slices form a 2 x 2 array in the middle, at 48%
utilization, because their aligners are wire-bound, with plain 8 um channels between them, within the 12 um that the
statement of work allows. The floorplan scripts derive both outlines from the netlists. A slice's core is its cell area,
with every flop at its scan twin's size, at 48%, plus its eight banks with their 2 um halos. The top's east strip is the
area of the intake and the collector at 48% over the die height, plus the column of the three tables. The west strip is
18 um, and the north and south strips keep their planned 22 um.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Direction
     - Sum
     - Size (run ``top_grt_2``)
   * - west strip + slice + channel + slice + east strip
     - 18 + 129.82 + 8 + 129.82 + 52.62
     - 338.26 um
   * - south strip + slice + channel + slice + north strip
     - 22 + 85.32 + 8 + 85.32 + 22
     - 223.02 um

The sums are rounded up to the site and row grid, and the die comes to 1.52:1. The slice is 129.82 x 85.32 um, sized at
48% of its synthesized cells, and its routed cells fill 53.9% (run ``slice_signoff_2``). The east strip is about twice
the planned 25 um, because the top's logic is about twice its estimate, and the intake and the collector must sit beside
the east pins (run ``top_floorplan_2``). The west strip is wider than the planned 8 um because every bit of the 512-bit
read data runs both north and south from its pin, and 8 um holds about 380 vertical tracks once a quarter is held back
for the detailed router. With 8 um the top's first global route did not converge (run ``top_grt_1``). The channels
between the slices are kept for wires by soft placement blockages, and the south row's scan ports stand on the south edge,
because cells in the channels and scan wires from the north edge crossed the slices, where only M7 is left (run
``top_grt_3``).

Every slice has all its 311 pins on one long edge, 141 for ``in_`` with its credit, 140 for ``out_`` with its ready,
7 for ``hit_``, 10 + 10 for scan and 3 for clock, reset and scan enable. On 129.82 um at the 48 nm pin pitch of M5 that is
one pin in about eight tracks. The north row faces north and the south row is mirrored (MX) to face south, so
no data crosses the channels between slices. Inside a slice the window banks stand in facing pairs along the inner edge,
with the bank select between each pair, the parser near the input pins and the drain near the output pins.

The strips around the array hold the top's logic:

* The west strip holds the fetch and dispatch beside the 512-bit west pins.
* The north and south strips carry the beat data from the west strip to the beat buffers, which sit in the strips beside
  their slices, and the slice output streams to the east strip, unregistered. The control unit sits in the north strip
  under the AXI4-Lite pins.
* The east strip holds the intake, the collector and the three top macros (42 um long), beside the east pins.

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
     - 223.02 um
   * - east
     - ``hreq_`` (64), ``hrsp_`` (532), ``fw_`` (588)
     - 1,184
     - 223.02 um
   * - north
     - ``axil_`` (106), clocks and resets (4), scan (93)
     - 203
     - 338.26 um
   * - south
     - scan chains 20 to 39 of the south row's slices (40)
     - 40
     - 338.26 um

The east edge has about 4,500 tracks at 48 nm, so its pins use about one track in four.

Slices route signals on M1 to M6, and their power pins are M6 straps. The top routes signals on M1 to M7 and joins the
slices from M7 straps. M8 and M9 carry power only.


Power grid and IR drop
----------------------

The static IR-drop limit is 3% per rail. Because the drops of the two levels add, it is shared as 1% inside a slice and
2% from the top's bumps to the slice pins and top cells. The top is fed from an assumed bump grid on the M9 straps, with
each rail's bumps at a 43.2 um pitch, which the integration notes state. Macro power is taken as 1.2 mW for each window
macro and 2.0 mW for each 256-word macro, so a slice carries 8 x 1.2 = 9.6 mW of macro power and the engine
32 x 1.2 + 3 x 2.0 = 44.4 mW. The logic's share comes from the activity of the sustained-workload testbench run.


Timing budget
-------------

Timing is signed off at the slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also at the fast corner. Setup
uncertainty is 35 ps and hold uncertainty 8 ps.

The clock period is 1,176 ps. Taking away the 35 ps of setup uncertainty and 5% OCV (59 ps) leaves
1,176 - 35 - 59 = 1,082 ps, about 1,080 ps for logic and wire.

The macros have only a typical view, so their 218 ps clock-to-output is derated by 10% to 218 x 1.1 = 240 ps, and every
figure that rests on it is an estimate. The two paths that were expected to set the slice's timing are these:

.. list-table::
   :header-rows: 1
   :widths: 30 40 15 15

   * - Path
     - Contents
     - Needs
     - Margin
   * - window read
     - macro clock-to-output, bank select per lane, register
     - about 400 ps
     - 680 ps
   * - history loop
     - lane source select from history, window bytes or literals, history write
     - about 500 ps
     - 580 ps

In the placed slice the closest paths turned out to be the parser's and the unregistered ``out_ready`` stall (see Drain).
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

The slice's ports are registered inside the slice, except ``out_ready`` (see Drain), and their paths through the strips
are timed flat across both levels.


Sign-off
--------

The levels ``dpe_slice`` and ``dpe_top`` are signed off separately, each against its own limits, and the top's testbench
tests the slices in place. A bench of the slice alone checks what the top cannot see, the tags of merged chunks. Our own
scripts cover what the sign-off command does not measure: scan shift through every chain of the routed netlists, a
four-state reset simulation, flat timing across both levels with the clock skew at the slice's port registers, the SLVT
share, utilization, channel widths, pin sides and macro orientation. ``make signoff`` builds both levels to GDS and runs
the sign-off command on each and every own script.


RTL freeze
----------

The RTL is frozen at commit ``9b64814``, the RTL of the first full pass of both levels to GDS. From then on an RTL change
needs a reason from a report, a review or a failing test, and its commit names it.
