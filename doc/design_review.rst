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
     - bench ``short_l16``; the enables of taps 32 to 47 at ``MF_TAPS`` =
       48 by the tap register bench (``make tap-regs``)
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

Release 1.4 review
------------------

The plan's section Release 1.4 was reviewed before the RTL and the flow
changed for it, by a reader who had only the requirements, the interface
and the plan. Cases worked through: an SRAM read at the slow corner, the
NCO loop behind its burst-load mux, a burst 8 cycles after the last, scan
shift at 25 MHz, hold at the fast corner on SRAM paths with early clocks,
and power at both grades. The burst 8 cycles after the last, scan shift
and SRAM hold closed as written. The first reading's report ended after its
eleventh finding, so a second reading, told of D1 to D11, looked for the
rest (D12 to D17). Each finding was answered in the plan.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - D1
     - moderate
     - The early SRAM clock had no upper bound and no reference but the
       register mean, and moved the delay lines' write clocks, which gain
       nothing.
     - Only read ports move. Targets: read clock at least 0.3 ns ahead of
       the mean, read slack at least +0.3 ns, macro input setup slack at
       least +0.5 ns as the upper bound.
     - ``make clock-report``, ``make test-clock-report``; path classes in
       the release record
   * - D2
     - moderate
     - Moving a clock pin onto an upper net after the tree loads that net,
       slows the pin's slew, and had no fallback or repair after it.
     - The net's driver becomes the largest buffer, the tree stage repairs
       setup and hold after the move, and a pin that finds no room stops
       lower and fails the clock report.
     - sign-off clocks and electrical; ``make clock-report``
   * - D3
     - serious
     - A read slack of +0.30 ns gives a droop bound of about 55 mV, the top
       of the expected droop; the alpha-power fit does not cover the
       macro's access time.
     - The bound takes sign-off's slack, which stood 0.23 ns above the
       flow's on r33 (bound 107.2 mV, droop 53.3 mV). The SRAM limits of
       the model are stated, and those regions' figures marked estimates.
     - ``make droop``, ``make test-droop``
   * - D4
     - moderate
     - The clock slew target was stated at the typical corner only.
     - Sign-off judges clock pin slew at the typical corner (the
       specification's rule) and Liberty's slew limits at every corner;
       the plan says so.
     - sign-off clocks and electrical
   * - D5
     - moderate
     - Hold was stated only at the fast corner.
     - Hold is repaired at the fast corner with a 0.1 ns margin in both
       modes and judged at the slow, typical and fast corners in both.
     - sign-off slack
   * - D6
     - moderate
     - The latency account wrote 2L+15 cycles, which mixes samples and
       cycles, and did not say how it holds with idle cycles in the input.
     - The account gives 15 cycles after sample n + 2L is captured, and
       the RTL's assertion of the 21-cycle bound runs in every bench run,
       the gaps run included.
     - bench ``gaps``, ``workload``
   * - D7
     - moderate
     - The RTL changes were not listed, and "no change of any cycle at the
       ports" is weaker than the interface, which fixes internal cycles too.
     - The plan lists each change tried by unit and its result in
       sign-off. The changes lowered sign-off's slack (a tenth tree level,
       a loaded DL2 output) and were not kept, so the 1.4 RTL is the 1.3
       RTL, proved equal to it register by register.
     - ``make equiv-release``, ``make test-equiv-release``; runs r36 to r38
   * - D8
     - moderate
     - The power method was undefined: the workload's density, the bench
       period, the corner and the pass figure at each grade.
     - Both grades run the same workload (a sample in 99% of cycles) at
       their own period at the typical corner with the final parasitics;
       ``make power-grade`` fails ``make signoff`` above 84.6 mW, and the
       same script at 6.25 ns cross-checks sign-off's figure.
     - sign-off power; ``make power-grade``, ``make test-power-grade``
   * - D9
     - moderate
     - The tap coefficients from the configuration registers to the
       matched filter were said to be handled "in the constraints", which
       could hide an exception.
     - The tap coefficients stay a normal single-cycle path with no
       exception; a local decode was tried and left out (plan, RTL). The
       interface now says that tap, threshold and floor writes are not held
       back for bursts in flight, and that the MAC writes them while no
       burst is scheduled.
     - sign-off exceptions and slack
   * - D10
     - moderate
     - No figure was given for the synchronizers at 6.25 ns.
     - The plan gives the resolution time (about 5.3 ns at the slow
       corner) and the bound on the failure rate's exponent; the kit has no
       time constant to give more.
     - sign-off crossings
   * - D11
     - moderate
     - The block's clock insertion changes, and the chip sees it.
     - The timing views carry the 1.4 insertion, and the integration notes
       give it beside 1.2's.
     - ``make handoff`` view read-back
   * - D12
     - serious
     - The clock gate enables had no budget at 6.25 ns, and synthesis
       times them with ideal clocks, so its margin misses the gate's early
       clock.
     - The plan gives the budget (4.45 ns) and the enables' slack after
       routing; sign-off times every gating check.
     - sign-off slack (gating); path classes
   * - D13
     - serious
     - The droop model cannot see the SRAMs' current profile, and the
       decap targets came from a 142 MHz layout.
     - The decap targets were made again from r33 at 160 MHz; the SRAM
       limits of the model are stated and the regions beside the delay
       lines marked as estimates. Not modelled further.
     - ``make droop``; ``make decap-targets``
   * - D14
     - moderate
     - Static drop was not rechecked at 160 MHz on the 1.2 grid.
     - Measured on r33: 0.27% (0.28% in 1.3), against the 1% share and the
       3% limit.
     - sign-off ir
   * - D15
     - moderate
     - The read floor's figures disagreed with each other and with r28,
       and the memories section kept the 7.04 ns figure.
     - The floor is derived at full load with the common-path credit
       (about 0.1 ns) and reconciled with r28's path; the memories section
       gives both periods.
     - path classes in r28 and the release record
   * - D16
     - minor
     - Nothing checked the clock tree targets, and the skew target was
       not defined.
     - Skew is over every ``clk_core`` register's clock pin, gated ones
       included; the clock report fails on each target, and a miss fails
       ``make signoff``.
     - ``make clock-report``, ``make test-clock-report``
   * - D17
     - minor
     - The constraints of the 142 MHz grade were never timed against the
       layout or handed off.
     - ``make handoff`` writes ``bsync_7p04.sdc`` and times the final layout
       at 7.04 ns at both corners, and fails on negative slack.
     - ``make handoff``, ``make test-handoff-checks``

