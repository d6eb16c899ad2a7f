Release 1.0
===========

Commit: ``ed54629`` (in this history as ``fcc85c3``, with the summary's count of open items added), built by ``make signoff`` from a clean checkout (run record ``clean_signoff_1``, 4 h 29 min
for both levels, sign-off and own checks), with the top's record written by ``top_record_1``.

.. list-table::
   :header-rows: 1
   :widths: 16 44 14 26

   * - Level
     - Command
     - Wall time
     - Verdict
   * - ``dpe_slice``
     - ``signoff run signoff/dpe_slice.toml --release --out build/signoff/dpe_slice_release -j 4``
     - 17 min
     - SIGNOFF PASS (release bars; 29 passed; not applicable: frozen, antenna, rebuilt, levels, goals)
   * - ``dpe_top``
     - ``signoff run signoff/dpe_top.toml --release --out build/signoff/dpe_top_release -j 8``
     - 29 min
     - SIGNOFF PASS (release bars; 31 passed, the record among them; not applicable: frozen, antenna, rebuilt)

Both levels of the build of ``clean_signoff_1`` pass ``signoff`` under the release bars. The project's own
flat-timing check fails at SS on this build (README, Open items); the release bars do not judge it, and it stays
open.

Hand-off (``make handoff`` on the build of ``clean_signoff_1``; ``make handoff-check`` passes all 12 sessions):

.. list-table::
   :header-rows: 1
   :widths: 40 20 40 20

   * - ``dpe_slice``
     - bytes
     - ``dpe_top``
     - bytes
   * - ``dpe_slice.gds``
     - 57,523,064
     - ``dpe_top.gds`` (slices merged)
     - 193,711,998
   * - ``dpe_slice.lef``
     - 49,977
     - ``dpe_top.lef``
     - 324,017
   * - ``dpe_slice.v``
     - 5,051,567
     - ``dpe_top.v``
     - 10,145,102
   * - ``dpe_slice_slow.lib``, ``_typical``, ``_fast``
     - 256,545 / 256,291 / 256,208
     - ``dpe_top_slow.lib``, ``_typical``, ``_fast``
     - 1,801,058 / 1,797,944 / 1,796,175
   * - ``dpe_slice_{slow,typical,fast}.spef``
     - 62,905,487 each
     - ``dpe_top_{slow,typical,fast}.spef``
     - 137,834,886 each
   * - ``dpe_slice.func.sdc``, ``.shift.sdc``
     - 131,766 / 354,916
     - ``dpe_top.func.sdc``, ``.shift.sdc``
     - 832,321 / 1,803,025
   * - ``dpe_slice_{corner}.latency``
     - 109 to 111
     - ``dpe_top_{corner}.latency``
     - 113
   * - ``dpe_slice.sha256``, ``.source``
     - 1,281 / 75
     - ``dpe_top.sha256``, ``.source``
     - 1,251 / 75
