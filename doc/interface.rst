Rigaudon-DPE interface
======================

``dpe_top`` meets the expander on all four edges. The west edge asks memory for compressed pages and takes their read
data, the east edge takes host reads and returns responses and frame writes, and the north edge carries the clocks,
resets, scan and the AXI4-Lite control port. The south edge carries only the scan ports of the south row's slices. Every port is registered inside the block, so an input goes straight into a
flop and an output comes straight from one, and no path runs from port to port. Directions are seen from the engine.


Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 19 6 6 7 9 53

   * - Port
     - Width
     - Dir
     - Edge
     - Clock
     - Meaning
   * - ``clk``
     - 1
     - in
     - north
     -
     - core clock, 850 MHz, and the scan clock in mode ``shift``
   * - ``ctl_clk``
     - 1
     - in
     - north
     -
     - control clock, 425 MHz from the same divider with rising edges aligned to ``clk``, and the scan clock in mode
       ``shift``
   * - ``rst_n``
     - 1
     - in
     - north
     - async
     - core reset, active low, synchronized in the ``clk`` domain
   * - ``ctl_rst_n``
     - 1
     - in
     - north
     - async
     - control reset, active low, synchronized in the ``ctl_clk`` domain
   * - ``scan_en``
     - 1
     - in
     - north
     - shift
     - scan shift enable, also the clock gates' test enable, low in mode ``func``
   * - ``scan_in``
     - 66
     - in
     - north
     - shift
     - chain inputs, bits ``[10*s+9:10*s]`` to slice ``s`` and bits [65:40] to the top's own 26 chains
   * - ``scan_out``
     - 66
     - out
     - north
     - shift
     - chain outputs, mapped like ``scan_in``
   * - ``cpg_req_valid``
     - 1
     - out
     - west
     - ``clk``
     - compressed-page request valid
   * - ``cpg_req_ready``
     - 1
     - in
     - west
     - ``clk``
     - memory takes the request
   * - ``cpg_req_page``
     - 34
     - out
     - west
     - ``clk``
     - page number, ``hreq_addr[45:12]`` of the faulting read
   * - ``cpg_req_slot``
     - 2
     - out
     - west
     - ``clk``
     - page slot, returned with the read data
   * - ``cpg_req_sub``
     - 3
     - out
     - west
     - ``clk``
     - sub-block, returned with the read data
   * - ``cpg_req_beat``
     - 4
     - out
     - west
     - ``clk``
     - first beat asked for, counted from 0 within the compressed sub-block
   * - ``cpg_req_count``
     - 4
     - out
     - west
     - ``clk``
     - number of beats asked for, 1 to 15, and always 1 from this engine
   * - ``cpg_rd_valid``
     - 1
     - in
     - west
     - ``clk``
     - read data valid
   * - ``cpg_rd_ready``
     - 1
     - out
     - west
     - ``clk``
     - engine takes the beat, high whenever the core is out of reset
   * - ``cpg_rd_data``
     - 512
     - in
     - west
     - ``clk``
     - one beat of compressed data, byte 0 in bits [7:0]
   * - ``cpg_rd_slot``
     - 2
     - in
     - west
     - ``clk``
     - slot of the request that this beat answers, not used by the engine
   * - ``cpg_rd_sub``
     - 3
     - in
     - west
     - ``clk``
     - sub-block of the request that this beat answers
   * - ``cpg_rd_last``
     - 1
     - in
     - west
     - ``clk``
     - last beat of the compressed sub-block
   * - ``cpg_rd_bytes``
     - 7
     - in
     - west
     - ``clk``
     - valid bytes in this beat, 1 to 64, from byte 0, and 64 in every beat but the last
   * - ``cpg_rd_err``
     - 1
     - in
     - west
     - ``clk``
     - memory read error on this beat
   * - ``hreq_valid``
     - 1
     - in
     - east
     - ``clk``
     - host read valid
   * - ``hreq_ready``
     - 1
     - out
     - east
     - ``clk``
     - engine takes the read
   * - ``hreq_addr``
     - 46
     - in
     - east
     - ``clk``
     - byte address, page in [45:12] and line in [11:6], bits [5:0] ignored
   * - ``hreq_tag``
     - 16
     - in
     - east
     - ``clk``
     - host tag, returned with the response
   * - ``hrsp_valid``
     - 1
     - out
     - east
     - ``clk``
     - response valid
   * - ``hrsp_ready``
     - 1
     - in
     - east
     - ``clk``
     - host takes the response
   * - ``hrsp_tag``
     - 16
     - out
     - east
     - ``clk``
     - tag of the read answered
   * - ``hrsp_data``
     - 512
     - out
     - east
     - ``clk``
     - the 64-byte line, byte 0 in bits [7:0], zero with ``hrsp_retry``, without meaning with ``hrsp_err`` and while ``hrsp_valid`` is low
   * - ``hrsp_err``
     - 1
     - out
     - east
     - ``clk``
     - the line ended in a decode error
   * - ``hrsp_retry``
     - 1
     - out
     - east
     - ``clk``
     - the page is already in its frame, and the read must be sent there
   * - ``fw_valid``
     - 1
     - out
     - east
     - ``clk``
     - frame write valid
   * - ``fw_ready``
     - 1
     - in
     - east
     - ``clk``
     - expander takes the frame write
   * - ``fw_frame``
     - 32
     - out
     - east
     - ``clk``
     - frame number, taken from the free list
   * - ``fw_page``
     - 34
     - out
     - east
     - ``clk``
     - page number, so the expander can map the page to the frame
   * - ``fw_line``
     - 6
     - out
     - east
     - ``clk``
     - line within the page and the frame
   * - ``fw_data``
     - 512
     - out
     - east
     - ``clk``
     - the decoded line, byte 0 in bits [7:0], without meaning with ``fw_err``
   * - ``fw_last``
     - 1
     - out
     - east
     - ``clk``
     - last of the page's 64 frame writes
   * - ``fw_err``
     - 1
     - out
     - east
     - ``clk``
     - the line ended in a decode error
   * - ``axil_awvalid``, ``axil_awready``
     - 1, 1
     - in, out
     - north
     - ``ctl_clk``
     - write address handshake
   * - ``axil_awaddr``
     - 12
     - in
     - north
     - ``ctl_clk``
     - write byte address
   * - ``axil_wvalid``, ``axil_wready``
     - 1, 1
     - in, out
     - north
     - ``ctl_clk``
     - write data handshake
   * - ``axil_wdata``
     - 32
     - in
     - north
     - ``ctl_clk``
     - write data
   * - ``axil_wstrb``
     - 4
     - in
     - north
     - ``ctl_clk``
     - write byte strobes
   * - ``axil_bvalid``, ``axil_bready``
     - 1, 1
     - out, in
     - north
     - ``ctl_clk``
     - write response handshake
   * - ``axil_bresp``
     - 2
     - out
     - north
     - ``ctl_clk``
     - write response
   * - ``axil_arvalid``, ``axil_arready``
     - 1, 1
     - in, out
     - north
     - ``ctl_clk``
     - read address handshake
   * - ``axil_araddr``
     - 12
     - in
     - north
     - ``ctl_clk``
     - read byte address
   * - ``axil_rvalid``, ``axil_rready``
     - 1, 1
     - out, in
     - north
     - ``ctl_clk``
     - read data handshake
   * - ``axil_rdata``
     - 32
     - out
     - north
     - ``ctl_clk``
     - read data
   * - ``axil_rresp``
     - 2
     - out
     - north
     - ``ctl_clk``
     - read response

