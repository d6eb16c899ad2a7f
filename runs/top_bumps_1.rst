Top bump grid: trials of the feed points on the routed top of top_final_2
==========================================================================

``signoff run --only ir -j 2`` on the routed database of ``top_final_2`` (the 322.704 um outline), each on a scratch
copy of ``signoff/dpe_top.toml`` whose ``[power]`` sources alone differ. The grid, the cells and the activity are the
same in every trial; about 13 minutes each, two at a time.

Where the drop is
-----------------

On ``top_final_2``'s points (43.2 um on each rail, three points along one strap a bump) the drop peaked at the
slices: ``VSS`` 18.1 mV at ``u_slice1`` and ``u_slice3`` (the eastern column) and 13.5 mV at the western slices,
``VDD`` 11.4 and 12.9 mV. The top's own cells around them read at most 5 to 6 mV, in the east strip. Sign-off gives
each slice one node, at the middle of its M6 strap pins, and its whole current enters there, so about 10 mV of a
slice's figure is the spread from that node into the M7 straps around it, and the rest is the mesh from the nearest
bumps. The M6 to M7 vias are the same on both rails (384 of each over every slice, counted in the database), so the
difference between the rails came from where the bumps stand: the eastern slices' middle lay 2.5 um from a ``VDD``
bump and 29 um from the nearest ``VSS`` bump. The eastern slices also read about 3 mV more than the western ones on
both rails at equal distance, which fits more current there; this was not traced further.

Trials
------

==========  ===============================  ======================  ===========  ===========
Trial       Pitch across x along straps (um)  Points per bump        ``VDD``      ``VSS``
==========  ===============================  ======================  ===========  ===========
as built    43.2 x 43.2                      3 on one strap          1.843%       2.583%
a           37.8 x 43.2                      3 on one strap          2.004%       2.349%
b           32.4 x 43.2                      3 on one strap          passes       2.126%
g           43.2 x 43.2                      3 on each strap under   (no verdict) 2.314%
h           37.8 x 43.2                      3 on each strap under   (no verdict) 2.060%
i           43.2 x 43.2                      5 on each strap under   passes       2.317%
j           37.8 x 43.2                      5 on each strap under   passes       2.063%
k           32.4 x 43.2                      5 on each strap under   1.598%       1.887%
l           37.8 x 37.8                      5 on each strap under   1.629%       1.994%
==========  ===============================  ======================  ===========  ===========

"Passes" marks a rail that met 2% and whose figure the run printed only as a pass. In g and h the ``VDD`` points
included one at x 1.54 um, where no ``VDD`` strap runs, and sign-off refused the rail; the later trials feed only
straps that exist.

A bump is a 16 um pad, so it stands over two or three straps of its own net (5.4 um apart) and is joined to each of
them through the pad's vias; feeding only the strap under its centre understated it. With that taken into account,
more points along the pad changed nothing (g against i), while the pitch across the straps set the figure.

Chosen
------

Trial k: a bump on each rail every 32.4 um across the straps and every 43.2 um along them, the ``VSS`` grid halfway
across and 21.6 um north of the ``VDD`` grid (27 um between the nearest bumps of the two rails, 11 um between the pads'
edges), each bump fed at five points along each strap of its net under the pad. ``flow/dpe_top/bumps.tcl`` generates it
(``make bump-grid``) for the outline of the next top run; that run's sign-off gives the figure of record. Its margin
on ``top_final_2`` was 0.11% on ``VSS``.
