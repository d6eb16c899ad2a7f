RTL repair of the laid-out design: line drain with lines of several slices completing close together
====================================================================================================

Simulation at the ports of ``dpe_top`` gave line drains of 6 to 8 cycles, against the 5-cycle bound, when every line
of a page owes a response and lines of several slices complete within a few cycles. We first added a test to the
top-level testbench, in run ``drain``, and ran it on the RTL as it stood (``057f5ef``, the RTL of the layout signed
off in ``clean_signoff_6``) at ``MATCH_BYTES`` 16 and at 8 (a copy of the sources with the package changed). The
repairs are in ``rtl/dpe_intake.sv`` and ``rtl/dpe_collect.sv`` (commits ``267714d`` and ``f511398``). The slice's
RTL is unchanged.

Cause and fix
-------------

Head-table reads. A slice reports a line's first chunk, and the intake then reads the tag of the line's first waiting
read from the single-port head table into that slice's head register. The port went to the lowest slice reporting in
the cycle, ahead of a slice that had reported earlier and was still waiting, so a head register could load cycles
after the line's last byte. Waiting slices now read first, in the order of their reports.

Response picks. The collector picked a line for the response register whenever it owed a response, also while its
head register was still waiting, and then nothing loaded. It took held lines lowest slice first, so the line that
completed first could leave last. A decode line is now picked only when its head register is loaded or loading, held
lines leave in the order in which they completed (a 4 x 4 age matrix, same-cycle completions by slice), and a held line
that one output register has taken goes to the other first, since that frees its slice.

Fourth-chunk prediction. Both output registers are picked a cycle ahead for a streamed fourth chunk. The collector
picked a line whose third chunk had just been taken, but at ``MATCH_BYTES`` 8 a slice that keeps up with the decode
sends a chunk every other cycle, so that pick loaded nothing. The fourth chunk now counts as due when the third came
right after the second, or came a cycle ago.

Late links. A first waiting read looked up in the cycle in which its line's fourth chunk was taken went to the entry
table, since the collector had already decided that cycle whether the line owed a response, and it waited there behind
older later reads whose lines were still decoding (57 to 164 cycles in the runs below). It now goes into the head
register like any link to a draining line, and the intake reports the link to the collector in the same cycle
(``head_linking``), which holds the line until the register has loaded. The intake pipeline model was brought up to
these rules (section Model below).

Test
----

Run ``drain`` now also reads every line of zero, pattern and ``text`` pages in a random order, one read offered each
cycle: each line once behind a 120-cycle memory (4 zero, 4 pattern, 8 text pages), and with 16 repeated reads of random
lines behind a memory of 2 to 16 cycles (16 rounds of the three kinds). Every measured drain is held to the bound. The
run takes about 31,000 cycles (1.2 s of simulation), against 16,200 for ``workload``.

First failures on ``057f5ef``'s RTL, ``make sim RUN=drain`` (seed 1):

=============  =====================================================================================================
Width          Failures
=============  =====================================================================================================
16             5: ``line drain of page 000300119 line 63 took 8 cycles (last byte written cycle 21483), bound 5``,
               then four of 6 cycles (pages ``00030011a``, ``00030011c``, ``00030012b``, ``000300134``), all in the
               part with repeated reads
8              6 of 6 cycles on the text pages behind the 120-cycle memory: ``line drain of page 000300109 line 24
               took 6 cycles (last byte written cycle 6794), bound 5``, lines 28 and 29, and the same on page
               ``00030010f``
=============  =====================================================================================================

After the repairs, ``make sim`` passes every run at both widths. The same run over seeds 1 to 40
(``+test=drain +seed=N``):

===========================  ===============================  ===============================
                             ``057f5ef``                      ``f511398``
===========================  ===============================  ===============================
``MATCH_BYTES`` 16           40 of 40 seeds fail, worst 105   9 of 40 fail: 7 drains of 6
                                                              cycles and 3 of 11
``MATCH_BYTES`` 8            39 of 40 fail, worst 135         none fails
===========================  ===============================  ===============================

The nine seeds that still fail at 16 fail only in the part with repeated reads, by merged-line contention, which the
specification now states (section Latency budgets). In the traced cases (seeds 5, 11 and 36) a decode line waited on
its slice's stream behind a merged line, or in the collector behind merged lines taking the response register, and
drained in 6 cycles; or a first waiting read was looked up only after its line had completed, because the in-order
lookup waited for a merged-line read that waited for its slice's ``hit_`` port, and it was then answered as a merged
hit, 11 cycles after the last byte. Neither is mended here.

Other figures after the repairs (``make sim``, seed 1):

==========================================  ==================  ==================
Figure                                      ``MATCH_BYTES`` 16  ``MATCH_BYTES`` 8
==========================================  ==================  ==================
``page_decode_cycles`` (``long_match``)     64                  128
``line_drain_cycles`` (``drain``)           5                   5
``merged_hit_cycles`` (``merged``)          12                  11
``merged_hit_cycles`` (``workload``)        10                  10
``cycles`` (``workload``)                   16,215              19,023
``literal_page_decode_cycles``              1,587               1,595
==========================================  ==================  ==================

Over workload seeds 1 to 40 every seed passes at both widths, with a worst merged hit of 11 cycles at both and a worst
line drain of 4 at 16 and 3 at 8 (before: 11, and 4 at 16 and 5 at 8). Run ``merged`` over seeds 1 to 10 reads 12 at
16 in every seed. Scratch runs outside the bench (random-order reads of all 64 lines behind a 120-cycle memory, zero,
pattern and mixed pages, seeds 1 to 21) read at most 5 at both widths after the first commit, against 6 and 7 before.

Sign-off on the sources
-----------------------

``signoff run --only lock,design,bench,mutants,coverage`` on ``f511398``, at both levels:

* slice: bench, coverage (98.1% of lines, 98.0% of branches) and mutants pass; the one survivor is slice 11 as before
  (``dpe_parse.sv``, ``available[1]`` in ``available != 6'd0``, no output changes, run record ``rtl_repair_1``);
* top: bench, coverage and mutants pass; survivor 24, ``complete[2]`` stuck at 0 in ``complete[i] && complete[j]``
  in the logic of ``finished``, the new age matrix.

Survivor 24 got a test in run ``drain`` (``held_lines_in_order``): with ``hrsp_ready`` low, the faulting read fills
the response register, the lines of waiting reads on lines 0, 8, 16 and 24 complete in a set arrangement and are all
held, and once the frame-write register has taken all four, their responses must come in completion order
(same-cycle completions by slice). The mutant sits in one term of the unrolled matrix, ``complete[2] && complete[1]``,
which sets ``finished[2][1]``. A first version checked only slices 2 and 3 completing together; it failed on a copy of
the RTL in which every term with ``complete[2]`` was stuck, by way of the (3, 2) term, but sign-off's instrumented
netlist with ``+signoff_mutant=24`` passed it. The test now runs three arrangements: slices 2 and 3 together with 0
and 1 later, slices 1 and 2 together with 0 later, and slices 1 and 3 together. On sign-off's instrumented netlist,
rebuilt with the test, ``+signoff_mutant=24`` fails it at seed 1 (``held lines in completion order, slices 1 and 2
together: held lines of page 000300204 answered as line 0 (slice 0, cycle 31333), line 8 (slice 1, cycle 31331),
...``) and the run passes without it. A term of a pair with slice 0 cannot be seen at the ports: the fallback to the
lowest slice then picks slice 0, which the rule picks too. The run grows by about 770 cycles at 16 and 1,300 at 8.