Clock frequencies, port timing budgets and the scan chains are given in the Rigaudon-DPE specification, sections Clocks,
Timing budget and Modes and scan.


Transfers
---------

Every channel uses valid and ready. A transfer takes place at a rising edge of the channel's clock at which both are
high. Once valid is high it stays high, with its payload unchanged, until the transfer. Ready may rise and fall at any
time. This holds in both directions, for the engine and for its partners. The one exception is a reset, which drops an
offer that the engine is making (see Resets at the ports).


Host reads and responses
------------------------

A host read names any byte of a 64-byte line and is answered with the whole line. Every accepted read gets exactly one
response, carrying its tag. Responses may come back in any order, so the host must keep the tags of its outstanding reads
distinct. The engine does not check them.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 46

   * - Response
     - ``hrsp_err``
     - ``hrsp_retry``
     - ``hrsp_data``
   * - line
     - 0
     - 0
     - the decoded line, byte ``i`` of the line in bits ``[8i+7:8i]``
   * - decode error
     - 1
     - 0
     - no meaning (see below)
   * - retry
     - 0
     - 1
     - zero

``hrsp_err`` and ``hrsp_retry`` are never both set. A decode-error response that comes from a waiting read or a merged
hit on a failed line carries zero data. One made from the completing line (the first waiting read of that line) can
carry decoded bytes in the 16-byte chunks that left the slice before the error was found, so the host must ignore the
data of every error response. A read is answered according to what the engine holds for its page when the read is
looked up:

