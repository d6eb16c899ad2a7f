Design review
=============

Before any design work, the plan was given to reviewers who had no part in it and who had only the statement of work and
the plan. They tried to break it by working concrete cases through it step by step. They checked area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans and the design's own
hazards, recomputed its budgets, and reported only the faults that they could show with a failing case. Faults found by
more than one reviewer were merged. Rows R1 to R9 are the result, and their fixes are part of the Rigaudon-DPE
specification. The fixed plan was then read again in the same way, and rows S1 to S6 are the faults found that time.
Three more faults were found later, two by the Murphi models of the merge protocol (C1 and C2) and one by the first
synthesis of the top (S7). Their fixes change the architecture, and they are listed with the same columns.

Runs named below are runs of the top-level testbench, and ``make model`` runs the Murphi models. Each figure is the worst
case that its run prints.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A line's waiting list was read when its first chunk reached the collector, but its line state changed only at the
       later line-complete event. A read compared in the three cycles between was linked onto a list that nobody read
       again. It got no response and kept its table entry, and 256 such reads hang the intake.
     - high
     - The intake alone owns line state and the lists and handles the line-complete event in order with the links. A
       register per slice holds the draining line's list head, loaded at its first chunk and updated by every later
       link to that line.
     - ``race`` run, with reads to one line at every cycle offset from three cycles before its first window write to
       five cycles after its last, on the faulting line, on the next line of the faulting sub-block and on a line in
       another slice, and the Murphi model of the intake pipeline
   * - R2
     - A merged-line read used the slice's output stream for four cycles while the copy engine stalled for one. At the
       full decode rate 48 bytes had no room in the 32-byte drain accumulator, and the merged chunks landed in a
       half-built decode line in the collector.
     - high
     - The whole row is loaded into a 64-byte merged-line register in the drain. Merged chunks take the stream first and
       the copy engine is stalled, and the collector assembles merged lines apart from decode lines.
     - ``merged`` run, with merged hits to a slice that is decoding at full rate and every byte of both checked
   * - R3
     - Literals ``abc`` and then a match at offset 3 were packed into one output word. The match took its source from the
       history, which did not hold ``abc`` yet, and wrote stale bytes.
     - high
     - The match source is the history followed by the bytes already placed in the word. The history is not cleared at
       a sub-block start, as first planned, because a match that reaches before the sub-block start is a decode error
       and writes nothing, so no stale byte can reach the output.
     - ``cases`` run, with directed cases of ``k`` literals followed by offsets 1 to ``k`` for ``k`` up to 15, at
       sub-block start and in mid-block, and offsets that reach before the sub-block start or exactly to byte 0
   * - R4
     - Slices started together finish lines 0, 8, 16 and 24 in the same cycle. With one response register and a
       four-stage drain, the fourth response came 7 cycles after its last byte, and the single line buffers were
       overwritten.
     - high
     - The slices start one cycle apart. The last chunk of a line bypasses into the response register, for a two-cycle
       drain, and the collector holds one slice for a cycle when two lines complete together.
     - ``drain`` run, with waiting reads on four lines that complete in the same cycle, and
       ``FIGURE line_drain_cycles``
   * - R5
     - A zero page from a standard LZ4 encoder (1 literal, a 506-byte match at offset 1 and 5 final literals) took
       33 words per sub-block, 66 cycles per slice, because a match tail and the next literals were not packed together.
     - high
     - The copy engine builds each output word from up to two consecutive sequences.
     - ``long_match`` run, on standard-encoder zero and repeated-pattern pages, and ``FIGURE page_decode_cycles``
   * - R6
     - With ``hrsp_ready`` low, merged reads for slot 0 were still queued when its last frame write was accepted. The
       slot was freed, page B was decoded into it, and a queued read returned page B's bytes under page A's tag with no
       error.
     - high
     - Each slot counts the responses it still owes, and it is freed only when its last frame write has been accepted
       and the count is zero.
     - ``backpressure`` run, with ``hrsp_ready`` held low across a page retire and a new page taking the slot
   * - R7
     - With ``rst_n`` low and ``ctl_rst_n`` high, free-list pushes were answered OKAY and then lost behind the reset,
       one in the first ``ctl_clk`` cycle after ``rst_n`` rose among them.
     - high
     - The AXI4-Lite slave sees the core reset aligned to the strobe. While it is asserted, release cycles included,
       every access to a core-side register answers SLVERR and has no effect.
     - ``core_reset`` run, with pushes during the core reset and in the first ``ctl_clk`` cycle after it
   * - R8
     - The merged-hit count left out the register between slice and collector that the drain count included. The path
       came to 12 cycles with no slack, and to 13 after one collision.
     - medium
     - There is no register between a slice and the collector, and the merged hit takes 9 cycles.
     - ``merged`` run and ``FIGURE merged_hit_cycles``, whose worst case is 12 cycles, and flat timing of the
       slice-to-collector paths
   * - R9
     - The top's storage came to about 7,500 ``clk`` flops, more than 15 chains of 500 hold once one chain takes the
       ``ctl_clk`` flops.
     - medium
     - The stream pipeline registers were removed, and the top was given 20 chains of its own, checked against the flop
       tally by domain after synthesis. That check failed, see S7.
     - the stitcher's chain count check, and the scan shift simulation through every chain
   * - S1
     - A read that waited while its page retired found no slot with its page when it was looked up. It missed, and the
       page was decoded again into a second frame.
     - high
     - A retired slot keeps its page number until it is allocated again, never-used slots going first and then the one
       retired longest ago. A read of a retired page is answered at once with ``hrsp_retry``, and frame writes carry
       ``fw_page`` so that the expander can send such reads to the frame.
     - ``backpressure`` run, with reads of a page offered every 14 cycles while its slot retires, and a read well after
       the retire
   * - S2
     - After a decode error, a later merged hit on an error line read the window and returned stale data as good.
     - high
     - Each line has an error bit. A merged hit on an error line is answered with ``hrsp_err`` and no window read, and a
       decode error gives every later line of the sub-block an error.
     - ``errors`` run, with every kind of decode error followed by waiting reads and later merged hits on the error
       lines and the lines after them
   * - S3
     - With one beat buffer per slice, the first beat of a slice's second sub-block was asked for only after the first
       sub-block's input had gone through, so the memory latency fell inside the 64-cycle page decode.
     - high
     - Each slice has two beat buffers, one per half. At page start the first beat of both halves is requested, and the
       next beat of a half as soon as that half's buffer is free.
     - ``long_match`` run, with the testbench's memory latency, and ``FIGURE page_decode_cycles``
   * - S4
     - At the full decode rate a line completes every cycle. Line-complete events and list-head loads then took every
       cycle of the intake, and host reads were not looked up.
     - high
     - Line state is kept in flops (decoded, error and waiting bits) and updated in parallel with the lookup, with a
       same-line bypass. The head table is accessed only for lines with waiting reads.
     - ``workload`` run, with sustained host reads during full-rate decoding
   * - S5
     - A merged hit reached a slice just after a decode line's last byte was written. Its four chunks went first, and
       the decode line's last chunk followed them, more than five cycles after its last byte.
     - high
     - A decode line whose last byte has been written sends its remaining chunks before a merged line starts. Otherwise
       merged chunks go first.
     - ``merged`` run, with merged hits at every cycle offset from 12 cycles before to 3 cycles after the completion of
       a line in the same slice, and on the line just completed, with ``FIGURE line_drain_cycles``
   * - S6
     - With one merged-line buffer for the four slices, merged hits to two slices in successive cycles waited for each
       other in the collector, and the second missed the merged-hit bound.
     - high
     - The collector has one merged-line buffer per slice, holding three chunks, with the fourth bypassing into the
       response register.
     - ``merged`` run, with merged hits to three slices in successive cycles, and ``FIGURE merged_hit_cycles``
   * - S7
     - The top's flops came to 10,952 on ``clk`` and 85 on ``ctl_clk`` at its first synthesis. At 500 flops a chain they
       need 23 chains, and the top had 20, so stitching stopped.
     - high
     - The top has 26 chains of its own, 25 on ``clk`` and one on ``ctl_clk``, and ``scan_in`` and ``scan_out`` grew to
       ``[65:0]``, with bits [65:40] for the top's chains.
     - the stitcher's chain count check, which fails a level that needs more chains than it has scan ports, and the
       floorplan and scan check, which counts the chains and their lengths and domains on the placed top
   * - C1
     - A read was linked to a line in the same cycle in which the line's first chunk loaded the head register from the
       table. The register missed the link, and the read was never answered and kept its table word.
     - high
     - A head register loaded in the same cycle as a link to its line loads the result of the link.
     - Murphi model of the intake pipeline, and the ``race`` run of R1, whose offsets include the first-chunk cycle
   * - C2
     - A read was looked up in the cycle in which its slot's retire was decided. It hit a completed line and became a
       merged read, counted against a slot that was about to be reused, and a new page in the slot would have answered it
       with the new page's bytes.
     - high
     - A slot whose retire is decided in a cycle is compared as retired in that cycle, so the read gets a retry and is
       not counted.
     - Murphi model of the intake pipeline, and the ``backpressure`` run of S1

The reviewers also checked and found sound the window address map and its three-bank bound, the 48-byte write hazard
against the 64-byte history, the two-port macro's bit write mask, the field widths, the cell sums, the metal stack and
the die aspect, the pin counts per edge and per slice edge, the wiring through the strips, the macro clock-to-output with
its 10% derate against the period, the port budgets, the IR-drop split and the slice's chain count.

Some rows are covered more thinly than their fix calls for:

* The scan shift simulation named for R9 and the flat timing of the slice-to-collector paths named for R8 are not
  written yet.
* S1 and C2 are covered by reads offered every 14 cycles around the retire, not at every cycle. A sweep at every cycle
  from 2 cycles before to 3 cycles after the host takes the page's last owed response, followed by a new page in the
  retired slot, would cover C2 as the model found it.
* S6 names merged hits to all four slices, and the run sends them to three.
* The measured merged hit for R8 reaches the 12-cycle bound, with no margin left.
