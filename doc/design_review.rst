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

Release 1.2 power review
------------------------

The power section of the plan (Release 1.2) changes the clock architecture,
so it was reviewed in the same way, by one reader who had only the
requirements and the plan. Cases worked through: a late enable, scan shift
through gated banks, a reset in mid-burst, a FIFO word written in the cycle
that its gate closes and hold at gated leaves at the fast corner, besides the
power arithmetic, the tree rules, spare cells and decap. The reset and FIFO
cases showed no fault. Each finding was fixed in the plan before the RTL and
the flow changed.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - P1
     - serious
     - The bank table put the NCO's phase accumulator among rarely loaded
       banks, because a count of load branches sees only its burst-start
       load. Gated on that load it would stop after zeroing, and every
       payload sample would leave with angle 0. Banks with several writers
       are understated the same way.
     - Registers written without an ``if`` are not gated; every bank was read
       in the RTL. A gate's enable is the OR of every branch that writes the
       bank, and the gated RTL is proved equal to the 1.1 RTL at the ports.
     - ``make equiv-release``; bench ``workload``
   * - P2
     - moderate
     - A gate balanced as a plain sink puts its registers later by the gate
       and its subtree (0.56 ns slow, 0.26 ns fast for one FIFO word). A scan
       link from a free flop into a gated group then misses hold by 0.05 ns
       at the fast corner, and setup from gated registers loses the same.
     - The tree builder balances each gate with its subtree's insertion
       delay. What skew remains is timed as built: setup and hold repaired
       in both modes at both corners, hold cells counted in the power, and
       the clock report gives gated against free skew.
     - sign-off slack and clocks on the first gated layout (r18) and the
       release (r22)
   * - P3
     - moderate
     - The enable budget left out clock to Q and took the setup of
       ``sg13g2_slgcp_1`` at a fast slew: it is 5.2 ns, not 6.1 ns. The burst
       end and the matched filter's new maximum are 8 to 10 levels deep and
       keep 1.5 to 2.5 ns, not more than 3 ns.
     - Budget corrected. Sign-off's gating checks time every gate, the flow
       reports each gate's enable slack, and no gate may stand more than
       100 um from its registers (the clock report fails past that). The
       layout then showed banks spread over up to 1,200 um, whose gates the
       tree builder moves to their subtree's root (114 to 183 um from the
       centre); the bound now holds for banks within 200 um, and wider ones
       are listed with their subtree delay and offset.
     - sign-off slack; ``make clock-report``
   * - P4
     - moderate
     - The bank table did not add up to the text (2,483 flops, 12.39 mW
       against 2,403 and 11.93), and without the CORDIC the reserve under
       the 82.0 mW target shrinks by 2.0 mW, not 1.5 mW. The reader also
       held that about 2 mW of the gated banks' power is not clock power and
       stays.
     - Table recomputed bank by bank (2,379 flops, 11.72 mW, 78.0 mW
       expected) and the CORDIC's fallback given as 2.0 mW. No change for
       the last point: the 1,047 flops already behind gates draw 0.10 mW
       together, so a gated-off flop draws only leakage.
     - sign-off power on the first gated layout (r18) and the release
       (r22, 76.54 mW)
   * - P5
     - moderate
     - Gated banks draw their charge in a few cycles, so a workload average
       gives their regions 1/50 to 1/100 of their burst-end charge; the
       delay lines (99 pC a cycle) were left out of the map, and a map from
       1.1 has neither the gates nor the new placement.
     - The estimate takes a burst-end cycle besides the average, the SRAMs'
       charge is mapped, and the decap targets come from a sign-off run of
       the gated layout. Shift opens every gate but runs at 40 ns with more
       than 26 ns of slack.
     - ``make droop`` in ``make signoff``; ``make test-droop`` (r22:
       47.2 mV against 81.3 mV)
   * - P6
     - minor
     - The plan called every net behind a gate a leaf net, but a gate whose
       output drives buffers has a net above the leaf level, driven by the
       kit's only gate size.
     - A leaf net is one that drives registers or macros only, so the rule
       covers gate outputs that drive buffers, and a gate drives at most 8
       loads.
     - the tree stage's count of nets with the rule; sign-off electrical
   * - P7
     - minor
     - The plan said that all 1,047 flops behind the existing gates load
       rarely, but the tap line's gate is open in almost every cycle, and
       that the CORDIC works on one maximum a burst, though each new maximum
       of the span starts an estimate (up to L + 8 cycles in a row).
     - Both statements corrected; the CORDIC's busy term covers back-to-back
       maxima.
     - ``scripts/bank_activity.py``; bench ``workload``
   * - P8
     - minor
     - The kit has no OA cell, so the island mix could not be built; the
       islands near the units most likely to change could not hold a
       16-bit counter like the 1.1 change; a spare flop used later would be
       on no clock net and in no chain; ``dont_touch`` does not stop a cell
       from moving.
     - OR-AND from ``o21ai`` and an inverter; the islands near
       configuration, report and burst control carry two flops and an XNOR;
       the islands are fixed after legalization. The spare flops were then
       put on balanced clock leaves rather than tied low, because 49 leaves
       of the layout already carry 8 sinks, so a later change need only
       release the reset and stitch the flop into a chain.
     - ``make spares``; sign-off on the first gated layout (r18) and the
       release (r22)

Release 1.3 review
------------------