* A page that is in flight and whose line is decoded returns the line from the window (a merged hit), or a decode error
  if the line ended in one. A merged hit is answered within the merged-hit bound of the specification.
* A page that is in flight and whose line is still being decoded answers the read when the line completes.
* A page whose slot has retired answers with a retry at once. The page has then been written to its frame, and the host
  side must read it there.
* Any other page is a miss. It takes a slot and a frame, and the engine fetches and decodes it.

``hreq_ready`` is registered. It is high in a cycle only if, after the cycle before, the engine's read queue holds at
most one read not yet looked up, and a slot (never used or retired), a frame and a waiting-read entry are free for each
read in the queue and one more. The entry table holds 256 later waiting reads, and the re-issue register takes the
oldest of them at once and holds it until its line has completed, so 257 fit. It is low while ``CTRL`` bit 0 is clear
and while the core is in reset. A lookup can also wait for a few cycles, while a merged hit waits for its slice's
merged-line port, while two retry or error answers wait for ``hrsp_ready``, or while the waiting-read table is busy. A
waiting read lets the read behind it be looked up first, unless both read the same line, and ``hreq_ready`` falls once
both reads in the queue wait. With the engine idle, enabled and out of reset, and with frames in the
free list, it is high. An accepted read is never refused or dropped.


Compressed-page requests and read data
--------------------------------------

A request asks for ``cpg_req_count`` beats of one compressed sub-block of one page, starting at beat ``cpg_req_beat``.
Memory returns min(``cpg_req_count``, beats left in the sub-block) beats for it, in order, each tagged with the request's
slot and sub-block. Beats of different requests may interleave. A compressed sub-block is at most 9 beats, and its last
beat carries ``cpg_rd_last`` and the number of bytes that it holds.

The engine keeps to these rules:

* Every request asks for one beat, and the engine has at most one request outstanding for each half of each slice,
  which is at most one per sub-block and eight in all.
* Each slice ranks its requests by its own page: the half that holds the faulting line before the other half, and
  within a half the faulting line's slice first and then the slices after it in cyclic order (for a faulting line in
  slice 2: slices 2, 3, 0, 1). Requests waiting together are sent in rank order, and of two with equal ranks, from
  slices on different pages, the one of the lower-numbered slice goes first. When all four slices are free, the first
  request for a page is therefore for the sub-block that holds the faulting line. A slice that is still decoding an
  earlier page takes up the new page only when it has finished, so the requests of two pages can interleave.
* Within a sub-block, beats are asked for in order, and never past the beat that came back with ``cpg_rd_last``.
* The engine asks only for beats that it has buffer space for, and so ``cpg_rd_ready`` is high whenever the core is out
  of reset. Memory must not send a beat that was not asked for.
* After a decode error in a sub-block, the engine still asks for and takes its remaining beats.
* A sub-block whose decode ended early, at a decode error or at byte 512 with beats left, has its remaining beats asked
  for under its own page and slot, also after that page's slot has retired and been taken by a new page. The new
  page's sub-blocks in that slice are asked for only after them, from beat 0.

An accepted beat is registered once beside the west pins, in a register whose clock gate is enabled only by a
transfer, and it moves from there into the beat buffer named by ``cpg_rd_sub`` alone one cycle later. That register
adds one cycle between a beat's transfer and its first chunk at the slice. It is not visible at the port, where
``cpg_rd_ready`` is still high whenever the core is out of reset. ``cpg_rd_slot`` must still equal the request's slot,
but the engine does not check it.

A beat with ``cpg_rd_err`` set is taken like any other, and the sub-block ends in a decode error at the first byte that
needs it. Which lines then carry an error is given in the specification, section Decode errors.


Frame writes
------------