Release 1.5 review
------------------

The plan's section Release 1.5 changes the rail via stacks of the power
grid, so it was read against the requirements by a reader who had not seen
the project, with the flow notes' power grid and droop sections, the grid
script and the technology LEF. The reading came after the trial layouts
r45 to r48 and before the release run, and its cases were answered with
r48's figures. Cases worked through: the cut and metal rules of the new
stack, current density per cut layer, routing tracks and pin access under
the straps, the stack's resistance and the bounds, the hold margin's
arithmetic and its cost in power and setup, and pins, outline and static
drop. The cut rules, current density, resistance and bounds, pins, outline
and static drop closed as written.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - G1
     - moderate
     - The taller pads take Metal3 tracks, the busiest layer, under every
       strap (3 of 9 a row instead of 1), which the plan did not count,
       while TopVia1 was left out for the same kind of cost on Metal5.
     - Measured on r48: Metal3 loses 1.2% of its global routing capacity,
       global routing overflows on one edge by one track as on r44, and
       detailed routing closes with no violation. The plan gives Via4
       alone (8.7 mV) and Via4 with TopVia1 (13.1 mV) against 26.5 mV for
       Via2 to Via4.
     - r48 global route; sign-off routing and drc in the release run
   * - G2
     - moderate
     - The plan gave no power figure for the hold cells. At 2.1 uW a cell,
       3,692 cells would use the whole headroom at 160 MHz.
     - Measured on r48: 5,337 hold cells draw 1.015 mW (0.19 uW each) and
       the block 86.93 mW, 0.80 mW over r44. The plan states it.
     - sign-off power at both grades
   * - G3
     - moderate
     - The shift-mode hold pass times at 40 ns, so it can add cells on
       functional paths with little setup slack.
     - Each stage repairs setup in the functional mode after both hold
       passes, and the ECO repairs setup after hold. r48: setup
       +0.475 ns, NCO loop +0.513 ns in the flow.
     - sign-off slack; ``make checks`` loop slack
   * - G4
     - moderate
     - The droop estimate judges only the functional hold slack, though
       shift mode opens every gate and hold does not depend on the period.
     - The model stays as in 1.4.1, as release 1.5 requires. The plan and
       the open items state the gap; on r48 the shift mode's hold slack
       equals the functional one (+0.1704 against +0.1703 ns).
     - open item in the release notes
   * - G5
     - minor
     - The hold arithmetic used 0.015 ns, which leaves 0.145 ns, under the
       0.148 ns that the regions need without the cuts.
     - The plan takes the correlation's 0.010 ns tolerance, and the need
       with the cuts (0.115 ns). The ECO prints its worst hold in both
       modes.
     - ``make timing-correlation``; ECO log
   * - G6
     - minor
     - The plan called one 18 ohm stack half of a region's 3.5 ohm, and
       gave the old pads as 0.44 um.
     - Corrected: about 19 stacks of each net in parallel give 1.9 ohm;
       pads from 0.29 and 0.20 um to 0.77 and 0.68 um.
     - plan text
   * - G7
     - minor
     - The grid script's comment was a derivation that sent the reader to
       the plan.
     - The comment is a label and one sentence on the spacing; the figures
       are in the plan and the flow notes.
     - script text