The plan's section on release 1.3 (the counter clears as a metal-only ECO)
and the interface rules it refers to were read by one reader who had only
the requirements, the plan and the interface. The reader worked the cases
that the release asked for (a clear in the cycle of a miss, drops at
saturation, a write to 0x007, the spare flops left as they are, hold on the
new short paths at the fast corner, a spare taken twice) and found the
items below. Each was fixed in the plan, the interface or the ECO script
before the release runs. The ECO's patches, scripts and make targets named
below are those of the release commit ``c4dad5e``. They left HEAD with the
ECO stage.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - C1
     - serious
     - The strobe flop was chosen by distance only. On a gated leaf the
       strobe misses the write or stays high until the gate opens, clearing
       the counter in every cycle between; on a ``clk_fab`` leaf the decode
       crosses clocks.
     - The script takes a spare flop only if its clock pin is reached from
       the ``clk_core`` port through buffers alone, one flop an island.
     - ``scripts/eco_clears.py``; sign-off crossings and clocks on the 1.3
       layout; bench ``regs`` (1.3 patch)
   * - C2
     - serious
     - The write strobe and the address decodes were chosen by a simulation
       signature with no proof, so a net that also fires for a descriptor
       or a write to 0x016 could clear a counter.
     - The signature only proposes a net; each strobe flop's next state is
       the decoded write, which sign-off's equiv and rtl checks prove
       against the patched RTL register by register.
     - sign-off equiv and rtl on the 1.3 layout; ``make eco-equiv`` and
       ``make test-eco-equiv``
   * - C3
     - serious
     - The plan named no 1.3 RTL and no proof of the ECO netlist, and its
       mask rules left out loads behind a buffer or shared with the read
       mux, so one load left on Q would keep 0xFFFF after a clear.
     - The RTL is a patch in ``eco/``; the plan names the proofs; the
       script stops on a load that feeds both the counter and the read
       mux, or sits behind a buffer. The flops have no inverted output.
     - sign-off equiv, rtl, bench, coverage and mutants on the patched
       sources
   * - C4
     - moderate
     - The error report's change was given as a gate position, and an OR
       into a monotone AND-OR term suppresses code 5 only on the right
       input.
     - The plan gives the function (code 5 unless the write is to 0x006 or
       0x008, decided in the write cycle as in 1.2) and the script picks
       the input by simulating the driver's function; the proofs decide.
     - sign-off equiv and rtl; bench ``regs`` (1.3 patch)
   * - C5
     - moderate
     - The interface said the first read after a clear includes the events
       of the cycle after the clear cycle, which the read-timing rule of
       the missed-burst count contradicts.
     - The text now gives the events from the clear cycle up to the cycle
       before the read, and states the parser timing it relies on.
     - bench ``noise`` and ``regs`` (1.3 patch)
   * - C6
     - moderate
     - The hold argument did not hold for masks on the strobe flop's own
       output into a late gated counter flop, for the scan links of the
       strobe flops, or for rerouted count bits that carry scan links.
     - The plan names these paths and the repair (a spare buffer or
       inverter pair as a delay); sign-off times them.
     - sign-off slack, hold in func and shift at the fast corner on the 1.3
       layout; ``make eco-paths`` (the worst hold through the rewired
       nets); ``make scan-shift`` on the 1.3 netlist
   * - C7
     - moderate
     - Nothing stopped one spare cell being taken twice, or both strobe
       flops from one island sharing its only buffer.
     - One free list from which each cell leaves when taken, one strobe
       flop an island, ``buf_4`` and ``inv_4`` kept for each island's
       strobe, and a check that no cell is listed twice or drives two nets.
     - ``scripts/eco_clears.py``; ``make spares-eco``; sign-off lvs
   * - C8
     - minor
     - The plan did not give the tie level of each spare input, which the
       substitution table relies on.
     - The plan gives the 1.2 tie levels and which tied input each form
       keeps; the list of cells in use names them (``tied:PIN``).
     - ``make spares-eco``; sign-off equiv
   * - C9
     - moderate
     - The strobe flop's scan enable, the place it joins a chain, the chain
       lengths and its reset timing were not given.
     - Scan enable from a ``scan_en`` net with room, a join after a flop of
       ``clk_core`` whose output feeds one scan input (never a chain end),
       chain lengths in the integration notes, reset from a counter's
       reset net with recovery and removal timed by sign-off; every net
       whose pins change is checked for wires on a held layer.
     - ``make scan-shift`` on the 1.3 netlist; sign-off slack (recovery,
       removal); ``scripts/eco_clears.py``
   * - C10
     - serious
     - Nothing checked that the rebuilt 1.2 equals r22, or that the held
       masks were unchanged after the ECO, and metal fill was not
       addressed.
     - ``make baseline-1-2`` compares the rebuilt hand-off with the 1.2
       manifest before the ECO reads it; sign-off's frozen check and a
       layer-by-layer GDS compare hold the masks after it. The block has
       no metal fill.
     - ``make baseline-1-2``, ``make test-baseline-1-2``, ``make
       mask-compare``, ``make test-mask-compare``; sign-off frozen
   * - C11
     - moderate
     - Clock leaf wires over an island in use could be moved by the router,
       and no check compared clock arrivals with 1.2.
     - Clock nets are always fixed for the router; ``make eco-clocks``
       compares every register's clock arrival with 1.2 at both corners.
     - ``make eco-clocks``; sign-off clocks
   * - C12
     - minor
     - The outcome of ``rst_fab_n`` asserted within the write cycle was not
       given.
     - The interface states that the write is then either performed or
       not, both correct, and that the MAC repeats the clear.
     - bench ``reset_fab`` (1.3 patch)
   * - C13
     - minor
     - The register table still gave the counters as read-only, which the
       error code's rule reads as code 5, and one plan sentence did not
       parse.
     - Type RC with a note under the table; the sentence reworded.
     - bench ``regs`` (1.3 patch)
   * - C14
     - minor
     - The number of islands and the wire distances were not derived from
       the 1.2 netlist.
     - The plan gives the figures of the r22 netlist (82 cells in 9
       islands, masks up to 390 um from their loads).
     - the list of cells in use in the release record