Every page that is decoded is written to its frame as exactly 64 frame writes, one for each ``fw_line`` from 0 to 63,
each with the page's ``fw_frame`` and ``fw_page``. The order of the lines is free, and the frame writes of different
pages may interleave. ``fw_last`` is set on the page's 64th frame write. A line that ended in a decode error is written
with ``fw_err`` set, and its data has no meaning, as for ``hrsp_err``. The frame is still written in full.

Frames come from the free list in the order in which they were pushed. The engine never returns a frame to the list,
whether its page decoded cleanly or not, so after ``fw_last`` the frame belongs to the expander.


Control registers
-----------------

The AXI4-Lite port is 32 bits wide with a 12-bit byte address, on ``ctl_clk``.

.. list-table::
   :header-rows: 1
   :widths: 9 12 8 10 9 52

   * - Offset
     - Name
     - Access
     - Side
     - Reset
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - control
     - 0x44504531
     - ``DPE1`` in ASCII
   * - 0x004
     - ``CTRL``
     - RW
     - core
     - 0x1
     - bit 0 enable, and clearing it holds ``hreq_ready`` low while the pages in flight finish. Bit 1 clears the
       counters when written with 1, and reads 0.
   * - 0x008
     - ``STATUS``
     - RO
     - control
     -
     - bit 0 core in reset, bits [7:4] slot busy mask (bit ``4+i`` for slot ``i``), bits [24:16] free-list count,
       0 to 256
   * - 0x00C
     - ``FREE_PUSH``
     - WO
     - core
     -
     - frame number to push onto the free list
   * - 0x010
     - ``PAGES``
     - RO
     - core
     - 0
     - pages whose last frame write has been accepted, error pages included
   * - 0x014
     - ``ERRORS``
     - RO
     - core
     - 0
     - sub-blocks that ended in a decode or read error
   * - 0x018
     - ``RETRIES``
     - RO
     - core
     - 0
     - reads answered with ``hrsp_retry``

Bits not listed read 0. The counters are 32 bits and wrap, and the core reset values apply after a core reset.

Access rules:

* The slave handles one write and one read at a time, and the two channels are independent. It takes a write's address
  and data in the same cycle, once both are valid, and takes the next write only after the previous write response has
  been accepted, and the next read only after the previous read data has been accepted. A read and a write in flight
  together are handled in either order.
* Responses are OKAY (0b00), SLVERR (0b10) and DECERR (0b11). Read data is zero with SLVERR and DECERR.
* Reads of ``STATUS``, and, while the core is out of reset, reads of ``CTRL``, ``FREE_PUSH``, ``PAGES``, ``ERRORS`` and
  ``RETRIES``, writes of ``CTRL`` with ``axil_wstrb[0]`` set and writes of ``FREE_PUSH`` with all four strobes, are
  answered one ``ctl_clk`` cycle later than every other access, because they go through the strobe transfer.
* An offset that is not in the table, an unaligned one included, answers DECERR and has no effect.
* A write to a read-only register answers OKAY and has no effect. A read of ``FREE_PUSH`` answers OKAY with zero data.
* ``FREE_PUSH`` needs all four byte strobes. A partial write answers SLVERR and is ignored. A push answered OKAY has entered
  the free list, and one answered SLVERR has not. The list holds 256 frames, and a push to a full list answers SLVERR.
  A pushed frame reaches the list through a one-entry register, because a pop in the same cycle takes the table first,
  so it may be counted in ``STATUS`` and handed out a few cycles after the OKAY.
* ``CTRL`` takes byte 0 when ``axil_wstrb[0]`` is set, and otherwise answers OKAY with no effect. No read is accepted
  once the response to a ``CTRL`` write that clears bit 0 is valid.
* While the core is in reset, release cycles included, every access to a core-side register answers SLVERR and has no
  effect. ``ID`` and ``STATUS`` answer OKAY, and ``STATUS`` then reads 0x00000001. ``STATUS`` bit 0 is the signal that
  decides this, so an access accepted once it reads 0 takes effect.
* ``STATUS`` and the counters reach the control side through the strobe transfer and lag the core by up to 3
  ``ctl_clk`` cycles, counted from the cycle of a transfer at the ports to the cycle in which the read data is valid. A
  testbench compares them after the engine has been idle for at least that long.


Resets at the ports
-------------------

Each reset input is synchronized in its own domain. What each reset does inside the engine is given in the
specification, section Resets. The port timing is below, in ``clk`` cycles counted from the first ``clk`` edge that
samples the new level. The engine's own figures come from its RTL, and the limits are the ones that the testbench
enforces.