Release 1.6 review
------------------

The plan's section Release 1.6 changes the rail via stacks again and the
hold margins, so it was read against the requirements by a reader who had
not seen the project, with the Release 1.5 section, the flow notes' power
grid, droop, correlation and clock tree sections, the grid, repair and ECO
scripts and the technology LEF. The plan then took four rows on Via2 to
Via4 and two on TopVia1, and margins of 0.115 and 0.106 ns. The reading
came before any layout with the new stacks was routed; one flow with them
had been started and was stopped at global placement for it. Cases worked
through: the cut, enclosure, pad and spacing rules of the stacks, pin
access beside the rails, current density, routing tracks, the hold-margin
chain from repair to sign-off in both modes and at both grades, the
corner-by-corner estimate, and the plan's figures. Cut and enclosure rules,
pad fit under the strap, minimum cut and area, current density, the track
averages, the stack's resistance, the lever table and the 142 MHz grade
closed as written.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - H1
     - high
     - A four-row Via2 pad on Metal2 reaches 0.865 um into each row beside
       the rail. Placed at r51's 3,145 stacks, it leaves 59 cell pins
       (``and2_1`` A 21, ``a21o_1`` A2 20, ``tielo`` 12 and four more) no
       legal Via1 landing, and signals do not route on Metal1.
     - Via2 keeps two rows; Via3 and Via4 take four and TopVia1 two
       (``STACK_CUT_ROWS``). The stack is 9 ohm, and the need on r51's
       charge rises from 0.091 to 0.097 ns; the margins were derived again.
     - r72 detailed route (no violation); sign-off routing, drc and lvs in
       the release run
   * - H2
     - moderate
     - The ECO repairs on the extraction before its own changes, and its
       final extraction lost 0.004 ns on r51; with the ECO at 0.106 ns,
       sign-off could read 0.092 ns, under the need plus its allowance.
     - The margin chain counts the ECO's step (0.005 ns): ECO 0.117 ns.
       r72: the ECO ends at 0.118 ns and sign-off reads 0.127 ns; r76:
       0.120 and 0.129 ns.
     - ``make droop`` in the release run
   * - H3
     - moderate
     - On r51 the last setup repair on the global routes took hold from
       0.180 to 0.153 ns. With one corner's values in the session, the
       setup repair reads fast-corner hold on the slow set.
     - The stage's summary reads hold on the fast set after the last
       repair. r72 and r76: 0.128 ns at the end of the stage, the margin,
       and the ECO adds 7 and 9 cells.
     - r72 and r76 stage summaries
   * - H4
     - moderate
     - The droop estimate and the timing correlation take the functional
       mode only, though shift opens every gate at each edge; at 0.096 ns
       c11r05 would keep 4.1 mV.
     - The model stays as in 1.5, as release 1.6 requires. Sign-off's
       shift-mode hold equals the functional one on r72 (+0.1273 against
       +0.1273 ns), which keeps 26.6 mV at c11r05, and on r76 (+0.1293
       against +0.1293 ns). The shift scenario's
       charge is not estimated; that stays an open item.
     - open item in the release notes
   * - H5
     - minor
     - The allowance's 0.002 ns came from the clock insertion, not the
       charge, so it was never measured against the new layout.
     - The need was computed again on r72's and on r76's own files:
       0.096 ns on both, inside the 0.097 ns plus 0.005 ns that the margins
       take.
     - ``make droop-levers`` on r72 and r76
   * - H6
     - minor
     - The placement estimate's spread (0.011 ns) is over the global
       routes' (0.009 ns), so the tree stage's margin was short by its own
       rule.
     - The margin after the tree and on the global routes takes 0.011 ns.
     - plan text
   * - H7
     - minor
     - The cell estimate of about 1,300 and the claim that shift paths
       cluster between 0.10 and 0.13 ns did not follow from the trials.
     - Both were dropped; r70 to r76 measure the count (2,111 with the
       repair's padding, 564, 819 and 833 without).
     - r70 to r76
   * - H8
     - minor
     - The taller pads close 5 of 18 Metal3 and Metal5 tracks at each strap
       (3 before), a local loss that a core average hides.
     - Judged on the global router's figures on r72: Metal3 loses 1.2% and
       Metal5 1.0% of their tracks, overflow rises from 1 to 20 edges of
       one track on Metal2, mostly east of the core's middle, and detailed
       routing closes clean.
     - r72 global and detailed route

Release 1.7 review
------------------

The plan's section Release 1.7 was read against the requirements by a
reader who had not seen the project, with :doc:`interface`, the audit
(r80), the sections of the sample path, burst control, the latency budget,
the memories and the floorplan, the RTL of the units and the floorplan
scripts. The reading came before any RTL change and before the first 1.7
layout. Cases worked through: every gate whose enable is to carry a
register, every reader of the estimator's outputs (queue entry, report,
context filter, burst end, STATUS, a following burst, a miss, a change of
L, resets), the FIFO and pipeline arguments, the outline from the rule, the
macro and pin fit on the smaller core, and the verification plan. The
target arithmetic, the audit's sums, the registers that can lose their
enable, the readers of the estimate, the outline, the macro places and the
room for every pin group closed as written.

