Trial synthesis of the copy width
=================================

The statement of work accepts a copy width (``MATCH_BYTES``) of 8 to 16 bytes and sets it after trial
synthesis, to come nearest the planned 24,000 cells a slice. The copy engine places every byte in lane
``position mod MATCH_BYTES``, so the width must be a power of two, and the candidates are 8 and 16.

Both were synthesized from the slice RTL of the first landing with Yosys (``read_slang``, ``synth``,
``dfflibmap`` and ``abc`` onto the SS RVT libraries, window macros as black boxes, no placement):

=================  ===========  =======  ============  ================================
``MATCH_BYTES``    Cells        Flops    Clock gates   Long-match page, per slice
=================  ===========  =======  ============  ================================
16                 20,424       3,111    109           64 cycles (4096 / (4 x 16))
8                  13,542       2,825    109           128 cycles
=================  ===========  =======  ============  ================================

16 is nearer the estimate and is the only width that meets the 64-cycle page decode, so the RTL keeps it.
The flow's own synthesis of the same width gave 20,901 logic cells without buffers and ties (run
``slice_place_2``).