.. list-table::
   :header-rows: 1
   :widths: 44 32 24

   * - Event
     - Engine
     - Limit
   * - ``rst_n`` falls, core ports quiet
     - 3
     - 6
   * - ``rst_n`` rises alone, ``cpg_rd_ready`` high
     - 3 or 4
     - 16
   * - ``rst_n`` and ``ctl_rst_n`` rise together, ``cpg_rd_ready`` high
     - 8 or 9
     - 16
   * - ``ctl_rst_n`` falls, AXI4-Lite ports quiet
     - 4 or 5
     - 10
   * - ``ctl_rst_n`` rises, AXI4-Lite readies can rise
     - 4 or 5
     -

The core reset ends on a strobe, and the strobe stops a few cycles after ``ctl_rst_n`` falls and starts again only once
the control domain is out of reset. A core reset whose ``rst_n`` rises up to 3 cycles after ``ctl_rst_n`` falls, counted
as in the table, therefore ends without waiting for the control reset, and one whose ``rst_n`` rises 4 to 6 cycles after
it may or may not, depending on the phase of the strobe. A core reset whose ``rst_n`` rises later, or together with
``ctl_rst_n``, lasts until the control domain has left reset. At the ports the rules are these:

* While the core is in reset, release cycles included, ``hreq_ready``, ``cpg_rd_ready``, ``cpg_req_valid``,
  ``hrsp_valid`` and ``fw_valid`` are low. A response, frame write or request that was being offered when the reset
  began is dropped without a transfer. The memory and host partners are reset with the core.
* While the control domain is in reset, release cycles included, ``axil_awready``, ``axil_wready``, ``axil_arready``,
  ``axil_bvalid`` and ``axil_rvalid`` are low, and a transaction in flight gets no response. The core ports go on
  unchanged.
* After a core reset the free list is empty, so ``hreq_ready`` stays low until a frame has been pushed.


Where requests meet
-------------------

The tables below give, for every place where two requests can meet on one line, slot, bank, register or reset edge,
the outcome as built, or say that the order is free where the ports cannot tell. The last column names the runs of
the top-level testbench (``make sim RUN=name``) in which the meeting occurs, so that the run's checks of every
response, frame write and register access apply to it. The testbench does not check the cycle-level details of an
outcome. We found the runs by simulating all thirteen runs at seed 1 with a monitor on the design's internal signals,
which is not part of the testbench, and counting the cycles in which each meeting occurs. A meeting that no run reaches
is marked so, and where a Murphi model covers it instead, the model is named.

Reads of one line
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome as built
     - Bench case
   * - Two reads of a line that is still being decoded, or the faulting read and a later read of its line
     - Both get the line, or both get a decode error. The faulting read, or on any other line the first read to wait,
       is answered from the completing line. Every later read waits in the entry table and is issued again as a
       merged-line read once its line is in the window, or answered with ``hrsp_err`` if the line failed. The order of
       the two responses is free.
     - ``race``, ``workload``, ``resources``
   * - Reads issued again from the entry table
     - They leave in the order in which they were looked up, over all lines and slots. The oldest waits until its own
       line has completed and holds back the reads behind it, whose lines may already be complete.
     - ``race``, ``workload``, ``resources``
   * - A later read of a line that failed, issued again
     - It is answered with ``hrsp_err`` through the answer queue, and no window is read.
     - none reaches it
   * - A first waiting read looked up in the cycle in which the collector reports the line's first chunk
     - It is loaded straight into the slice's head register and answered from the completing line.
     - ``race``
   * - A first waiting read looked up in the cycle in which the collector takes the line's fourth chunk
     - It goes into the entry table, not the head register, and is issued again as a merged-line read once the line
       has completed. A first waiting read looked up in any earlier cycle goes into the head register and is answered
       from the completing line.
     - ``race``, ``merged``
   * - A read looked up in the cycle in which its line's completion is reported
     - It counts the line as completed and is a merged hit, or gets ``hrsp_err`` if the line failed.
     - ``race``, ``merged`` (merged hits only)
   * - A first waiting read that needs the head table while the table is being read for another line's first chunk
     - The table read goes first and the read waits one cycle.
     - ``workload``, ``cases``, ``ctl_reset``
   * - Two merged hits to one slice, on the same line or on different lines
     - Both get their line. A slice takes one merged-line read at a time, so the second lookup waits until the collector
       has taken the first one's line into the response register. A read of another line accepted after it is looked
       up while it waits, a cycle later than otherwise. The merged-hit bound leaves out a hit that finds its slice busy
       and a read accepted while an earlier merged-line read waits for its slice's ``hit_`` port.
     - ``race``, ``workload``, ``backpressure``, ``resources``
   * - A merged hit found by the lookup and a read issued again from the entry table, for one slice in the same cycle
     - The lookup's merged-line read goes to the slice, and the other waits for the slice.
     - ``resources``
   * - Retry or error answers when the two-place answer queue is full
     - The lookup waits until the response register takes an answer, and a read of another line behind it is looked up
       meanwhile.
     - none reaches it. ``backpressure`` fills the queue, but no lookup then needs it
   * - An error answer from the lookup and one from the entry table in the same cycle
     - The lookup's answer is queued first.
     - none reaches it

