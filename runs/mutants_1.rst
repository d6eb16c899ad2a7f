Mutants on the first passing bench
==================================

``signoff run signoff/dpe_slice.toml --only lock,design,bench,mutants`` and the same on ``dpe_top``, each
with ``-j 3`` under a 16 GB memory cap, on the RTL of commit a6ae3dc. Both levels passed the mutant bars
(2 of 2 items). The slice's draw took 320 s and the top's 658 s.

The first top run, without the cap, had the equivalence proof of the survivors at 46 GB of the machine's
47 GB after 25 minutes, and it was stopped. With the cap the proof ends at once::

  note: survivors were not tried for equivalence: yosys exited with -6: what():  std::bad_alloc

so every survivor below counts as a survivor, including any that changes no output. CI keeps the cap.

Survivors
---------

========  ========================================================================================
Level     Survivor
========  ========================================================================================
slice     0: ``dpe_drain.sv:180`` ``merged_tag[0]`` stuck at 1
slice     9: ``dpe_parse.sv:499`` ``available[1]`` inverted in ``available != 6'd0`` (``consumes_all``)
slice     13: ``dpe_parse.sv:574`` ``held_offset[13]`` stuck at 0
slice     111: ``dpe_copy.sv:225`` ``literal_part != '0`` stuck at 1 (``literal_partial``)
top       2: ``dpe_intake.sv:709`` ``done_line[18]`` stuck at 0 in the shift that forms ``fail_mask``
top       4: ``dpe_copy.sv:565`` ``s3_valid & advance`` stuck at 1 in a history clock-gate enable
top       8: ``dpe_ctl.sv:153`` ``!write_busy`` stuck at 1 in ``axil_wready``
top       18: ``dpe_parse.sv:389`` ``base`` stuck at 0 in ``available - base``
top       90: ``dpe_intake.sv:581`` ``frame_pop`` stuck at 1 in ``frame_count != frame_pop``
top       91: ``dpe_intake.sv:530`` ``reply_take`` stuck at 1 in ``!reply_take``
top       98: ``dpe_parse.sv:189`` ``usable1 & !entry_last[entry1]`` stuck at 0 (``error_seen``)
top       110: ``dpe_fetch.sv:275`` ``send`` inverted as the condition that loads ``err_out``
========  ========================================================================================

Each survivor gets a directed bench case; the record of that work follows in the run that closes them.

Answers
-------

Each survivor was applied by hand to a scratch copy of the RTL and run against the bench. Ten now fail a
run with the new cases (``cases``, ``errors``, ``axil``, ``resources``, ``backpressure``), for example::

  slice 13   frame write of page 00060001b line 17 expected fw_err
  top 4      frame write of page 00060001a line 2: byte 49 is c1, expected fb
  top 91     retries behind a held response channel: not finished after 1000 cycles: ... 1 unanswered

Two change no output under any input, by reasoning on the RTL: slice 9, because in the literal-run state
``run_need`` is at least 17, so ``available != 0`` never decides ``consumes_all``; slice 111, because a
match tail that fills a word is never followed by the first sequence of a sub-block, so the flag changes
no count or position. The full bench passes with either applied. The proof that would replace them ran out
of memory, as above.

Slice 0 (``merged_tag[0]`` stuck at 1) is not equivalent: it sets ``out_half`` on merged chunks at the
slice port, 1,424 times in the bench. The collector reads neither ``out_half`` nor the line bits of
``out_chunk`` on merged chunks, so no top-level run can see it. It stays a listed survivor until a
slice-level bench checks the merged chunk tags.
