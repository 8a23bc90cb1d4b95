Design review
=============

The plan was reviewed twice before design work, by readers who had only the
requirements and the plan and who worked concrete cases through it. Each
finding below was fixed in the plan. The last column names the bench run
(``+test=NAME``, see :doc:`verification`) or flow run that covers it.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - serious
     - Only outgoing terms were masked after a write of L. At L = 256 with
       I = Q = -512, R reaches 2^28 at sample 511 and wraps. With any input
       the first L terms are never removed, so R carries an offset and bursts
       are missed. After reset, unwritten delay-line words entered the sums.
     - Incoming products masked for the first L samples, outgoing products
       for 2L, outgoing energies for L. The detector waits for 2L samples.
       Reset release counts as a write of L.
     - bench ``fill``
   * - R2
     - serious
     - L could change while the last burst's 2L samples were still in the
       delay lines, so up to 480 payload samples never left east, or left
       late behind stale words.
     - A written L is held pending until no burst is armed or queued and the
       last burst's samples have left the delay lines.
     - bench ``lchange``
   * - R3
     - serious
     - Confirming a maximum three samples after it picked a sidelobe about 70
       samples early at L = 256 and thr = 0.5.
     - Track the matched-filter maximum for L samples from the firing. The
       queue entry is written at every new maximum, so the deadline holds.
       Payload at least L samples.
     - bench ``noise``
   * - R4
     - serious
     - One pending increment served two bursts. With 8-cycle gaps and short
       payloads, the next burst's arm overwrote the increment before the
       first payload sample reached the derotator.
     - Two-entry derotator queue of increment, gain, timing and tag, created
       at arm, written at each estimate, popped at burst load.
     - bench ``short_l16``, ``short_l256``
   * - R5
     - serious
     - A reset of one domain alone flushed FIFO words but not packets, so the
       parser and the MAC lost packet framing.
     - Parser, framer, skid buffers and FIFOs held in reset while either
       reset is asserted. A packet is published only when whole.
     - bench ``reset_core``, ``reset_fab``, ``reset_both``
   * - R6
     - serious
     - The NCO and the moving sums advanced on every cycle, so empty cycles
       rotated samples too far, by a pattern-dependent angle.
     - Increment and differences forced to zero one stage ahead on empty
       cycles.
     - bench ``gaps``
   * - R7
     - serious
     - The new maximum captured P two samples late, which with gaps could be
       P(n), P(n+1) or P(n+2).
     - P and the sample index travel down the matched filter in step with
       each sample.
     - bench ``gaps``
   * - R8
     - serious
     - DL2 and a 2x2 seed group on the south edge left 24 um for 192 south
       pins.
     - Delay lines stacked in the north-west. The seed group alone on the
       south edge, columns at least 150 um apart.
     - floorplan check in CI (``make check-floorplan``)
   * - R9
     - moderate
     - 48 taps at L = 16: 16 taps correlate against the previous burst's
       payload.
     - Per-tap enable, and taps before the preamble disabled in hardware.
     - bench ``short_l16``
   * - R10
     - minor
     - The two-port clock-to-DOUT was given as 5.2 ns; it is 5.3 ns at the
       slow corner.
     - Number corrected. DOUT registered beside each macro with no logic.
     - sign-off timing at the slow corner, SRAM read paths in run record
       r09

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - S1
     - serious
     - L = 32. A weak burst (amplitude 50) starts 8 samples after a strong
       one (400). Normalized by the newer half's energy only, the metric
       reaches 2.7 in the weak burst's first half, and the first half's
       peak is confirmed 32 samples early.
     - Compare with thr x R1 x R2, where R2 is the energy of the older half,
       a third moving sum. The metric cannot exceed 1.
     - bench ``noise``
   * - S2
     - serious
     - A descriptor sent after a write of L is armed at once and blocks the
       change, so its preamble is searched at the old lag.
     - Only descriptors accepted before the write delay it. Later ones wait
       unarmed until the new L takes effect. The schedule gap that the MAC
       must leave is specified.
     - bench ``lchange``
   * - S3
     - serious
     - A reset of clk_core alone cut a context read response that the MAC had
       started to receive, and the MAC lost framing.
     - A clk_fab packet buffer, cleared only by ``rst_fab_n``, holds a whole
       packet before offering its first word.
     - bench ``reset_core``
   * - S4
     - moderate
     - The search window limited both the firing and the confirmation, so a
       burst detected near the window's end was reported as missed.
     - The window limits the firing only. Tracking always runs to its end.
     - bench ``noise``

Found while building the model
------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - M1
     - serious
     - With the fix of S1, a preamble after exact silence has R2 = 0 in its
       first half, so thr x R1 x R2 is zero and the product test passes
       there. The end of the first half would be confirmed L samples early.
     - The energy floor holds for both halves, R1 and R2.
     - bench ``short_l16`` (preamble after silence)
   * - M2
     - moderate
     - At 16 taps and L = 16 the matched filter spans one preamble half, so
       the end of the first half matches as well as the true peak; a burst
       was confirmed 16 samples early.
     - The build uses 24 taps (run record of the tap count).
     - bench ``lchange``, ``short_l16``
