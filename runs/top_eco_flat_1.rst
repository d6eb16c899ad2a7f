Flat-timing ECO, trial on the routed top of clean_signoff_3
===========================================================

Trial of a new step of the top's ECO (``flow/dpe_top/eco_flat.tcl`` and ``flow/dpe_top/eco_flat_join.tcl``), on
the routed top of run ``clean_signoff_3`` (commit ``deddeca``) after that run's own ECO (timing, scan enable and
hold swaps), in a folder of its own that read that run's ``route.odb``, ``eco_routed.spef``, ``eco_swaps.txt``
and the slice's ``final.v`` and ``final.spef``; 4 threads.

Why
---

In ``clean_signoff_2`` the top's own timing (each slice through its timing model) read +10.5 ps at SS after the
ECO, and flat timing (``make check-flat-timing``, the top's netlist with each slice as its own gate netlist and
parasitics) read -1.0 ps on a path from the fetch into ``u_slice1``'s parser. On this run's routed top, before
the new step, the flat design reads -5.7 ps at SS on 4 endpoints (with the ECO's extraction)::

  FAIL flat timing func slow: setup WNS -5.7 ps TNS -14.5 ps (4 endpoints), ... port skew -55.5 ps (limit 58.8)

The worst path, from ``u_fetch/g_slice[3].select_chunk[0]`` to ``u_slice3/u_parse/g_entry[2].data[68]``: 11 top
cells after the register, then ``slice_input_buffer_545`` (``BUFx4``, 119.0 ps with the wire to its input) and
four buffers inside the slice (148.6 ps); capture through the slice's clock gate at 1,675.5 ps against a launch
at 542.4 ps. The slice's timing model gives its input one scalar setup constraint at one input slew and load,
while in the flat design the top's buffer drives the slice's own input net, so the model is optimistic on these
paths by a few ps, and the top's ECO, which keeps 10 ps in hand on the model, left them failing.

What the step does
------------------

It times the same flat design as the check, in ``sta``, at SS in the functional mode (the ECO's parasitics for the
top, the slice's for each slice copy), and each top logic cell on a path with less than 10 ps of slack goes to the
next faster Vt, as the timing ECO does; slice cells, registers, clock gates and clock-network cells keep theirs.
The swaps join the ECO's list before its hold step and ``eco_apply.tcl``.

Result
------

::

  ECO flat: setup WNS at SS -5.7 ps before, margin 10.0 ps
  ECO flat: round 1, 28 endpoints under 10.0 ps (worst -5.7 ps), 58 top cells to a faster Vt
  ECO flat: setup WNS at SS 10.8 ps after, 58 swaps

Flat timing on the top's netlist with every swap and the ECO's extraction (``scripts/flat_timing.tcl`` with
``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` pointing at the trial's files), all six sessions:

.. list-table::
   :header-rows: 1

   * - Session
     - Before the step
     - After it
   * - func SS
     - setup -5.7 ps (4 endpoints), hold +24.5, port skew 55.5 ps: FAIL
     - setup +10.8 ps, hold +24.5, port skew 55.5 ps: PASS
   * - func TT
     - not run
     - setup +143.7, hold +15.7, port skew 49.1 ps: PASS
   * - func FF
     - setup +212.2, hold +4.5, port skew 46.7 ps: PASS
     - setup +212.2, hold +4.5, port skew 46.7 ps: PASS
   * - shift SS, TT, FF
     - not run
     - setup +638.1 / +1,110.7 / +1,125.9, hold +24.5 / +15.7 / +4.5: PASS

The top's own timing with every swap (``report_corners`` on the routed database with the swaps and the ECO's
extraction): setup +13.4 ps at SS (+10.2 before the step), hold +6.3 ps at SS and +10.5 ps at FF (unchanged), no
pin over 320 ps of slew.

Not run in this trial: ``signoff`` on a top with these swaps, the rest of the stage chain (final, views) and a
clean-checkout ``make signoff`` with the step in the flow. The FF hold of 4.5 ps in flat timing is inside the
slice (its own margin) and the step does not touch it.
