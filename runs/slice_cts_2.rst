Slice clock tree, gates split to 32 registers
=============================================

After ``slice_cts_1`` every clock gate was cloned before the tree until no copy clocked more than 32
registers, the registers split in halves across the longer side of their box and each copy placed at the
centre of its registers (90 copies). The builder still gave each gated net an H-tree of two buffer levels,
even for eight registers, and its latency balancing then delayed the ungated registers to match. The gates'
clock pins stayed about 200 ps ahead of their registers::

  Clock clk
   359.29 source latency u_parse/remaining[8]$_DFFE_PP_/CLK ^
  -139.30 target latency u_parse/u_queue_icg/u_cell_split3/CLK ^
   254.99 setup skew

  Corner slow     setup WNS  -404.4 ps TNS   -19888.0 ps (228 endpoints)

The run was stopped before repair. Splitting alone does not help while the builder puts buffers under each
gate, so the next run (``slice_cts_3``) builds the tree for the root net only and lets a stronger gate drive
its registers straight.