Reads of one page and slot
~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome as built
     - Bench case
   * - Reads of one page looked up in consecutive cycles
     - The first is a miss and takes a slot and a frame. The next one matches that slot, even in the very next cycle,
       so the page is fetched and decoded once, into one frame.
     - ``drain``, ``core_reset``, ``workload`` and others
   * - A read of a page whose last frame write has been accepted while the slot still owes responses
     - The slot has not retired, so the read is a merged hit and gets the line, or gets ``hrsp_err`` on a failed line.
       A merged hit adds to what the slot owes, and the slot stays until its response has been taken.
     - ``backpressure``, ``resources`` (merged hits only)
   * - ``hrsp_ready`` held low while the page's last frame write is accepted
     - The slot does not retire while it owes a response. Reads of the page meanwhile are merged hits. Once the last
       owed response has been taken the slot retires, and later reads get a retry.
     - ``backpressure``
   * - A read looked up in the cycle in which its slot's retire is decided
     - It is compared as retired and gets a retry, which is not counted against the slot. That cycle is not visible at
       the ports, so a read near it gets either the line or a retry (order free), and never data of another page. A read
       accepted 8 or more cycles after both the page's last frame write and its slot's last counted response is
       answered with a retry.
     - none reaches the cycle itself. ``backpressure`` offers reads every 14 cycles across a retire, and the Murphi
       model of the intake pipeline covers the cycle
   * - A read accepted while its slot is busy and looked up after the slot has retired
     - It gets a retry.
     - none reaches it
   * - A read of a page whose slot has retired
     - Retry at once, counted in ``RETRIES``.
     - ``backpressure``, ``workload``, ``axil``
   * - A read of such a page after its slot has been taken by another page
     - It is a miss, and the page is fetched and decoded again into a new frame.
     - none reaches it
   * - A page whose decode ended early in a sub-block retires while that sub-block's remaining beats are still being
       fetched, and a new page takes its slot
     - The remaining beats are asked for under the old page and slot, and the slice drops them. The new page's
       sub-blocks in that slice are asked for after them, from beat 0, and the new page decodes as usual.
     - ``errors``
   * - A read when no slot, frame or waiting-read entry is free
     - The read is not accepted, because ``hreq_ready`` is low until one is free. An accepted read is never refused.
     - ``resources``

