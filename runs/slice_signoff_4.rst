Slice sign-off on its rebuilt GDS
=================================

``signoff run signoff/dpe_slice.toml -j 8`` under a 24 GB memory cap, after the slice's flow was run again from its
ECO stage (the ECO's cell lookup changed, run record ``top_final_4``). The ECO's swaps, the netlist, the DEF and the
views came out byte for byte as in ``slice_record_2``; the GDS and SPEF differ in their dates only. The top's
``levels`` check asks for a passing run of the slice on the very GDS that the top merges, and the run of
``slice_record_2`` had judged the earlier file (``top_signoff_4``, first start: levels failed).

Result: SIGNOFF PASS, 29 checks passed, in about 9 minutes. Setup +8.1 ps and hold +4.5 ps, power 53.6 mW, the same
figures as ``slice_record_2``. The slice's row in ``runs/signoff.csv`` stays the one that ``slice_record_2`` wrote from
a clean checkout.
