RTL repair of the laid-out design: line drain when merged-line reads meet a page's decode
=========================================================================================

After ``rtl_repair_2`` the line drain still missed its 5-cycle bound where merged-line reads met a page's decode:
up to 15 cycles at ``MATCH_BYTES`` 16 and 10 at 8 in random streams, which the specification had listed as a miss
under contention. The statement of work's bound has no exclusion for contention. We added tests first, ran them on
the RTL as it stood (``efeef71``) at both widths, and then changed ``rtl/dpe_intake.sv`` and ``rtl/dpe_collect.sv``
(commit ``dbd731c``, tests in ``1c367d0``). The slice's RTL is unchanged.

Cause and fix
-------------

Lookup behind a waiting merged-line read. The intake looked reads up in order. A merged-line read stays at the head of
the read queue until its slice's ``hit_`` port is free, about eight cycles for each merged-line read already sent to
that slice, and every read behind it waited, whatever its slice. A first waiting read accepted 8 or more cycles before
its line's last byte was then looked up after the line had completed, owed no response from it, and was answered as a
merged hit 10 to 15 cycles after the last byte. Now a read whose lookup cannot proceed changes places with the read
behind it, unless both read the same line, so the other read is looked up in the next cycle. In the cycle after such a
pass the lookup may not allocate the slot whose page the passed read matched. Without that guard a passed read of a
retired page (waiting for the answer queue) could see its slot taken by a new page and be fetched again as a miss.