.. list-table::
   :header-rows: 1
   :widths: 5 10 40 30 15

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - A1
     - serious
     - The restarting estimator selects each iteration's shift by a counter,
       which puts one more multiplexer level on each of the two iterations
       of a stage path that met 6.25 ns by +0.103 ns in the 1.4 trial
       (-0.209 ns placed). Another cycle would move burst end.
     - The candidate is taken only if the estimator meets 6.25 ns with the
       synthesis margin and in the first 1.7 layout; otherwise 1.7 keeps
       the 1.6 pipeline.
     - synthesis estimate and the first 1.7 layout's path classes
   * - A2
     - serious
     - The estimator is the one unit whose function changes inside, and
       its boundary cases (maxima 6 to 8 cycles apart, sample gaps in the
       span, a maximum on the span's last sample, a burst end that waits
       on the estimate) had no proof or named test; burst end reads the
       busy output, so a busy one cycle off moves a report.
     - The outputs are specified by cycle against 1.6's, and a formal
       check proves the two modules side by side: busy equal in every
       cycle, every 1.7 estimate equal to 1.6's, and 1.6's extra estimates
       only for superseded maxima.
     - ``make equiv-cordic``
   * - A3
     - minor
     - The table said every gated register's clock ticks only when it
       loads; the derotator queue's gain and tag, burst control's arm
       registers, the shared configuration gates, ``drain_q``, the seed
       request queue and the parser's data words load on less than their
       gate's enable.
     - The table takes only registers whose load condition equals the
       gate's enable and names those that keep theirs; the estimate of the
       rest is 10,000 to 19,000 um2 on about 1,030 flops.
     - ``make lockstep``
   * - A4
     - minor
     - The FIFO argument named only a full descriptor queue and egress
       room; a stream of register reads also fills the ingress FIFO.
     - The argument names it; both FIFOs stay at 16 words.
     - plan text
   * - A5
     - minor
     - The candidates taken added up to 79,558 um2 against 84,185 needed,
       45,000 of it estimated, and the margin trial r81 was missing.
     - The 10% is a goal that the release may miss; r81 is in the table
       with its reason for not being taken.
     - run record of the 1.7 RTL
   * - A6
     - minor
     - The core area at the target was given as 2,237,337 um2;
       1,884.96 x 1,186.92 um is 2,237,297 um2.
     - Corrected.
     - plan text
   * - A7
     - minor
     - The 1.1 pin table puts north and east pins outside the new die, and
       the plan did not say how the pins move or what the chip must do.
     - Pins keep side, order, layer and shape and move along their edge;
       the 1.7 outline and pins are frozen in the settings once the netlist
       is final; the integration notes give each group's place in 1.6 and
       1.7.
     - ``make check-floorplan`` in CI, integration notes
   * - A8
     - minor
     - ``scan_out`` follows the last flop of each chain in ``func``, and
       the chains change with the new core and the estimator's registers.
     - The claim covers the functional ports; scan is covered by the shift
       simulation through every chain, and the new chain lengths are given.
     - ``make scan-shift`` in the release run
   * - A9
     - minor
     - The lockstep's random run did not name the reset cases that the
       requirements ask for, nor both clock ratios.
     - Each reset alone and both at the minimum length, in each cycle of a
       transfer between the clocks, an access in the first cycle after the
       release, and both periods with the phase swept.
     - ``make lockstep`` at ``3364082``; from release 1.8, whose resets
       change what the ports show by design, ``make test-reset-edges`` and
       the bench's reset cases
   * - A10
     - minor
     - Plan text that 1.7 makes false: the estimator fully pipelined, the
       queue written for every candidate maximum, the assertion on every
       maximum, each estimate writing the queue entry.
     - Rewritten with the RTL.
     - plan text