Lines and responses in the collector and the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome as built
     - Bench case
   * - Two or more lines that complete in the same cycle, each with a waiting read
     - All are answered, one per cycle. The lines that do not find an output register wait in their line buffers and
       hold their slices' decode chunks. Four lines that complete together on time are answered within the line-drain
       bound. Lines whose slices were held just before, completing beside merged lines, can miss it by a cycle (see the
       specification, Latency budgets).
     - ``drain``, ``drain_stress``, ``workload``
   * - Lines and answers that want the response register in the same cycle
     - The register takes, in this order, a held decode line that owes a response, a decode line whose fourth chunk is
       due in the next cycle and whose slice's stream is late, a merged line, any other decode line whose fourth chunk
       is due, the answer queue, and any other decode line whose third chunk has been taken. A decode line goes only
       once its head register is loaded or loading. Decode lines go oldest first, by the cycle of their last byte as
       the collector estimates it from the cycles their slices were held (specification, Collector), then held before
       streamed, then the lower-numbered slice. Among complete merged lines, the response register takes the one whose
       read was sent first, and of reads sent in one cycle the one in the lower-numbered slice. A merged line whose
       chunks are still on their way can be overtaken. The others wait in their buffers.
     - ``backpressure``, ``resources``, ``workload``
   * - A merged-line read into a slice whose decode line has had its last byte written, that sends error lines, or whose
       decode line is held in the collector
     - The decode line's remaining chunks leave first, which delays the merged line by up to two cycles. Otherwise the
       merged line goes first, also ahead of error chunks, and the copy engine is held for its four chunks. The
       collector takes a merged line past a held decode line, and only the first merged chunk can wait a cycle for it.
     - ``merged``, ``workload``, ``race``, ``resources`` (error lines in ``merged`` only)
   * - A line's frame write and its response
     - They leave on separate channels, and either may be accepted first. A line held for one of them holds its
       slice's decode chunks.
     - ``backpressure``
   * - A merged-line read and a decode write or a copy-engine read on one window bank
     - Both take effect. The banks have a read and a write port, and a merged read and a decode write are never on the
       same row. Against a copy-engine read the merged read takes the read port, and it waits only while the copy
       engine is held with a window read in progress. The details are in the note Window rebank.
     - ``merged``, ``race``, ``workload``, and the wait in ``workload`` and ``resources``

A merged hit that meets its slice's finishing decode line, or merged lines of earlier reads at the response register,
takes more than its nine cycles. How much of that the merged-hit bound covers is given in the Rigaudon-DPE
specification, section Latency budgets.

Free list and registers
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome as built
     - Bench case
   * - A free-list push against a pop in the same core cycle
     - The pop takes the table. The push waits in its one-entry register and is written in the next cycle without a
       pop. Both take effect, no frame is lost or handed out twice, and frames leave in push order.
     - none reaches it
   * - A free-list push when the list holds 256 frames
     - SLVERR and no effect.
     - ``axil``
   * - A push to a full list in the cycle of a pop
     - The push is refused, because the count seen is the one before the pop. At the port the push may be accepted
       or refused (order free), and its response says which.
     - none reaches it
   * - A free-list push in flight when the control domain is reset
     - No response is given. A push offered when ``ctl_rst_n`` falls, taken or not, may or may not enter the list, and
       ``STATUS`` shows the count.
     - none reaches it. ``ctl_reset`` resets the control domain with a ``STATUS`` read in flight, which gets no
       response
   * - An AXI4-Lite read and write of the same register in flight together
     - The read returns the value from before or after the write (order free).
     - none reaches it, because the testbench's master makes one access at a time
   * - ``CTRL`` bit 1 written in the cycle in which a counter counts an event
     - The clear wins and the event is lost. An event in any later cycle is counted. At the port the event is either
       counted after the clear or lost with it (order free).
     - none reaches it. ``axil`` clears the counters while the engine is idle

Reset edges
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 52 18

   * - Case
     - Outcome as built
     - Bench case
   * - ``rst_n`` falls while a response, frame write or compressed-page request is offered
     - The offer is dropped without a transfer, with every page in flight.
     - ``core_reset``
   * - An AXI4-Lite access during a core reset and in its release cycles
     - Core-side registers answer SLVERR with no effect, and ``ID`` and ``STATUS`` answer OKAY. The first access
       accepted after ``STATUS`` bit 0 reads 0 takes effect.
     - ``core_reset``
   * - A free-list push offered from the edge at which ``rst_n`` rises
     - In the ``core_reset`` run it answers SLVERR and has no effect, because the release reaches the control side only
       after the push has been decided. That cycle is not visible at the port, so software waits for ``STATUS`` bit 0
       to read 0 before it pushes.
     - ``core_reset``
   * - A host read offered from the edge at which ``rst_n`` rises
     - It is taken once a frame has been pushed, and it is a miss.
     - ``core_reset``
   * - An AXI4-Lite access offered from the edge at which ``ctl_rst_n`` rises
     - It is handled normally once the readies rise.
     - ``ctl_reset``
   * - ``rst_n`` and ``ctl_rst_n`` released together
     - The core reset lasts until the control domain has left reset and its strobe runs.
     - every run, at power-up


Slice partition ports
---------------------

