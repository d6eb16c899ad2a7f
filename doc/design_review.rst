Design review
=============

Before any design work, the plan was given to reviewers who had no part in it and who had only the statement of work and
the plan. They tried to break it by working concrete cases through it step by step. They checked area and pin counts
against the floorplan, timing budgets across boundaries and corners, the clock and power plans and the design's own
hazards, recomputed its budgets, and reported only the faults that they could show with a failing case. Faults found by
more than one reviewer were merged. Rows R1 to R9 are the result, and their fixes are part of the Rigaudon-DPE
specification. The fixed plan was then read again in the same way, and rows S1 to S6 are the faults found that time.

Runs named below are runs of the top-level testbench. Each figure is the worst case that its run prints.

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
     - ``race`` run, with reads to one line at every cycle offset from its first chunk to two cycles after it
       completes, and the Murphi model of the intake pipeline (``make model``)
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
     - The match source is the history followed by the bytes already placed in the word, and the history is cleared at
       each sub-block start.
     - ``cases`` run, with directed cases of ``k`` literals followed by offsets 1 to ``k``, and offsets below 16 behind
       packed literals, at sub-block start and in mid-block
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
     - There is no register between a slice and the collector, and the merged hit takes 10 cycles.
     - ``merged`` run and ``FIGURE merged_hit_cycles``, and flat timing of the slice-to-collector paths
   * - R9
     - The top's storage came to about 7,500 ``clk`` flops, more than 15 chains of 500 hold once one chain takes the
       ``ctl_clk`` flops.
     - medium
     - The stream pipeline registers were removed, and the top has 20 chains of its own (``scan_in[59:40]``), checked
       against the flop tally by domain after synthesis.
     - scan-chain check after synthesis, and the scan shift simulation through every chain
   * - S1
     - A read that waited while its page retired found no slot with its page when it was looked up. It missed, and the
       page was decoded again into a second frame.
     - high
     - A retired slot keeps its page number until it is allocated again, never-used slots going first and then the one
       retired longest ago. A read of a retired page is answered at once with ``hrsp_retry``, and frame writes carry
       ``fw_page`` so that the expander can send such reads to the frame.
     - ``race`` run, with reads of a page at every cycle around its slot's retire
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
     - ``drain`` run, with merged hits aimed at slices whose waiting lines are completing
   * - S6
     - With one merged-line buffer for the four slices, merged hits to two slices in successive cycles waited for each
       other in the collector, and the second missed the merged-hit bound.
     - high
     - The collector has one merged-line buffer per slice, holding three chunks, with the fourth bypassing into the
       response register.
     - ``merged`` run, with merged hits to all four slices in successive cycles, and ``FIGURE merged_hit_cycles``

The reviewers also checked and found sound the window address map and its three-bank bound, the 48-byte write hazard
against the 64-byte history, the two-port macro's bit write mask, the field widths, the cell sums, the metal stack and
the die aspect, the pin counts per edge and per slice edge, the wiring through the strips, the macro clock-to-output with
its 10% derate against the period, the port budgets, the IR-drop split and the slice's chain count.

The storage added by the fixes for S2 to S4 and S6 raises the top's flop estimate above what its 20 chains can hold. The
figures are in the specification, section Modes and scan, and the first synthesis decides whether the top needs more
chains.