Response order. The collector took held decode lines in the order of their fourth chunks, lines of one cycle by slice,
and a held line that the frame-write register had taken first. A slice that the collector holds stops its stream, and
the chunks behind the held line then leave one or two cycles after their bytes were written, so the order of fourth
chunks is not the order of last bytes. The collector now keeps a lateness count per slice: one more for each cycle in
which a chunk waits on the stream with ``out_ready`` low, at most 2 (the accumulator's depth), back to 0 after a cycle
with no chunk. A completing line is as old as its count, a held line ages a cycle each cycle, and decode lines go to
the response register oldest first, with held lines keeping their order once both are held. A decode line whose fourth
chunk is due and whose count is not 0 goes ahead of a merged line. The rule that sent a line already in the
frame-write register to the response register first is gone; the frame-write register keeps it.

Other schemes were built and measured with run ``drain`` (its earlier form, with 16 rounds of pages with repeated
reads) over seeds 1 to 40, where 200 is given over seeds 1 to 200, and dropped. "Deadline" orders the response
register by the cycles left, 5 after a decode line's last byte and 10 after a merged read was sent; "first-chunk hold"
holds new lines at their first chunk while the response register has 2 or 3 lines to serve.

=====================================================================  ============  ============
Scheme                                                                 At 16         At 8
=====================================================================  ============  ============
lookup pass alone                                                      7             1
pass, oldest first, lateness count up to 3                             3             0
pass, oldest first, count up to 2, merged lines ahead of decode lines  0, 3 of 200   0, 0 of 200
pass, deadline, count up to 2                                          27            1
pass, oldest first, first-chunk hold                                   40            0 to 2
as committed (a late due decode line ahead of a merged line)           0, 1 of 200   0, 0 of 200
=====================================================================  ============  ============

Holding a line at its first chunk does not help: its second and third chunks fill the slice's accumulator meanwhile,
so its last byte is written as soon as the first chunk leaves and the line completes two cycles late anyway.

Tests
-----

Run ``drain`` now sends three reads of decoded lines of slice 3 (24, 25, 24), so that one waits for the port, and
behind them a read of a line that is not yet decoded, line 15 (slice 1) and line 31 (slice 3), at offsets of -24 to
-12 cycles from its expected last byte, over 0 to 5 leading sequences in its slice, one fresh page an offset. The drain
rule judges each target read, and the run prints how many offsets were in the measured window and fails if none was
(at 16: 33 and 72 of 78; at 8: 36 and 78 of 78). Run ``drain_stress`` reads 1,500 zero, pattern and ``text`` pages,
each line once in a random order and 16 lines twice, behind a memory of 2 to 16 cycles (about 400,000 cycles). It runs
only in ``make sim``, since the sign-off bench runs every mutant and both netlists too.

Seed 1, ``make sim RUN="drain drain_stress"``:

=============  ==========================================================  ==================
Width          ``efeef71``                                                 ``dbd731c``
=============  ==========================================================  ==================
16             ``drain``: 3 failures, ``line drain of page 000300431 line  both pass
               15 took 10 cycles (last byte written cycle 6885), bound
               5``; ``drain_stress``: ``line drain of page 000400055 line
               59 took 6 cycles``
8              ``drain``: 2 failures, ``line drain of page 000300414 line  both pass
               15 took 10 cycles (last byte written cycle 5871)``;
               ``drain_stress`` passes
=============  ==========================================================  ==================

Over seeds: before, ``drain_stress`` failed at all of seeds 1 to 10 at 16 (worst 19 cycles) and at 3 of them at 8
(worst 10). After, ``drain`` fails at 1 of seeds 1 to 40 at 16 (seed 39, 6 cycles) and at none at 8, and
``drain_stress`` at 1 of seeds 1 to 20 at 16 (seed 15, 6 cycles) and at none at 8. In the trace of such a case
(seed 186 of the earlier ``drain``), four merged lines and four decode lines wanted the response register within
eight cycles, and the lines estimated two cycles late went ahead of a line estimated one cycle late, which then
drained in 6. This stays listed as an open miss.

The same-slice target (line 31) never failed on ``efeef71`` in the directed test, at either width: the busy reads'
merged lines hold the slice's copy engine, which moves the target's last byte past its lookup. The stress reached that
case (seed 8 at 16 before the repair: 19 cycles).

Other figures
-------------

``make sim`` passes every run at both widths:

==========================================  ===================  ==================
Figure (seed 1)                             ``MATCH_BYTES`` 16   ``MATCH_BYTES`` 8
==========================================  ===================  ==================
workload cycles                             16,278 (16,215)      19,023 (19,023)
line drain, workload / drain / stress       3 / 5 / 5            3 / 5 / 5
merged hit, workload / merged               10 / 12              10 / 11
page decode, long-match page                64                   128
literal-heavy page                          1,587                1,595
==========================================  ===================  ==================

Workload seeds 1 to 40: worst line drain 4 at 16 and 3 at 8; worst merged hit 12 at 16 (one seed, 11 before) and 11
at 8. Run ``merged`` over seeds 1 to 40: 12 at 16 and 11 at 8, as before.

Sign-off checks on RTL
----------------------

``signoff run signoff/dpe_top.toml --only lock,design,bench,mutants,coverage -j 4`` in a fresh clone of ``1c367d0``,
under a 24 GB memory cap (17 min 20 s)::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 6 s
  PASS  coverage     3 of 3 items passed, 337 s
  PASS  bench        16 of 16 items passed, 338 s
  PASS  mutants      2 of 2 items passed, 1038 s
  figures: bench_cycles=16278 bench_line_drain_cycles=3 bench_merged_hit_cycles=10 bench_page_decode_cycles=64

Mutants: 30 of 30 caught and one proved equivalent (a bit of the copy engine's lane plan); control logic 20 of 20,
one set aside by the command's rule. The control draw has ``queue_count == 2'd2`` inverted in the new ``pass``,
caught by run ``resources``. Coverage 98.56% of lines and 98.03% of branches. The bench's maximum line drain over its
runs is 5 and merged hit 12. No layout check ran on this RTL here; the layout is run ``clean_signoff_8``.

Models
------

Both Murphi models follow the pass, its guard and the collector's order by age (commit ``5a83bf0``; specification,
Models). No pass can happen at their base size, since the ``hreq_ready`` rule queues a second read only while two
slots are free, so each model also runs at a pass size of 3 slots, 1 page and 4 reads. ``make model`` in a fresh clone
of ``5a83bf0`` took 8 min 0 s: message model 1,052,567 states (34 s) and 286,819 at the pass size (14 s), pipeline
model 380,415 states (218 s) and 188,987 (118 s), all with no error. A passed retry, which the guard is for, needs 6
reads; a copy of the message model with 6 reads, run outside ``make model``, fails without the guard ("read of a page
held by a slot fetches the page again", 81,681 states) and ends with no error with it (407,015 states, liveness
included). Without the new check that no read of a page held by a slot is looked up as a miss, that copy ends with no
error even without the guard, since the read then gets its line from a second decode of its page.

Modelling turned up two limits of the repair, now in the specification and the README. With three or four pages in
flight the read queue holds one read only, so a read behind one that waits for its port is not accepted until that
read has gone (``hreq_ready`` low), and it is not measured. And a slice's lateness count clears only after a cycle with
no chunk, so at ``MATCH_BYTES`` 16 it can count a slice as late to the end of its page.