``dpe_slice`` is placed four times in ``dpe_top`` as ``u_slice0`` to ``u_slice3``. Its ports are registered inside the
slice, so inputs go straight into slice flops and outputs come straight from them, with one exception. ``out_ready`` comes
from a collector flop and is used unregistered inside the slice as its stall. The ``out_`` flops drive the collector's
input without a register between them, and those paths are timed flat.

.. list-table::
   :header-rows: 1
   :widths: 15 7 6 72

   * - Port
     - Width
     - Dir
     - Meaning
   * - ``clk``
     - 1
     - in
     - core clock
   * - ``rst_n``
     - 1
     - in
     - core reset, active low, already synchronized by the top
   * - ``scan_en``
     - 1
     - in
     - scan shift enable and clock-gate test enable
   * - ``scan_in``, ``scan_out``
     - 10, 10
     - in, out
     - the slice's 10 chains, ``scan_out`` tied to zero in RTL
   * - ``in_valid``
     - 1
     - in
     - a chunk of compressed input is present
   * - ``in_data``
     - 128
     - in
     - chunk, byte 0 in bits [7:0]
   * - ``in_bytes``
     - 5
     - in
     - valid bytes in the chunk, 1 to 16, from byte 0
   * - ``in_first``, ``in_last``
     - 1, 1
     - in
     - first and last chunk of a sub-block
   * - ``in_slot``, ``in_half``
     - 2, 1
     - in
     - slot and window half that the sub-block decodes into
   * - ``in_err``
     - 1
     - in
     - the chunk comes from a beat with a read error
   * - ``in_credit``
     - 1
     - out
     - one-cycle pulse, one input-buffer entry freed, at most one per cycle
   * - ``out_valid``
     - 1
     - out
     - a 16-byte output chunk is present
   * - ``out_ready``
     - 1
     - in
     - the collector takes the chunk, driven from a collector flop
   * - ``out_data``
     - 128
     - out
     - chunk, byte 0 in bits [7:0], zero with ``out_err``
   * - ``out_slot``, ``out_half``
     - 2, 1
     - out
     - slot and half of the chunk
   * - ``out_chunk``
     - 5
     - out
     - chunk within the sub-block, line in bits [4:2]
   * - ``out_merged``
     - 1
     - out
     - the chunk belongs to a merged-line read
   * - ``out_err``
     - 1
     - out
     - the chunk lies at or after a decode error, set on every later chunk of the sub-block and always on the failing
       line's last chunk
   * - ``hit_valid``
     - 1
     - in
     - one-cycle merged-line read request
   * - ``hit_slot``, ``hit_half``, ``hit_line``
     - 2, 1, 3
     - in
     - row to read, line within the sub-block

The slice follows these rules at its ports:

* The dispatch sends a chunk only against a credit. It holds ``IN_DEPTH`` (4) credits after reset, and the slice returns
  one with ``in_credit`` for each entry that it frees. The chunks of one sub-block are sent in order, from ``in_first``
  to ``in_last``, before any chunk of the next sub-block, and every chunk but the last carries 16 bytes.
* Decode chunks leave in order 0 to 31 within a sub-block. Each leaves as soon as its 16 bytes are written, and the last
  chunk of a line is on ``out_`` the cycle after the window write of the line's last byte.
* After a decode error, the chunks of the failing line that left before the error reached the drain carry data and
  ``out_err`` low. Every later chunk of the sub-block carries zero data and ``out_err``, so the collector ORs
  ``out_err`` over a line's four chunks.
* While ``out_ready`` is low the slice holds ``out_`` unchanged.
* The top keeps at most one ``hit_`` request outstanding per slice, until the collector has taken the fourth merged
  chunk, and the slice always takes it. With the output stream free, the first merged chunk is on ``out_`` three cycles
  after ``hit_valid``, and the four chunks follow in order on consecutive cycles, marked with ``out_merged``, tagged
  with ``hit_slot``, ``hit_half`` and chunk ``{hit_line, k}``, and with ``out_err`` low.
* A merged line goes out ahead of decode chunks, except that a decode line whose last byte has been written sends its
  remaining chunks first, which delays the merged line by up to two cycles. Error chunks always wait for a merged line.
  Once a merged chunk has left, the other three come next. The copy engine is stalled while merged chunks use the
  stream.
* The slice has no per-slot state and no release port. The top never sends input for a slot before the collector has
  retired the slot's previous page.
