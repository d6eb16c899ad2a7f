RTL repairs of the laid-out design: freed literals, long length chains, slot reuse, merged hits
==============================================================================================

Four defects of the RTL that ``clean_signoff_4`` laid out and signed off (commit ``25df10e``) were found by
simulation at the ports of ``dpe_top``. Each got a test in the top-level testbench first, inside an existing run of
the sign-off bench, and each test was run on the design as it stood, at ``MATCH_BYTES`` 16 and at 8 (a copy of the
sources with the package changed). The repairs followed in ``rtl/dpe_parse.sv``, ``rtl/dpe_fetch.sv``,
``rtl/dpe_drain.sv`` and ``rtl/dpe_collect.sv``, and the same runs were repeated on the repaired RTL at commit
``f233852``, and again at ``f2b5bb5`` with the bench's tests for the mutants that survived sign-off's check
on ``f233852``. The repaired RTL has not been laid out in this record.

Cause and fix
-------------

Freed literals (run ``cases``, cases ``literal_reuse`` and ``last_literals``). A sequence without literals that left
the parser's match-length extension still carried its token's literal position, whose input-buffer entry is not held
while the extension is read. Pushed into an empty sequence queue in the same cycle as that entry was freed, it made
the copy engine's ``need_chunk`` point behind the parser's release pointer, which the release compare took as no
constraint, and the entry with the next sequence's literals was freed and overwritten before they were copied. Such a
sequence now carries the parser's read position, whose entry is held, so the need of every copy stage, both queue
entries and the held sequence lies in a valid entry.

Long match-length chains (run ``errors``). A sequence with literals and a length chain was held, with its literals'
entry, until the first chain byte below 255, so a chain longer than the three entries after it waited for input that
could not arrive. The running length passes the sub-block's room by the second byte of 255 at the latest, and the
parser now ends the sequence at the next byte in error at the match's first byte, then skips the rest of the
sub-block.

Slot reuse during a fetch (run ``errors``). The fetch read each request's page and slot from a page-queue entry
indexed by the queue's write pointer, and a sub-block whose decode ended early was still being fetched after its page
retired and a fifth page took that entry. Each slice now keeps the page number and slot of the page it takes (136
flops), and its requests and chunk tags use them.

Merged hits behind decode and error lines (run ``merged``). A merged line waited in its slice behind the rest of a
decode or error line, and the collector then held the slice while that decode line waited for the frame-write
register. The first merged chunk now goes to the slice output straight from the window banks, error chunks wait for
a merged line, a merged line that has started keeps the stream, the collector takes a merged line past a held
decode line, the response register takes merged lines before a decode line whose fourth chunk is still to come, and
the frame-write register serves the oldest merged read's slice first. No flop was added.

Before and after
----------------

``make sim`` (seed 1) and the same on the copy at ``MATCH_BYTES`` 8. First failure of each test on ``25df10e``'s RTL:

===========  ===================================================================================================
Run          Failure on the design before the repairs
===========  ===================================================================================================
``cases``    ``frame write of page 00060001f (literal_reuse) line 53: byte 20 is 9d, expected a8`` (both widths);
             ``last_literals`` fails on lines 7, 15, 23, 31 and 53 to 55 at 16, line 37 at 8
``errors``   ``match-length chain past the sub-block: not finished after 3000 cycles``; ``request for page
             000700024 slot 0 sub-block 4 beat 2, but 0 beats of that fetch were asked for: beats go in order
             from beat 0`` (both widths)
``merged``   ``merged hit on page 000400086 (mixed page) line 25 took 14 cycles (accepted cycle 7191), bound 12``
             at 16 (13 at 8); ``line 1 took 13 cycles`` behind error lines at both widths
===========  ===================================================================================================

After the repairs every run passes at both widths:

==========================================  ==================  ==================
Figure                                      ``MATCH_BYTES`` 16  ``MATCH_BYTES`` 8
==========================================  ==================  ==================
``page_decode_cycles`` (``long_match``)     64                  128
``line_drain_cycles`` (``drain``)           5                   5
``merged_hit_cycles`` (``merged``)          12                  11
``merged_hit_cycles`` (``workload``)        10                  11
``cycles`` (``workload``)                   16,189              18,978
``literal_page_decode_cycles``              1,587               1,595
==========================================  ==================  ==================

Over workload seeds 1 to 40 (``make sim RUN=workload SIM_SEED=N``) every seed passes at both widths. The worst
merged hit is 11 cycles at both widths (before: 13, seed 29 at 16 and seed 20 at 8), and the worst line drain 4 at 16
and 5 at 8.

The long-match bound of the bench now follows the width, 4096 / (4 x ``MATCH_BYTES``) cycles per slice, so
``long_match`` passes at 8 with 128 cycles. It failed at 8 before only on the fixed bound of 64.

Not run here: the gate-level bench, synthesis and timing of the repaired RTL. Those come with the clean-checkout
``make signoff`` of the repaired RTL.

Sign-off on the sources
-----------------------

``make ci`` on a clean clone of ``f233852`` passed every step (1,015 s, beside the flow of ``clean_signoff_5``). Its
sign-off of the sources: coverage slice 98.06% of lines and 98.02% of branches, top 98.48% and 97.92%; mutants 28 of
30 caught at each level, 20 of 20 in control logic. The survivors got tests in ``d427799``:

=====  ====================================================================  ============================================
Level  Survivor                                                              Now
=====  ====================================================================  ============================================
slice  6: ``dpe_drain.sv:102``, the ``word_first`` branch stuck at 0 in the   caught by a last step of every run of the
       logic of ``accept_held``                                              slice's bench: a held last chunk of a
                                                                             sub-block, then the chunks after it in
                                                                             consecutive cycles
slice  11: ``dpe_parse.sv:504``, ``available[1]`` inverted in                 not tested: in state LITERALS the equality
       ``available != 6'd0``                                                 ``run_need == available`` already holds
                                                                             ``available`` at 15 or more, so the mutant
                                                                             changes no output
top    15: ``dpe_intake.sv:573``, ``slot_state[k] == SLOT_NEW`` stuck at 1    caught in ``resources``: ``hreq_ready`` must
                                                                             stay low in each of 200 cycles with four
                                                                             slots busy
top    26: ``dpe_collect.sv:325``, bit 3 of ``request - 1'b1`` stuck at 1     caught in ``merged`` by a case that reads
                                                                             exactly 12 cycles (13 with the mutant)
=====  ====================================================================  ============================================

``signoff run --only design,bench,mutants`` on ``d427799``: slice 6 caught, slice 11 the only survivor; top 15 and
26 caught, no survivor. The catch of top 26 rests on one case that lands exactly on the bound at ``MATCH_BYTES`` 16;
at 8 the same case reads 11 cycles and would not catch it.