Release 1.8 review
------------------

The mends of release 1.8 (the window after a miss and the reset crossings)
were read in a review that started without the project's history, with the RTL changes
against release 1.7, :doc:`interface` (Resets, Event counter clears), the
plan's sections Clocks, resets and modes and Synchronizer failure rate, and
the crossing entries of the sign-off configuration. The reading came after
the first mended RTL and its first layout, and before the release layout.
The window mend (the free entry at a miss, the mark kept from a burst end,
its clear on a write of L, a MAC context write in the burst-end cycle) and
the SRAM inputs' sources closed as written.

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
     - A packet count that ``rst_core_n`` clears under the egress FIFO's
       read side can reach that side's synchronizer output before the
       core reset reaches the read side, since both paths hang on one reset
       net with nothing to order them. The egress buffer can then load an
       unwritten word and send it as a one-word packet after the release.
     - The egress buffer loads nothing once the port hold's sampler has
       seen the core reset, a whole ``clk_fab`` cycle before the cleared
       count can reach it. On the ingress side the parser takes at most one
       word and presents no request.
     - ``make test-reset-edges`` (``core_last_word``), plan text
   * - R2
     - serious
     - Both clocks must now run through a reset, and the documents did not
       say so where the chip reads them. With a clock stopped, one half of a
       north FIFO is cleared and the other is not.
     - Stated as a condition in the interface and the integration notes.
       With ``clk_core`` stopped through a core reset the logic ahead of the
       SRAMs is not cleared; this is listed, since the bench's stopped-clock
       pulses do not show it.
     - interface, integration notes, release notes
   * - R3
     - minor
     - The edge copy of the core reset was a single flop that drove the
       clear of the logic ahead of the SRAMs unsettled, and the order in
       which the core reset reaches it and the registers cleared at once was
       argued, not timed.
     - ``reset_edge``: the first flop only gates the SRAM enables and has a
       cycle to settle; the second clears the logic. The first flop takes
       the synchronizer's output ahead of the reset tree, and ``make
       reset-order`` times the order (it read -0.241 ns on the buffered net
       before this change).
     - ``make reset-order``, ``make test-reset-order``, ``make mtbf``
   * - R4
     - minor
     - The port hold's sampler feeds ``mac_out_valid`` and ``mac_out_data``
       through the output budget, not a whole cycle; the reset's arrival at
       the samplers and ``mac_in_ready`` is bounded only by one period.
     - ``make mtbf`` measures each sampler's settling time; the plan states
       the bound on the reset's arrival.
     - ``make mtbf``, plan text
   * - R5
     - minor
     - The plan did not describe the free entry at a miss or the start kept
       by a waiting descriptor, and a descriptor that waits past its window
       in a schedule the plan excludes now ends missed at once.
     - Plan, NCO and Window start.
     - plan text, bench cases ``miss_wait`` and ``miss_wait_l16``
   * - R6
     - minor
     - Plan, interface and integration text that the mends made false: the
       samplers' count, the registers without reset, the crossings, the
       clock condition, the bench notes on stopped clocks.
     - Rewritten with the RTL.
     - plan, interface, integration notes, verification text
   * - R7
     - minor
     - An unused edge flop in the fabric reset synchronizer, and the
       synchronizer check accepted any source into a sampler.
     - The edge flops moved into ``reset_edge`` on ``clk_core``; each
       sampler is bound to its one source in ``flow/sync_timing.tcl``.
     - ``make mtbf``
