Slice global placement, scan enable
===================================

The first timing-driven global placement of the slice, with scan flops swapped and the chains stitched,
read -593 ps of WNS. Every one of the ten worst paths started at ``scan_en``. The placer's virtual repair
had buffered the 3,110 ``SE`` pins as a daisy chain of twenty ``BUFx16f`` cells::

  550.0  550.0 v input external delay
         558.9 v scan_en (in)
         604.2 v load_slew1729/Y (BUFx16f_ASAP7_75t_R)
         ...
        1648.3 v load_slew1638/Y (BUFx16f_ASAP7_75t_R)
        1657.2 v u_drain/merged_data[132]$_DFF_P_/SE (SDFHx1_ASAP7_75t_R)
        -592.9   slack (VIOLATED)

The functional SDC leaves ``scan_en`` free in the flow, so that shift paths get hold repair, and gives it
the 550 ps input delay of the slice's other inputs. ``scan_en`` only changes between shift and capture at
the shift clock, and sign-off holds it constant in both modes, so these setup paths are not real. The
placement stages now add ``set_false_path -setup -from scan_en`` after reading the SDC. Hold on the same
paths stays, and repair_design still buffers the net for slew and capacitance.

=========================  ===========  ==========
Figure                     Before       After
=========================  ===========  ==========
WNS at global placement    -592.9 ps    -190.1 ps
TNS at global placement    -427,378 ps  -24,453 ps
Worst start point          ``scan_en``  ``u_parse/read_position[2]``
=========================  ===========  ==========

With the scan enable out of the way, the worst paths are the parser's, described in the placement record.
