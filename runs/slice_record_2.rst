Slice rebuilt from an empty build folder, signed off and recorded again
=====================================================================

The whole slice was rebuilt from the committed files with ``make slice-views`` into an empty ``build/`` at 8
threads (commit ``3e7a69b`` with the shift-mode constraint change below), then signed off with
``signoff run signoff/dpe_slice.toml --record -j 4`` beside the top's flow. The rebuild took 51 minutes and the
sign-off 20. The verdict was::

  SIGNOFF PASS dpe_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, record

Why it was recorded again
-------------------------

The RTL changes of the fetch, intake and collector (the read-data register at the west pins and the line-drain
and merged-hit races) changed the sign-off bench, which runs the top's RTL. A full run before this one had
failed only the check ``record``: the bench's cycle count and merged-hit figure no longer matched the rows of
``slice_record_1``. Every physical figure of the slice matched.

The flow's figures repeat those of run ``slice_final_2`` exactly: global route -30.9 ps on 18 endpoints before
the ECO, routed -17.5 ps on 12, +0.8 ps after the ECO at the flow's own slow corner and +4.5 ps of hold at the
fast one.

The shift mode's scan enable is now held at the scan flops' SE pins instead of the ``scan_en`` port
(``constraints/dpe_slice.shift.sdc``), so that a plain ``sta`` session clocks the registers behind clock gates;
``signoff --only timing`` on this slice passed its 8 checks with it before the full run.

Figures
-------

=====================================  ====================  ====================
Figure                                 ``slice_record_1``    this run
=====================================  ====================  ====================
Setup slack (SS)                       +8.106 ps             +8.106 ps
Hold slack (FF)                        +4.533 ps             +4.533 ps
Timed endpoints                        15,906                16,231
Clock slew (TT)                        50.2 ps               50.2 ps
Static IR drop                         0.63%                 0.62%
Power                                  53.78 mW              53.57 mW
Cell area                              3,921.45 um2          3,921.45 um2
Wire                                   262,770 um            262,770 um
Bench: cycles, drain, merged, page     15,625, 3, 11, 64     16,338, 3, 12, 64
Mutants                                96.7%                 96.7%
=====================================  ====================  ====================

The timed endpoints rose by 325, the number of clock gates in the slice's netlist: in the shift mode their SE
pins are now timed as data. The run rewrote the slice's rows of ``runs/signoff.csv``.
