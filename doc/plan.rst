BSYNC block specification
=========================

BSYNC is the upstream burst synchronizer of the HINOC head-end chip. It watches
the decimated upstream channel without pause, finds each scheduled burst by its
two-half preamble, estimates the burst's timing and fractional frequency offset,
and hands the delayed, derotated samples to the FFT with a start marker and a
burst tag. Per-terminal state is kept in SRAM: frequency, offset and gain
context for 64 terminals, and 16 equalizer seeds per terminal. The MAC programs
the block and schedules bursts with in-band packets on its descriptor stream.

The block is hardened flat as ``bsync`` on IHP SG13G2. Ports, packets and
registers are specified in :doc:`interface`, and the review of this plan in
:doc:`design_review`.

Main figures
------------

==================================  ==========================================
item                                value
==================================  ==========================================
main clock ``clk_core``             160 MHz (6.25 ns) from release 1.4,
                                    142 MHz (7.04 ns) before; sample-rate PLL
MAC clock ``clk_fab``               100 MHz (10 ns), asynchronous
scan shift                          25 MHz (40 ns) on both clock ports
input sample rate                   at most one sample a cycle (128 MS/s)
samples                             10-bit signed I and Q
preamble                            two identical halves of L samples
L                                   16, 32, 64, 128 or 256
matched filter taps (``MF_TAPS``)   24 (accepted range 16 to 48)
terminals                           64
standard cells                      about 31,000 placed (estimate); measured
                                    in r12: 53,843 synthesized without
                                    buffers and ties, 64,979 placed without
                                    decap and fill
SRAM macros                         7
==================================  ==========================================

Sample path
-----------

Samples enter on the west edge and leave on the east edge. Every sample that is
captured at the west port leaves the east port exactly once, 2L samples later,
derotated with the active burst's frequency correction and scaled by the
terminal's gain. The FFT window follows the timing estimate because the
west-to-east latency is the same for every burst.

The sample index is the count of valid samples captured at the west port since
the release of ``rst_core_n``, 32 bits wide and wrapping. All timing estimates,
windows and burst boundaries below are given as sample indices, so the
behaviour does not depend on gaps in ``dec_valid``. Indices are compared
modulo 2^32.

Correlator (``corr``)
~~~~~~~~~~~~~~~~~~~~~

Two 256x32 two-port SRAMs serve as cascaded delay lines. DL1 delays r(n) by L
samples and DL2 delays r(n-L) by another L. Each delay line is a circular
buffer of L words addressed by the low log2(L) bits of the sample index. On a
valid sample n the delay line writes word n mod L and reads word (n+1) mod L,
which holds the sample needed by the next valid sample. The two ports therefore
never address the same word in the same cycle for any allowed L, and the
wrapper asserts this. Bits 19:0 of each word hold {I, Q}; bits 31:20 are
written as zero.

With r(n) = I(n) + jQ(n), the correlator forms, on every valid sample:

* the incoming product ``p_new = r(n) r*(n-L)`` and the outgoing product
  ``p_old = r(n-L) r*(n-2L)``, each 21-bit signed complex;
* the energies ``e0 = |r(n)|^2``, ``e1 = |r(n-L)|^2`` and
  ``e2 = |r(n-2L)|^2``, each 20-bit unsigned;
* the moving sums

  - ``P(n)  = P(n-1)  + p_new - p_old`` (29-bit signed complex),
  - ``R1(n) = R1(n-1) + e0 - e1`` (28-bit unsigned), the energy of the newer
    half r(n-L+1) .. r(n),
  - ``R2(n) = R2(n-1) + e1 - e2`` (28-bit unsigned), the energy of the older
    half r(n-2L+1) .. r(n-L).

The widths follow from full scale. The largest energy is 2 x 512^2 = 2^19, so
a window of 256 holds at most 2^27 and R1 and R2 fit 28 bits. A product term is
at most 2^19 in magnitude, so P fits 29 bits signed. By the Cauchy-Schwarz
inequality abs(P)^2 <= R1 x R2 <= 2^54.

**Fill masking.** When L takes effect (and at the release of ``rst_core_n``,
which counts as a write of L) P, R1 and R2 are cleared and a fill count k
restarts at 0 with the next valid sample. With k the sample's position in the
fill:

=====================  ============================
term                   forced to zero while
=====================  ============================
p_new                  k < L
p_old                  k < 2L
e0                     never
e1 (into R1's loss)    k < L
e1 (into R2's gain)    k < L
e2                     k < 2L
=====================  ============================

The sums then hold exactly the terms of their windows and never subtract a
term that they did not add, so no sum can overflow and no stale delay-line word
enters them. The fill count saturates at 2L.

**Loops.** The sums advance only on cycles that carry a sample. The
differences ``dp = p_new - p_old``, ``dr1 = e0 - e1`` and ``dr2 = e1 - e2`` are
registered one stage ahead of the sums and forced to zero on empty cycles, so
each loop is one adder and a clear mux: ``sum <= (clear ? 0 : sum) + d_q``.
The clear acts on the old sum, so the difference of a sample that arrives in
the clearing cycle is kept. The
sum registers are ``u_corr.sum_p_re_q``, ``u_corr.sum_p_im_q``,
``u_corr.sum_r1_q`` and ``u_corr.sum_r2_q``.

Detector (``detect``)
~~~~~~~~~~~~~~~~~~~~~

For each valid sample the detector evaluates, in full precision,

    fire(n) = (2^8 x abs(P)^2 >= thr x R1 x R2) and (R1 >= floor) and (R2 >= floor) and (k >= 2L - 1)

where ``thr`` is the 8-bit threshold register (thr / 256 is the threshold on
the normalized metric) and ``floor`` the 28-bit energy floor. The floor holds
for both halves: with R2 at zero, after silence, the product test alone would
pass in the preamble's first half. abs(P)^2 is
57 bits, so the compare is 66 bits wide. Normalizing by both halves keeps the
metric at or below 1 whatever the energy of the previous burst, so a weak burst
that follows a strong one does not fire in its first half. The compare is
pipelined over several stages. Its result is carried with the sample index to
the matched filter's tracker.

Matched filter (``mfilt``)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The matched filter correlates the last ``MF_TAPS`` (T) input samples with a
sign reference, the last T samples of the preamble. Tap t (0 <= t < T) sees
sample r(n - T + 1 + t), so tap T-1 holds the newest sample. Each tap has a
sign for I, a sign for Q (bit 1 means -1) and an enable, all configuration
registers. With c_t = s_i(t) + j s_q(t):

    y(n) = sum over enabled t of r(n - T + 1 + t) x conj(c_t)

    m(n) = Re(y)^2 + Im(y)^2     (35 bits unsigned)

A tap whose sample lies before the preamble is disabled in hardware whatever
its enable register says: tap t takes part only if t >= T - 2L. At L = 16 and
48 taps the 16 oldest taps are thus off and never correlate against the
previous burst.

The build uses 24 taps. The tap count was set at the first synthesis, to
come nearest the planned 31,000 cells. At 16 taps the filter is no longer than
one preamble half at L = 16, so the end of the first half matches exactly as
well as the true peak, and the ``lchange`` case confirmed a burst 16 samples
early. With 24 taps the first half's end matches on 16 of 24 taps at most.
The cell counts at each tap count are in the run record of the first
synthesis.

The tap line shifts only on valid samples. P(n) and the sample index n travel
down the filter's pipeline in step with sample n, so a decision about sample n
always uses P(n) and n, whatever the gaps in the input.

**Tracking.** While a burst is armed and searching, the first sample n_f
inside the search window with fire(n_f) set starts tracking. Tracking covers
the L samples n_f .. n_f + L - 1. Sample n_f is the first maximum. Every later
sample of the span whose metric is strictly greater than the current maximum
is a new maximum. Each maximum captures P and the sample index of its own
sample, and restarts the frequency estimator. The maximum is confirmed after
sample n_f + L - 1. The metric rises through the second preamble half and
peaks at its last sample, so the true peak lies inside the span, and a
sidelobe after the firing cannot be confirmed early. The timing estimate
``t_max`` is the index of the confirmed maximum, the preamble's last sample.

Frequency estimator (``cfo_est``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each maximum's P = (x, y) goes through a vectoring CORDIC.

#. Normalize: s is the number of redundant sign bits that x and y share as
   29-bit values (the smaller of the two counts, 0 to 28). Both are shifted
   left by s and then right by 13 with an arithmetic shift, giving 16-bit
   x0, y0.
#. Quadrant: if x0 < 0 then x0, y0 = -x0, -y0 and the angle starts at
   z0 = 2^17, else z0 = 0. x and y are 20-bit signed from here on.
#. Twelve iterations, i = 0 to 11, two per clock cycle. If y >= 0:
   x += y >>> i, y -= x >>> i, z += A(i); otherwise x -= y >>> i,
   y += x >>> i, z -= A(i). Both updates use the values before the
   iteration. Shifts truncate. z is 18-bit binary radians (2^18 is a full
   turn) and wraps.
#. Round half-up to 16-bit binary radians: a = (z + 2) >> 2, modulo 2^16.
#. Scale by 1/L: the per-sample increment, in units of 2^-24 turn, is
   ``f_est = sext24(a) << (8 - log2 L)``.

A(i) is the arctangent table in 18-bit binary radians,
round(atan(2^-i) x 2^18 / 2 pi):

====  ======  ====  =====  ====  ====  ====  ===
i     A(i)    i     A(i)   i     A(i)  i     A(i)
====  ======  ====  =====  ====  ====  ====  ===
0     32768   3     5188   6     652   9     81
1     19344   4     2604   7     326   10    41
2     10221   5     1303   8     163   11    20
====  ======  ====  =====  ====  ====  ====  ===

A later maximum supersedes an earlier one, so only the estimate of the
latest maximum is used. The estimator therefore has one set of iteration
registers, which each maximum restarts:

* The quadrant is loaded on the edge at which ``max_valid`` is high, the
  pairs of iterations run on the next six edges, and the rounded and scaled
  estimate is registered on the edge after that, 8 cycles after
  ``max_valid``.
* A maximum that is followed by another within six cycles gets no estimate.
  Every other maximum gets its estimate 8 cycles after ``max_valid``. The
  latest maximum of a tracking therefore always gets its estimate, in the
  same cycle as from the pipeline of six stages that releases up to 1.6
  used.
* The estimator is busy from the cycle after ``max_valid`` until its
  estimate is registered, or until a new maximum restarts it.

x never decreases and stays below 2^17, at about 76,300 at most (the CORDIC
gain of 1.647 on 2^15 x sqrt 2). Each iteration moves y by x >>> i toward
zero, and at most that far past it. x >>> i is at most 2^15 in every
iteration, so y stays within -2^15 to 2^15. The RTL therefore holds x and y
in 17 bits each, which gives the same results as the 20 bits above.

NCO and derotator queue (``nco``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derotator queue has two entries. Each holds the increment (24 bits), gain
(16 bits), timing estimate (32 bits), burst tag (16 bits) and a state (armed,
confirmed). An entry is created at arm with the terminal's frequency word plus
its filtered fractional offset. Each estimate of the burst writes
``freq_word + f_est`` into it (24-bit wrap), and the confirmation writes its
timing estimate and marks it confirmed. A burst that misses its window removes
its entry.

The phase accumulator is 24 bits: ``phase_q <= load ? 0 : phase_q + inc_q``,
where ``inc_q`` is the active increment on a cycle with an east sample and zero
otherwise, registered one stage ahead. The register is ``u_nco.phase_q``.

**Burst load.** When the delayed sample with index ``t_max + 1`` of the oldest
confirmed entry reaches the derotator, that entry is popped, its increment
becomes the active increment and the phase restarts at zero with that sample.
The sample leaves east with ``fft_sof`` set and the entry's timing estimate and
tag. Each following east sample gets the previous sample's phase plus the
active increment. After reset the phase, the active increment and the active
gain are zero, so east samples before the first burst are zero. The phase
does not move on cycles without an east sample.

A burst is popped 2L samples after its payload starts at the west port. The
burst after next cannot be armed before then, because the next burst alone
spans its 2L-sample preamble and at least L payload samples. The entry of a
burst that ends missed is removed at the end of its burst-end cycle, and it
counts as free in that cycle, so the next descriptor arms at once, as it does
when no found burst waits for its load. Arm also waits for a free entry,
which only a schedule that breaks these rules can cause.

Derotator (``derot``)
~~~~~~~~~~~~~~~~~~~~~

Each east sample (i, q) from DL2 is rotated by the angle
``a = (2^16 - phase[23:8]) mod 2^16`` in 16-bit binary radians.

#. Quadrant: qd = ((a + 2^13) >> 14) mod 4 and the residual angle
   z = (a << 2) - qd x 2^16, an 18-bit value in [-2^15, 2^15). The input,
   scaled to x = i x 2^6 and y = q x 2^6 (18-bit signed), is turned by qd
   quarter turns: qd = 1 gives (-y, x), 2 gives (-x, -y), 3 gives (y, -x).
#. Twelve rotation iterations, i = 0 to 11: if z >= 0 then x -= y >>> i,
   y += x >>> i, z -= A(i), else the opposite signs. Shifts truncate.
#. Gain: each of x and y is multiplied by the terminal's 16-bit unsigned gain
   in full precision (34 bits).
#. Round half-up and saturate: out = sat14((x g + 2^17) >> 18), likewise for y,
   where sat14 limits to [-8192, 8191].

The CORDIC gain (about 1.6468) is left in the data path and folded into the
gain register. A gain of 39,797 gives an output of 16 times the input sample.

East latency
~~~~~~~~~~~~

Sample n is presented on the east port in the cycle that follows the 14th
rising edge of ``clk_core`` after the edge that captured sample n + 2L at the
west port. Counting that edge, the sample passes 15 registers: the west input
register, the DL2 read register, a transit register, a register that lines the
phase up with the sample, quadrant, six rotation stages, two gain stages,
round and saturate, and the east output register. The latency holds for every
L and every burst.

East samples exist only for samples captured after the fill of the current L
has passed 2L samples: during the fill the delay lines hold no valid data for
the new L, and the east port is idle.

Burst control (``burst_ctrl``)
------------------------------

Normal operation
~~~~~~~~~~~~~~~~

#. A descriptor (terminal, sequence number, payload length, window length)
   enters the descriptor queue of four entries. A descriptor whose payload is
   shorter than L samples is rejected with an error report, so a burst is
   always confirmed before it ends. The payload is checked when the
   descriptor is accepted, against the pending L while a write of L is
   pending and else the L in effect.
#. **Arm.** The next descriptor is popped. The context word of its terminal is
   read from the context SRAM, a derotator queue entry is created, and a seed
   request is queued for the south port. The search window opens at sample
   index w0 (below) and is ``window_len`` samples long. A window length of
   zero is an empty window, which ends as a miss at the first judged sample.
#. **Search.** The first firing inside the window starts tracking. Firings
   outside the window are ignored. The window limits the firing only: once the
   detector has fired inside it, the L-sample tracking runs to its end.
#. **Confirm.** The confirmed maximum gives ``t_max``. The terminal's new
   fractional offset is filtered as ``old + ((f_est - old) >>> k)``
   (f_est - old formed in 25 bits), with k the filter shift register, using
   the estimate of the confirmed maximum.
#. **Burst end.** The payload is the ``payload_len`` samples after the
   preamble, ``t_max + 1`` to ``e = t_max + payload_len``. Burst end is the
   first cycle in which the burst is confirmed, sample e has been captured, and
   the estimate of the confirmed maximum has been produced. At burst end the
   context word is written back (unless a MAC write cancelled it) and a report
   is queued for the MAC. The next descriptor is armed in the same cycle, so
   a burst that starts 8 cycles after the previous one ends is found.
#. **Miss.** A window whose last sample passes without a firing ends the burst
   as a miss: a miss report is queued, nothing is written back, and the
   derotator entry is removed.

Window start
~~~~~~~~~~~~

For a descriptor armed at the end of a burst, w0 is the sample after the
previous burst's last sample (e + 1 after a payload, the sample after the
window's last sample after a miss). This holds however long the arm waits:
a descriptor that waits at a burst end for a free entry keeps that w0, and
if its window has passed by then it ends missed at once. Only a write of L
that takes effect meanwhile drops the mark, and the descriptor then arms as
from an empty queue. Burst end can come up to about 12 cycles after the capture of sample e,
when the maximum is confirmed late, and the detector judges a sample about 10
cycles after its capture. Samples judged before the arm are not searched, even
with an index at or after w0. At most the first five samples after e are lost
this way, so a preamble that starts 8 samples after the previous payload is
judged from its first sample. After a miss, at most the four samples that
follow the one whose judging ended it are not searched.

For a descriptor armed from an empty queue, w0 is the first sample captured
after the arm cycle. The arm follows the descriptor's crossing of the ingress
FIFO by an amount that the block does not fix, so the schedule must put such a
preamble's first sample at least 16 samples after the descriptor's last word
has been taken, and the generated bench cases leave 40 cycles.

Change of L
~~~~~~~~~~~

A written L is held pending. Descriptors accepted before the write are served
with the old L. Descriptors accepted after it wait unarmed at the head of the
queue until the new L takes effect. The new L takes effect, and L_CODE
shows it, in the first cycle in which

* no burst is armed and no descriptor accepted before the write is queued, and
* sample e + 2 L_old of the last confirmed burst (its last payload sample
  plus the delay lines) has been captured, so that all its samples have left
  the delay lines,

hold; the fill restarts with the next sample captured. A write of the code
in effect is a change of L like any other.

The MAC must therefore start the first preamble under a new L at least
2 L_old + 16 samples after the last payload sample of the old L. A second
write of L while one is pending replaces the pending value, also for the
descriptors accepted since the first write. Configuration sent in-band ahead
of a descriptor, with no second write of L after it, thus applies to that
descriptor.

Context (``ctx``)
-----------------

One 64x64 single-port SRAM word per terminal:

==========  =========================================================
bits        field
==========  =========================================================
63:40       frequency word, 24-bit signed, 2^-24 turn per sample
39:16       filtered fractional offset, 24-bit signed, same unit
15:0        derotator gain, unsigned (39,797 gives 16 x the input)
==========  =========================================================

The context is read at arm, filtered at confirm and written back at burst end.
The MAC reads and writes it with packets. Arbitration and ordering are given in
:doc:`interface`.

Seeds (``seeds``)
-----------------

Four 256x32 single-port SRAMs hold 16 subband gains per terminal, 16-bit I in
bits 31:16 and 16-bit Q in bits 15:0. Bank j holds subbands 4m + j at address
terminal x 4 + m. At arm the four banks are read in parallel four times, and
the seeds leave south as four 128-bit beats: beat m carries subbands 4m + 3
(bits 127:96) down to 4m (bits 31:0). The equalizer writes single subbands
back with ``eq_wb_addr = {terminal, subband}``.

North interface (``mac_if``, ``cdc_fifo``, ``cfg_regs``, ``report``)
--------------------------------------------------------------------

The MAC exchanges 32-bit packets with the block on ``clk_fab``. Two
asynchronous FIFOs of 16 words carry them across, with Gray pointers through
two-flop synchronizers. A packet is published into its FIFO only when its last
word is written, so a FIFO never holds part of a packet. The packet parser and
the configuration registers run on ``clk_core``. The report framer collects
burst reports, error reports and read responses, and writes them whole into the
egress FIFO. On the ``clk_fab`` side an egress packet buffer copies a whole
packet out of the FIFO before it offers the first word to the MAC. Only
``rst_fab_n`` clears that buffer, so a packet that the MAC has started to
receive is always finished.

Clocks, resets and modes
------------------------

========  =========  ====================  =======================================
clock     period     source                what runs on it
========  =========  ====================  =======================================
clk_core  6.25 ns    sample-rate PLL       all but the MAC side of the north port
clk_fab   10 ns      MAC, asynchronous     MAC port registers, FIFO write side of
                                           ingress, read side of egress, egress
                                           packet buffer
========  =========  ====================  =======================================

* Setup uncertainty is 0.21 ns on ``clk_core`` and 0.30 ns on ``clk_fab``.
  Hold uncertainty is 0.05 ns on both. Both apply in both modes.
* In the ``shift`` mode both clocks are driven at 25 MHz (40 ns) on the same
  ports and keep their names. ``scan_en`` and ``test_mode`` are held by case
  analysis, 0 in ``func`` and 1 in ``shift``.
* ``rst_core_n`` and ``rst_fab_n`` are asserted asynchronously and released
  through a two-flop reset synchronizer in their own domain. ``test_mode``
  bypasses the synchronizers.
* No input of an SRAM may change between clock edges because a reset falls,
  since the macros keep their contents through a reset. The logic ahead of
  the SRAMs (``sample_in``, ``corr``, ``cfg_regs``, ``burst_ctrl``, ``ctx``,
  ``seeds`` and the parser) is therefore reset on edges by ``reset_edge``.
  Its first flop (``seen_q``) samples the core reset synchronizer's second
  stage, ahead of the reset tree, and from the first edge after
  ``rst_core_n`` falls it holds the context and seed SRAMs (their memory
  enables are gated), with a whole cycle to settle first. Its second flop
  (``edge_q``) resets the logic ahead of the SRAMs from the second edge.
  Both copies release with the synchronizer. The rest of the domain clears
  at once. The delay lines are not held, since a core reset refills them
  before they are read; their inputs still change only on edges.
* On an edge where ``seen_q`` misses the reset, the logic ahead of the
  SRAMs must still take undisturbed values, so the earliest change that a
  register cleared at once makes at a D pin or gate enable of that logic
  must come after the latest arrival of the reset at ``seen_q``.
  ``make reset-order`` times both from ``rst_core_n``, through the clear
  arcs, on the final layout, and needs a lead of 0.1 ns beyond the clock
  skew between the two flops at each corner.
* Both clocks must run while either reset is asserted, for at least two of
  their own edges after it falls. With ``clk_core`` stopped through a core
  reset, the logic ahead of the SRAMs is not cleared; with the other clock
  stopped, only one half of a north FIFO is cleared.
* The FIFOs, the parser, the framer and the north skid buffers are held in
  reset while either reset is asserted. Each domain's synchronized reset is
  sampled by a two-flop synchronizer in the other domain, so the north logic
  of each side enters the other side's reset on its own second edge and is
  released only after the other side. No request, packet load or packet
  start is cut between edges. The egress packet buffer is the exception
  described above. The FIFO words have no reset, because the read side may
  still take a packet's words in those two edges. A packet count that a
  reset clears under the other side can reach that side's synchronizer
  output before the reset does. On the ingress side the parser then takes
  at most one word before its own reset, and presents no request. On the
  egress side the egress buffer loads nothing once the port hold's sampler
  has seen the core reset, which is a whole ``clk_fab`` cycle before the
  cleared count can reach it.
* Three ports must change at once with a reset of the other logic behind
  them: ``mac_in_ready`` is gated by the core reset itself, the south port's
  valid and ready by the core reset, and ``mac_out_valid`` by the port hold.
  The port hold samples the core reset in one flop (``core_seen_q``) once a
  ``clk_fab`` edge and hides a packet whose header enters the port buffer
  after the reset fell, until the north logic runs again. A counter clear is
  cut by the fabric reset within its write cycle, as the interface
  requires, through one flop for each counter, and the counters take the
  clear last in their logic. These three flops are the only registers that
  sample a foreign reset directly. ``make mtbf`` measures the time each has
  to settle, and that of ``seen_q`` (`Synchronizer failure rate`_).
* The only crossings are the two FIFOs, the reset crossings, the three
  samplers and the path from the core reset to ``mac_in_ready``. The
  reset's arrival at the ports and samplers is bounded by the SDC's one
  period, so a port can still act for that long after the pin falls.

Test and clock gating
---------------------

* Full scan with eight chains: seven on ``clk_core`` and one on ``clk_fab``,
  never mixing clocks. Chains are stitched by location after the first global
  placement. No chain ends on a synchronizer's first stage.
* Clock gates (``clock_gate`` around ``sg13g2_slgcp_1``, with ``scan_en`` as
  the test enable) sit on the configuration registers, the matched-filter tap
  line, the seed beat registers and the report registers.

Scan port budgets
~~~~~~~~~~~~~~~~~

The scan ports are timed like the data ports, from the mean clock arrival of
the chain's clock. Chains 0 to 6 shift on ``clk_core`` and chain 7 on
``clk_fab``, so ``scan_in[7]`` and ``scan_out[7]`` count from ``clk_fab``.

We give the outside 30% of the chain clock's period on each side. In
``shift`` that is 12 ns of the 40 ns period. A chip input pad, about 2 mm of
buffered top-level wire and the tester's skew take about 5 ns together, so the
budget also covers a slower test pad. Inside the block the worst scan path is
chain 7, whose flops sit in the north gap while its pins are on the south edge.
About 1,100 um of buffered wire costs about 2 ns at the slow corner, against
the 28 ns that remain. The minimum is 0 ns on both sides, so hold at the
scan ports is repaired inside the block.

In ``func`` the chains carry nothing, but ``scan_out`` follows the last flop
of each chain and must still be timed. The same 30% gives 2.1 ns on
``clk_core`` and 3.0 ns on ``clk_fab``, which is less than the other ports on
those clocks take, so it adds no new limit. From release 1.4 the ``clk_core``
figure is 1.875 ns (30% of 6.25 ns), and 2.112 ns (30% of 7.04 ns) in the
configuration of the 142 MHz grade. ``scan_en`` and ``test_mode`` are
held by case analysis in both modes and need no budget.

============================  ========  ==========  =============  =============
ports                         clock     mode        input (ns)     output (ns)
============================  ========  ==========  =============  =============
scan_in[6:0], scan_out[6:0]   clk_core  shift       0.0 to 12.0    0.0 to 12.0
scan_in[7], scan_out[7]       clk_fab   shift       0.0 to 12.0    0.0 to 12.0
scan_in[6:0], scan_out[6:0]   clk_core  func        0.0 to 1.875   0.0 to 1.875
scan_in[6:0], scan_out[6:0]   clk_core  func, 7.04  0.0 to 2.112   0.0 to 2.112
scan_in[7], scan_out[7]       clk_fab   func        0.0 to 3.0     0.0 to 3.0
============================  ========  ==========  =============  =============

Latency budget of the frequency correction
------------------------------------------

The correction must reach the NCO within 21 cycles of the last preamble sample
at the west port. Counted from the edge that captures that sample:

==============================================  ======  =====
step                                            cycles  total
==============================================  ======  =====
DL1 and DL2 read data registered at the macros  1       1
complex products and energies                   2       3
differences                                     1       4
moving sums                                     1       5
matched filter aligned with P, detector         4       9
new maximum captures P                          1       10
normalize and quadrant                          1       11
12 iterations, two per cycle                    6       17
round and scale by 1/L                          1       18
sum with the frequency word, queue entry        1       19
==============================================  ======  =====

That leaves 2 cycles of margin. The queue entry is written with the estimate
of every maximum that is not superseded before its estimate is produced, so
the deadline does not wait on confirmation. An assertion in the RTL checks
the 21-cycle bound on each of those estimates.

The detector's compare is the longest part. The matched filter's metric, P and
the index are delayed to meet it, so that a maximum at the firing sample itself
is judged with its own firing.

Memories
--------

==========  ================================  ==============================  ===========
instance    macro                             use                             ports
==========  ================================  ==============================  ===========
u_dl1       RM_IHPSG13_2P_256x32_c2_bm_bist   delay line 1, r(n)              A write, B read
u_dl2       RM_IHPSG13_2P_256x32_c2_bm_bist   delay line 2, r(n-L)            A write, B read
u_ctx       RM_IHPSG13_1P_64x64_c2_bm_bist    context, one word per terminal  single port
u_seed0..3  RM_IHPSG13_1P_256x32_c2_bm_bist   equalizer seeds, one bank each  single port
==========  ================================  ==============================  ===========

* Clock-to-DOUT is 5.3 ns (two-port) and 5.2 ns (single-port) at the slow
  corner, which left about 0.8 ns at 7.04 ns after OCV, uncertainty and
  setup, and leaves about 0.1 ns at 6.25 ns (Release 1.4, SRAM read floor).
  Every DOUT goes straight into a register beside its macro.
* A_DLY and B_DLY are tied to 1 and the BIST inputs are tied off, in the
  wrappers. The wrappers are the only places that name kit cells or macros.

Floorplan
---------

Samples flow west to east along the long axis.

* The delay lines are stacked in the north-west corner: DL1 in the corner with
  its pins facing south, DL2 under it with its pins facing north, and the
  delay-line registers in the channel between them. The correlator and the
  matched filter fill the west third under DL2, beside the west ports.
* Detector and frequency estimator in the middle. NCO, derotator and the east
  output registers at the east edge.
* The context SRAM along the north edge, east of DL1, pins facing south, with
  context and burst control under it. The MAC pins and the ``clk_fab`` logic
  sit in the gap between DL1 and the context SRAM.
* The four seed banks as a 2x2 group in the south-east, pins facing a shared
  channel between the rows. The two columns stand at least 150 um apart, and
  the south port's 192 pins sit on the south edge in that gap, two tracks
  apart on two vertical layers, under the seed registers. The south edge holds
  nothing else but the test pins.
* Macros keep N, S, FN or FS orientation and 40 um halos. No macro sits in the
  middle of the core.
* Power: Metal1 rails, Metal5 stripes across the SRAMs' Metal4 supply pins,
  and TopMetal1 stripes in VSS-VDD pairs, which are the block's supply pins.
  The block keeps 1% of the 3% static drop, and the stripe pitch is derived
  from that share in the flow notes. Over the cells the
  TopMetal1 stripes reach the rails by via stacks, with no Metal5 stripe:
  Metal5 runs east-west like the rails, and a strap on every rail pair walled
  off north-south routing on Metal2 to Metal4 (run r08). Signals use Metal1 to
  Metal5. TopMetal2 is left to the chip.

The first outline was 1,720 x 1,075 um (1.6:1, long edges north and south),
for 441,000 um2 of macros and about 550,000 um2 of cells at 54% utilization.

At RTL freeze the outline is recomputed from the synthesized netlist of the
frozen RTL (53,843 cells without buffers and ties, 7,295 registers):

* standard cells 812,055 um2 and macros 440,976 um2 make 1,253,031 um2;
* at 54% the core needs 2,320,428 um2, which at 1.6:1 is 1,926.8 um wide;
* on whole sites (0.48 um) and rows (3.78 um) the core is 1,927.20 x
  1,213.38 um (2,338,426 um2, 53.6% full);
* with margins of 30.72 um east and west and 15.12 um north and south the die
  is 1,988.64 x 1,243.62 um (1.599:1).

The block's measured size (run r12) sets against the estimate as follows.

===============================================  ===========  ============
count                                            estimate     r12
===============================================  ===========  ============
synthesized cells, without buffers and ties                   53,843
synthesized instances (1,601 buffers, 2 ties,                 55,453
and the 7 SRAMs)
placed cells, without decap and fill             31,000       64,979
decap cells                                                   11,729
fill cells                                                    63,665
===============================================  ===========  ============

The cell area is 2.7 times the first estimate. The sample path at full
precision, its pipeline registers and the two 16-word FIFOs in flops take
most of it (the run record of the tap count gives the figures). The east and
west margins are wider than the north and south ones because north-south
wires past the delay lines and the seed banks can use only the margin.

Hierarchy
---------

The block is hardened flat, as one level. There is no partition, so no flat
timing across a hierarchy is needed.

Releases
--------

Release 1.0 (``ef48ea1``) is the first signed-off layout. Release 1.1
(``eb5e365``) added the register MISSED_BURSTS (0x008) to that layout as a
functional ECO; its plan, patches and ECO script stay in that commit, from
which both releases rebuild. Release 1.2 (``2df4e1c``) is a new layout of
the 1.1 function, planned below. Release 1.3 (``c4dad5e``) changed two
registers of 1.2 in metal only, from its spare cells; its patches, ECO stage
and checks stay in that commit. The sources now hold the 1.3 function, and
release 1.4 is a new layout of it at 160 MHz, planned last.

Release 1.2: power
------------------

Release 1.2 keeps the ports, registers, packets and cycle behaviour of 1.1 at
142 MHz, in the same outline and with the same pins, and must draw at least
10% less on the workload: the specification's goal is 84.6 mW. Release 1.1
draws 94.03 mW (sign-off's power check, r16, typical corner).

Where the power goes
~~~~~~~~~~~~~~~~~~~~

Sign-off's per-instance report of 1.1 (r16), by unit and kind, in mW. Logic
and repair cells count with the unit whose registers they feed
(``scripts/power_units.py``). The clock tree is listed by clock.

================  =========  =============  ======  =======
unit              registers  combinational  macros  total
================  =========  =============  ======  =======
mfilt             12.22      4.11                   16.33
corr              6.58       6.17           16.86   29.61
derot             5.90       3.92                   9.83
detect            3.88       4.55                   8.44
burst_ctrl        3.16       0.05                   3.21
egress FIFO       2.76       0.01                   2.76
ingress FIFO      2.34                              2.35
cfo_est           1.74       0.03                   1.77
nco               1.62       0.06                   1.68
mac_if            1.47       0.01                   1.48
seeds             1.28       0.03           0.01    1.31
other units       1.36       0.13                   1.50
clock tree                                          13.78
total             44.30      19.07          16.87   94.03
================  =========  =============  ======  =======

The clock tree splits into 11.07 mW above the ``clk_core`` root's ungated
leaves, 1.15 mW behind the matched filter's tap line gate (open in almost
every cycle), 0.04 mW behind the eleven other gates and 1.53 mW on
``clk_fab``. A flop that holds its value still draws about 4.6 uW at
``clk_core`` (3.2 uW at ``clk_fab``), mostly in its clock pin, while each of
the 1,047 flops behind the existing gates draws almost nothing. Registers and
their clock are 62% of the block's power.

Register banks and their loads
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench's workload run on the RTL, with line coverage, counts how often
each register's load branch runs (``scripts/bank_activity.py``, clock edges
100,007 on ``clk_core`` and 70,405 on ``clk_fab``). Of 7,311 flops in 328
banks:

* 3,373 flops, almost all in datapath banks, load in every cycle. The east
  samples arrive in 99% of the workload's cycles, so the matched filter,
  correlator, detector and derotator pipelines stay ungated.
* 1,047 flops sit behind eleven of the existing gates, load rarely and draw
  0.10 mW together, so a flop whose clock is gated off draws only its
  leakage. The twelfth gate, on the matched filter's tap line (480 flops),
  is open in almost every cycle.
* 2,543 flops in 90 banks load in less than 1.3% of the cycles (one, the
  matched filter's span count, in 15%) and are not gated. They draw
  12.62 mW.
* The frequency estimator's CORDIC (348 flops, 1.74 mW) has no enable, so
  its stages load in every cycle. It works only while the matched filter
  tracks: each new maximum of the L-sample span starts an estimate, so it
  runs for up to L + 8 cycles in a row, once a burst.

A count of load branches finds the condition under which a register takes
a value other than its own, but a register written without an ``if``
changes in every cycle that its expression does. The NCO's phase
accumulator is one (``phase_q``, 24 flops): the count shows it loading at
burst start only, yet it advances on every sample. Such registers are not
gated; each bank below was read in the RTL as well.

The banks to gate are those of 8 bits or more among them, without the
phase accumulator and the FIFO pointers:

===============================  ========  =====  =====  ==========
bank                             clock     flops  mW     loads
===============================  ========  =====  =====  ==========
egress FIFO words                clk_core  528    2.56   0.8%
ingress FIFO words               clk_fab   528    2.14   0.8%
burst_ctrl descriptor queue      clk_core  184    1.02   0.2%
burst_ctrl burst registers       clk_core  296    1.55   0 to 1.3%
nco queue entries                clk_core  244    1.26   0.1 to 0.8%
mac_if packet buffer and skids   clk_fab   160    0.62   0.2 to 1.0%
mac_if parser words              clk_core  78     0.45   0 to 0.3%
seeds write-back and requests    clk_core  136    0.83   0 to 0.5%
mfilt maximum and tracking       clk_core  131    0.71   1.3 to 15%
report, cfg_regs, derot          clk_core  94     0.58   0 to 0.2%
total                                      2,379  11.72
cfo_est CORDIC                   clk_core  348    1.74   100%
===============================  ========  =====  =====  ==========

Gating
~~~~~~

* Every bank in the table above gets an RTL clock gate: a ``clock_gate``
  instance (``sg13g2_slgcp_1``) whose enable is the OR of every condition
  under which the bank's next value may differ from its present one, that is
  every branch that writes it. The register keeps its ``if`` in the RTL, so
  the gate only removes clock edges in which the bank would hold, and the
  function cannot change. Bits that share an enable share a gate; each FIFO
  word has its own (``wr_push`` and the word's address). Banks under 8 bits
  (164 flops, 0.9 mW) stay ungated, because a gate draws about as much as a
  flop.
* A gate whose enable leaves out a writing branch would drop a load. The
  bench catches such a loss where an output shows it, and sign-off's mutants
  and rtl checks run on the gated RTL. Beyond that, the gated RTL is proved
  equal to the 1.1 RTL at the ports (``make equiv-release``), so no enable
  can drop a load that any output could see.
* Each gate also opens while its reset is asserted, as the existing ones do,
  so the gated registers see clock edges during reset.
* The CORDIC's stages are gated with a busy term that stays open while any
  estimate is in flight, back-to-back maxima included, and while the result
  is still to be taken. This is done only if a proof shows that no output
  changes.
* Synthesis infers no gate from the enables in this design (it was asked and
  took none), so every gate is written in the RTL. About 85 gates are
  expected.
* Gates stand at the leaf level of each clock's tree. The tree builder
  builds a subtree behind each gate's output (fanout 8, as for any clock
  net) and balances the gate's clock pin with the insertion delay of that
  subtree, so the gated registers arrive near the mean and the gate itself
  earlier by its subtree. Where the builder balances only coarsely, the
  skew that remains is timed as it is: setup and hold are repaired in both
  modes at both corners, and the hold cells that it adds count in the
  power. The clock report gives each gate's subtree delay and the skew
  between gated and free registers.

Memories
~~~~~~~~

The two delay lines (``RM_IHPSG13_2P_256x32``) draw 8.4 mW each: they write
one sample and read the delayed one in every cycle, and the workload brings a
sample in 99% of the cycles. Their enables already follow the sample valid,
so gating gains nothing there. The context, seed and ctx SRAMs are enabled
only on access and draw under 0.01 mW together. No memory change is planned.

Clock tree
~~~~~~~~~~

Of the 5,440 ungated ``clk_core`` flops, 2,039 (the CORDIC included) move
behind gates, and 688 of the 820 on ``clk_fab``. The leaf buffers and wires
that drive them then switch only when their gate opens. If the leaf level
carries 60% of the tree's power, as its share of the switched capacitance
suggests, gating saves about 2.5 mW on ``clk_core`` and 0.8 mW on
``clk_fab``. The
gates add short subtrees (a gate drives at most 8 loads), which switch only
while open.

The tree's buffers (``sg13g2_buf_2`` to ``_16``), the fanout of 8, the
cluster diameter of 60 um and the skew bound of 0.15 ns stay. The double
width and spacing rule stays on every clock net above the leaf level, as the
closure review set it. A leaf net is one that drives registers or macros
only, so the net into a gate and a gate's output net that drives buffers get
the rule, and a gate's output that drives its registers directly does not.
``sg13g2_slgcp_1`` is the kit's only gate size, so a gate drives at most 8
loads, which the tree builder takes from its small buffers.

Timing of the gates
~~~~~~~~~~~~~~~~~~~

* Enable setup. The gate's latch takes the enable before the rising edge at
  the gate. The gate stands one subtree ahead of its registers, so its clock
  arrives earlier than theirs by the subtree's delay: 0.3 ns for a gate that
  drives 8 flops, up to 0.7 ns at the slow corner for two buffer levels
  behind it. The enable path then has 7.04 - 0.21 (uncertainty) - 0.40
  (clock to Q) - 0.7 - 0.49 (setup of ``sg13g2_slgcp_1`` at a 1.26 ns
  enable slew) = 5.2 ns, before the 5% derate. Most enables are decodes of
  pointers, states and valid bits, a few gates deep. The deep ones are the
  burst end (a 32-bit modular compare of the sample index, ANDed with the
  confirm and estimate terms, which fans out to the burst registers, the
  queue pop and the report) and the matched filter's new maximum (a window
  test and a 35-bit compare); these have about 8 to 10 levels and 1.5 to
  2.5 ns of slack. Sign-off times every gate as a clock gating check, and
  the flow's reports give each gate's enable slack. A gate whose enable
  misses is fed from a stage earlier or left ungated.
* Placement. Detailed placement starts each gate at the centre of its
  registers. No gate may stand more than 100 um from the centre of its
  registers where these lie within 200 um; the clock report lists each
  gate's distance and fails past that. Some banks spread much wider (the
  matched filter's maximum registers over 1,200 um, one CORDIC stage over
  760 um), since their bits sit with the logic that reads them. There the
  tree builder moves the gate to the root of its subtree, and the report
  lists the gate as spread, with its subtree delay and its registers'
  offset from the clock's mean.
* Test. ``scan_en`` drives the test enable of every gate, so every gated
  register shifts in scan mode. ``scan_en`` already has a buffer tree; it
  gains one load a gate.
* Hold. A gated register's clock arrives through the gate and its subtree.
  Where that is later than the launching register's, hold shrinks: a chain
  link from a free flop into a gated group, or a datapath register feeding
  a gated maximum register. Hold is repaired in both modes (the shift mode's
  scan links included) at the fast corner, with the 0.05 ns margin, and the
  hold cells that it adds are counted.

Spare cells
~~~~~~~~~~~

The next change to this block is to be made in metal only, so spare cells
stand in the 1.2 layout. About 1% of the placed cells is usual: 65,532
placed cells give about 655 spare cells, or 44 islands of 15 (a scan flop,
three inverters, two NAND2, two NOR2, an AND-OR and an OR-AND gate, an XNOR,
a mux, a buffer, and the island's tie-high and tie-low cells). The kit has
no OA cell, so the OR-AND function comes from ``sg13g2_o21ai`` and AND-OR
from ``sg13g2_a21oi``, each with an inverter of the island. A third of the
islands (15) stand near the logic most likely to change, configuration
(``cfg_regs``), report and burst control, five around the centre of each
unit's registers, and these carry a second flop, since a counter or
register bit (as in the 1.1 change) needs a flop, an XNOR and a carry gate.
The rest stand on a regular grid over the rows, clear of the SRAMs and their halos. The
cells are named ``spare_<island>_<kind>``, their inputs are tied and their
outputs open. They are placed after global placement, legalized and then
fixed, so no later step moves them, and are kept out of repair, decap and
fill. A spare flop is held in reset and is in no scan chain, and its clock
pin sits on a balanced leaf of the clock of the nearest flop: many leaves
already carry the 8 sinks that the kit allows, so a flop joined to a leaf
in metal could need a new buffer and would be off the tree's balance. A
metal change that uses one releases its reset and stitches it into the
nearest chain of its clock, as the 1.1 change did with its counter.

Decap and dynamic drop
~~~~~~~~~~~~~~~~~~~~~~

In 1.0 and 1.1 the decap stands where the static drop is largest, mostly in
the free south-west, while the densest band (500 to 750 um) holds 134 decap
cells. In 1.2 the decap follows the switching current:

* The workload's per-instance power is mapped onto the core in regions of
  one strap pitch, the SRAMs included. Each region's charge per cycle drawn
  at the clock edge (clock tree and registers, and a measured share of the
  combinational charge) is set against the decap and the quiet cells'
  capacitance that it holds.
* Gated banks draw their charge in the few cycles in which they load, so an
  average over the workload understates their regions. The estimate also
  takes a burst-end cycle, in which the gated banks of burst control, the
  NCO queue, the report and the context write-back load together. Shift
  mode opens every gate, but shifts at 40 ns with more than 26 ns of setup
  slack, so it sets no bound.
* The flow places the 450 pF of decap region by region in proportion to that
  early charge, within the free sites that each region has. The targets are
  a generated table made from a named sign-off run of the gated layout.
* A short estimate of the droop in each region (the early charge against the
  region's decap and what the rails and straps supply within the window)
  runs in ``make signoff``. Its bound is the supply sag at which the
  slow-corner setup slack would be used up, by the alpha-power law fitted to
  the kit's slow models, less the region's static drop. It leaves out the
  package's inductance and resonance, sharing between regions beyond the
  grid's lumped model, glitches and the SRAMs' own current profile.

Expected power and target
~~~~~~~~~~~~~~~~~~~~~~~~~

=====================  =======  ========  ===========================================
part                   1.1 mW   1.2 mW    because
=====================  =======  ========  ===========================================
gated banks            11.72    0.5       1% of loads kept, plus 0.35 mW for the gates
CORDIC                 1.74     0.2       if its gating is proved
clock tree             13.78    10.5      leaves behind gates switch only when open
everything else        66.79    66.8      datapath, macros and small banks unchanged
total                  94.03    78.0
=====================  =======  ========  ===========================================

The target for release 1.2 is 82.0 mW, tighter than the specification's
84.6 mW. It leaves 4.0 mW for what the estimate cannot see: the share of the
tree that gating really removes, the buffers and hold cells that the gates
bring, and the CORDIC if its gating is not proved (1.54 mW of registers and
about 0.42 mW of its leaves, 2.0 mW in all).

Release 1.3: counter clears
---------------------------

This section is the plan as release 1.3 was built. The make targets and
scripts that it names are those of ``c4dad5e``.

Release 1.3 lets the MAC clear REPORT_DROPS and MISSED_BURSTS with a write
of any value, as `Event counter clears` in :doc:`interface` gives it. The
base layers of release 1.2 (``2df4e1c``, run r22) are frozen, so the change
is made in metal and vias alone, from the spare cells that 1.2 placed for
it. The 1.2 layout keeps rebuilding from the same sources. Before the ECO
stage reads it, its hand-off files must equal the 1.2 manifest, every file
byte for byte and the GDS but for its time stamps.

Logic
~~~~~

The change was an RTL patch on the 1.2 sources (``eco/`` in ``c4dad5e``),
and is part of the sources from release 1.4:

* The configuration registers register two strobes, a write to 0x006 and a
  write to 0x008 (``drops_clear_q``, ``missed_clear_q``), so each is high in
  the cycle after the write. A write to either address is accepted, so no
  error is reported. The error register is decided in the write cycle, as
  in 1.2, and every other read-only or unmapped address still gives code 5.
* Each counter counts from a base that is zero while its strobe is high and
  the count otherwise. The drops of the clear cycle are added to zero, and
  a miss of the clear cycle counts from zero, so the counter ends that cycle
  at the events of the cycle alone. Saturation is tested on the base, so a
  miss in the clear cycle counts even if the count stood at 0xFFFF.
* Each counter's clock gate also opens on its strobe.

The strobes are registered for timing. A decoded write reaches the counters
about 2.5 ns after the clock at the slow corner, while the count bits
arrive 0.5 ns after it, and in 1.2 the paths from the count bits through
the counters' next-state logic have 2.2 to 3.6 ns of slack. A strobe that
starts at a flop arrives with the count bits, so only the mask and its wire
are added.

Sign-off proves the ECO netlist equal to the patched RTL's own synthesis,
register by register (equiv), and to the patched RTL (rtl); ``make
eco-equiv`` repeats the first with the team's checker, and ``make
test-eco-equiv`` sees it fail on a copy with one counter load moved to the
next bit. On that copy the checker's verdict is inconclusive, since
registers remain that no name pairs (the clock gate cells), and it names
the data of ``u_report.missed_bursts[6]`` as different. The test accepts
that verdict only with the missed-burst counter named.

Gates
~~~~~

The 1.2 netlist maps the change onto spare cells (``scripts/eco_clears.py``).
It finds the nets that it joins by function: a random simulation of the 1.2
netlist, with the parser's registers drawn towards configuration writes,
gives each net a signature, and the write strobe and the two address
decodes are the nets whose signature equals that function. Among equal nets
it takes the nearest that has no wire on a held layer and room for one more
load (fanout 8). The signature only finds a candidate; the equivalence
proofs above decide, since each strobe flop's next state is the decoded
write.

The cells are taken in this order, and a cell that is taken leaves the
free list, so none is taken twice:

=============================  ==================================================  =====
function                       gates                                               cells
=============================  ==================================================  =====
decoded writes                 write AND address, each a MUX2 (select = write,     2
                               or the inverted address)
clear strobes                  a spare flop whose clock pin is reached from the    2
                               ``clk_core`` port through buffers alone, one a
                               island. D from the decode, reset from a counter's
                               reset net, scan enable from a ``scan_en`` net,
                               and joined to a chain after a flop of
                               ``clk_core`` whose output feeds one scan input
                               (never a chain end)
root buffers                   a BUF in each strobe's island                       2
error report                   OR of the decoded writes into the input of the      4
                               error driver that is low at both addresses while
                               its AND partner is high, as INV(NOR) twice
clock gate enables             enable OR strobe, as INV(NOR), on the gate's pin    4
masked count bits              per bit, as below                                   53
island strobes                 per island a BUF of the strobe, and an INV where    15
                               a mask needs the inverse
=============================  ==================================================  =====

A count bit Q feeds the counter's next-state logic, the register read mux
and the scan chain (the flops have no inverted output). Only its loads in
the counter's own logic move, to the masked bit m = Q AND NOT clear, or,
where they sit behind an inverter on Q, to NOT m. The read mux and the
chain keep Q. The script stops on a load that it can't place: one behind a
buffer, or one that feeds both the counter and the read mux. The cheapest
form that the island holds is taken:

* NOT m alone: NAND2(Q, NOT clear).
* m alone: NOR2(NOT Q, clear) where an inverter on Q exists, else a MUX2
  (Q, 0, select clear) within 120 um, else INV then NOR2, or NAND2 then INV.
* both: NAND2(Q, NOT clear) and NOR2(NOT Q, clear), or NAND2 then INV.

Each bit goes whole into one island, and an island serves one counter, so
each island needs one buffered strobe. Bits are placed from the top bit
down, the two counters in turn, each where the cells' distance to the
bit's loads, plus 80 um for each cell and for a new island's strobe, is
least. On the r22 netlist this gives 82 cells in 9 islands: the five near
configuration (within 260 um of the counters), one of the grid (g18, 300 um
north) and three near burst control (250 to 390 um east). The generated
list, with each cell's kind, island and distance from the cells it joins,
is committed with the release record (``runs/spares_used_1_3.csv``).

The spare inputs are tied in 1.2 as the spare placement gave them: inputs
of ``inv``, ``nand2``, ``a21oi`` and ``o21ai`` high, all others low. Where
an island lacks a kind, the function moves to another kind whose tied
inputs then keep the level the function needs:

==========  ===============================================================
function    spare cells that take it
==========  ===============================================================
INV         ``inv_1``, ``xnor2`` (B stays low), ``nand2`` (B stays high),
            ``nor2`` (B stays low), ``o21ai`` (on B1, A1 and A2 stay high);
            ``inv_4`` only for an island's inverted strobe
NAND2       ``nand2``, ``o21ai`` (A1 and A2 joined, on B1)
NOR2        ``nor2``, ``a21oi`` (A2 stays high), ``o21ai`` (B1 stays high)
MUX2        ``mux2`` (the unselected input stays low)
BUF         ``buf_4``, kept for an island's strobe
==========  ===============================================================

The island of a strobe flop has no buffer left, so its masks hang on the
root buffer and on the flop itself within their fanout. Spare flops that the
change does not use stay as they are: held in reset, out of the chains, on
their leaves. ``make spares-eco`` lists the cells in use and checks every
free one as before.

Timing of the new paths
~~~~~~~~~~~~~~~~~~~~~~~

* Setup. A strobe leaves its flop, passes the root buffer, the island's
  buffer and a mask (about 1.0 ns with up to 400 um of wire), then the
  counter's logic. Against the 1.2 paths from the count bits, which have
  2.2 ns of slack and more, it adds about 1.0 ns. The decoded write into a
  strobe flop is the parser's decode and one MUX2, with over 3 ns to spare.
* Hold. The shortest new paths are the scan links into and out of each
  strobe flop in shift mode (one wire each), the masks on a strobe flop's
  own output (one cell, then the counter's logic into a gated counter
  flop, whose clock comes late through its gate), and the rerouted count
  bits, which also carry scan links. No cell can be added, so a hold miss
  would be mended with a spare buffer or an inverter pair as a delay.
  Sign-off times hold in both modes at the fast corner.
* Resets. The strobe flops load a counter's reset net; recovery and
  removal are timed by sign-off.
* Clock gates. The enable gains an INV(NOR) pair; in 1.2 the two enables
  have 1.7 and 2.9 ns of slack.

The figures at both corners come from sign-off on the ECO layout and are
in the release record.

Masks
~~~~~

The spare pins lie on Metal1, and the ECO routes its new nets on Metal2 and
Metal3, reaching the pins by Via1. Moving a load off a net reroutes that net whole, and 14 of the
nets whose pins change had Metal4 wires in 1.2 (count bits that reach the
read mux, and nets of the decode), so Metal4 and Via3 change with them.
No net whose pins change may have a wire on Via4 or above: the script
chooses its nets so and stops otherwise. Clock nets, and nets with a wire
on a held layer, are fixed for the router, except the latter where they
pass over an island in use, whose low wires may have to make way into a
spare pin.

==========================================  =================================
masks that change                           Via1, Metal2, Via2, Metal3,
                                            Via3, Metal4
masks held                                  Metal1, Via4, Metal5, TopVia1,
                                            TopMetal1 (TopVia2 and TopMetal2
                                            carry nothing of the block)
base layers                                 every mask below Metal1, held
==========================================  =================================

Metal1 is held although the router's Metal1 statements change: a new via
lands on a cell's own Metal1 pin, and the router's Metal1 patches there lie
within the pin, so the Metal1 mask (the union of its shapes) stays as it
was. The GDS compare holds it.

Holding Metal4 as well would need an existing net's wire to be cut back
from a pin that it loses and kept elsewhere, and the router rewires a net
whole. Of the 32 count bits, 9 have Metal4 wires on Q in 1.2, and none has
one on D. Masking on the D side instead (each counter flop's D takes the
events of its own cycle while the clear is high) would keep the Q nets,
but it needs those events as nets of their own, a miss without the
saturation term and the three-bit sum of drops, which the 1.2 netlist may
hold only inside the counters' next-state logic. Moving the masks to D
would also have to keep the tie nets of the islands in use and the old
inverters on Q off Metal4, and keep the neighbours that the router shifts
below it. We have not tried it for 1.3; it is the way to hold Metal4 and
Via3 in a later change. The block has no metal fill, so no fill step can touch a held
layer. Three checks hold the masks: sign-off's frozen check (base layers,
pins, outline, clock tree and the held layers, each against the 1.2 DEF),
the route compare of every net against 1.2 (``scripts/eco_routes.py``), and
a layer-by-layer compare of the 1.3 GDS against the 1.2 GDS.

ECO targets
~~~~~~~~~~~

The ECO configuration's goals are cells added, removed, moved and resized
at 0, and at most 200 nets rerouted: 158 nets whose pins change on the r22
netlist (new nets, the count bits and their inverters, the tie nets of the
islands in use, the decode, enable and chain nets) and up to 40 neighbours
that the router shifts on the free layers. The locked limits, power
included, hold as for 1.2.

Release 1.4: 160 MHz
--------------------

Release 1.4 is a second speed grade of the 1.3 function: ``clk_core`` at
160 MHz (6.25 ns) in ``func``, with the ports, registers, packets, cycle
behaviour, pins and outline of 1.3, so that the chip can take either grade
without a change at the block's edge. It is a new layout from the RTL. A
layout that closes at 6.25 ns also closes at 7.04 ns, so one layout serves
both grades. ``clk_fab``, the shift mode, the uncertainties, the port
budgets and the derates stay as they are. The specification's limits are
94.0 mW at 160 MHz (what 1.1 drew at 142 MHz) and the 1.2 goal of 84.6 mW
at 142 MHz, which the project's own power script judges on the same layout.

Trial at 6.25 ns
~~~~~~~~~~~~~~~~

Before any RTL change we took the folded 1.3 RTL through the 1.2 floorplan
and flow at 6.25 ns, with scan flops, clock gates, OCV and uncertainty as
the flow sets them (run r28). The worst setup slack of each class of path at
the slow corner (``flow/path_classes.tcl``) was:

=================================  =========  =========  ========  ==============================================
class                              placed     tree       routed    worst path after routing
=================================  =========  =========  ========  ==============================================
NCO loop                           +0.516     +0.359     +0.351    ``phase_q`` to ``phase_q[23]``
moving sums (worst of four)        +0.707     +0.644     +0.726    ``sum_r2_q``
SRAM reads, DL1 / DL2              +0.148     +0.190     +0.168    DL2 ``B_DOUT`` to ``dl2_q``
SRAM reads, context / seeds        +0.124     +0.210     +0.357    context ``A_DOUT`` to ``dout_q``
SRAM writes (worst)                +1.114     +0.735     +0.933    seed bank 1 ``A_WEN``
west inputs (2.5 ns outside)       -0.088     +1.032     +0.882    ``dec_valid``
east outputs (2.5 ns)              +2.624     +2.455     +2.510
south inputs and outputs (3.2 ns)  +0.250     +0.254     +0.359    ``eq_seed_ready`` to the seed output gate
north ports (5.0 ns, ``clk_fab``)  +2.887     +2.898     +2.836
scan ports (1.875 ns)              +2.365     +2.125     +2.457
clock gate enables                 +0.929     +0.254     +0.228    ``burst_ctrl.offset_q`` to the write gate
``detect``                         +0.108     +0.184     +0.061    ``r2_q`` to ``prod_hi_q``
``corr``                           +0.140     +0.190     +0.081    ``dl2_q`` to ``old_re_hi_q``
``cfo_est``                        -0.209     +0.247     +0.103    CORDIC stage 4, ``y_q[3]`` to ``x_q[4]``
``derot``                          +0.167     +0.233     +0.137    quadrant to the first rotation
``burst_ctrl``                     +0.433     +0.286     +0.170    ``offset_q`` to ``ctx_wr_data``
``mfilt``                          +0.232     +0.259     +0.170    ``y_im_q`` to ``metric_next_q``
``seeds``, ``ctx``, ``nco``        +0.263     +0.210     +0.351
north units (``mac_if`` and on)    +0.573     +0.424     +0.567
=================================  =========  =========  ========  ==============================================

Placement times ideal clocks. From the tree on the clocks are propagated,
with placement parasitics and then the flow's extraction. The trial met
6.25 ns after routing by +0.061 ns, with the droop bound that this leaves
(about 11 mV) far below the 1.3 droop of 47 mV. The paths fall into three
groups:

* SRAM reads, which have a floor set by the macros.
* Deep datapath stages in ``detect``, ``corr``, ``cfo_est``, ``derot`` and
  ``mfilt``. Synthesis judged 6.25 ns met with 0.09 ns to spare by its own
  estimate of the layout, and stopped improving them there.
* Control with wide fan-in in ``burst_ctrl``, into the context write data
  and the write gate's enable.

No path is long for its wire alone, so the floorplan stands (see below).

SRAM read floor
~~~~~~~~~~~~~~~

The slow Liberty gives 5.25 to 5.39 ns from clock to ``DOUT`` for the
two-port macro and 5.13 to 5.29 ns for the single-port ones, over their load
range. With the 5% late derate the two-port read takes 5.66 ns at full load.
The period less 0.21 ns of uncertainty and the scan flop's setup of 0.32 ns,
plus the 0.05 ns that the common clock path gives back, leaves 5.77 ns, so a
read whose clock arrives with its register's has about 0.1 ns for wire and
skew. In r28 the DL2 read into ``dl2_q`` took 5.61 ns from the clock pin
with 0.1 ns of slew, its register's clock arrived 9 ps after the macro's,
and the path met by 0.168 ns.

* Every ``DOUT`` already goes straight into a register beside its macro:
  ``dl1_q`` and ``dl2_q`` in the channel between the delay lines, and
  ``east_q`` there too; ``u_ctx.dout_q`` under the context SRAM; the four
  ``u_seeds.dout_q`` banks in the seed channel. These stay.
* The lever is the SRAM clock. The macros' inputs (address, write data and
  enables) had 0.7 to 2.6 ns of setup slack in r28. After the tree is built
  the clock pin of each port that is read moves three nets up the tree,
  through buffers only and while the net above has room under the fanout
  limit, and the driver of that net becomes the largest buffer, for the
  longer wire. The delay lines' write clocks (``A_CLK``) gain nothing and
  stay on their leaves. The tree stage then repairs setup and hold, and
  legalizes, with the pins in their new places.
* Targets at the slow corner: each read clock pin at least 0.3 ns ahead of
  the ``clk_core`` register mean (the clock report fails otherwise), each
  read path's slack at least +0.3 ns, and each macro's input setup slack at
  least +0.5 ns, which bounds the advance from above (both by class in
  ``flow/path_classes.tcl``). Where a net above has no room the pin stops
  lower, and the clock report shows it.
* Hold on the SRAM paths with early clocks. A read launches early and is
  captured late, but the fast Liberty's clock to ``DOUT`` is 1.91 ns, far
  above any skew in the tree. A write launches late and is captured early,
  which only widens its hold margin.

Latency account
~~~~~~~~~~~~~~~

The frequency correction reaches the NCO in 19 of its 21 cycles, and a
sample leaves east 15 cycles after sample n + 2L is captured, against the
16 that the specification allows. Neither changes in 1.4, whose RTL is
that of 1.3 (see RTL below), and the RTL's assertion of the 21-cycle
bound runs in every bench run, the gaps run with its random idle cycles
included. A delay line read could be issued one cycle early, with its data
registered without adding latency, but the early SRAM clock makes that
unnecessary.

Floorplan
~~~~~~~~~

The floorplan of 1.2 stays: the outline and pins must be those of 1.3, and
no path in the trial is long for its wire. The worst wire-heavy paths are
the matched filter's tap coefficients, which come from the configuration
registers near the north edge, and the south port's ready input into the
seed output gate; both are handled in the RTL and the constraints as they
are. Macros keep their places, the seed channel and the delay-line channel
keep their registers, and the units keep their regions.

Clock tree
~~~~~~~~~~

In 1.2 the ``clk_core`` registers' insertion was 1.576 ns on average with
0.250 ns of skew at the slow corner; in r28 it was 1.476 ns with 0.218 ns.
Insertion costs the 5% OCV derates on every path's non-common clock, about
0.1 ns on the deepest, and sets the droop bound, which counts the whole
clock path to a launching register. For 1.4 we set these targets at the
slow corner, over the clock pins of every ``clk_core`` register, gated ones
included and the SRAMs apart: mean insertion at most 1.5 ns, skew at most
0.30 ns, and every read SRAM clock pin at least 0.3 ns ahead of the
register mean. ``make clock-report`` fails on a miss (``make
test-clock-report`` sees it fail on tight limits). Sign-off judges clock
pin slew at the typical corner (150 ps) and Liberty's slew limits at every
corner. The tree builder's settings stay (fanout 8, 60 um clusters, the
0.15 ns skew bound, no buffer distance, which keeps the tree at 9 levels).
With the SRAM pins moved, r33 gave 1.447 ns and 0.258 ns; a skew bound of
0.10 ns made the tree deeper and no tighter (r35), so 0.30 ns is the
target, against 0.250 ns in 1.2.

Clock gate enables and hold
~~~~~~~~~~~~~~~~~~~~~~~~~~~

At 6.25 ns the enable budget of the 1.2 gates is 6.25 - 0.21 - 0.40 - 0.7 -
0.49 = 4.45 ns before the derate, 0.8 ns less than at 7.04 ns. In r28 the
worst enable, the context write gate of burst control, met by +0.228 ns
after routing. Synthesis times the enables with ideal clocks, so its margin
does not see the gate's early clock. With the SRAM clocks moved the worst
enable met by +0.427 ns in r33; taking the write gate's compare out in the
RTL (below) raised it, but the change was not kept. Hold is repaired at the fast corner with a 0.1 ns margin in
both modes, and sign-off times it at the slow, typical and fast corners in
both modes.

Synthesis
~~~~~~~~~

Synthesis is given 0.4 ns more setup uncertainty on ``clk_core`` than the
constraints, so that it keeps working on the deep stages that its estimate
would otherwise call met. On the trial's RTL that took the routed worst
slack from +0.06 to +0.22 ns, and with the SRAM clocks moved up to
+0.33 ns (runs t4 and t6 in the run table). A margin of 0.7 ns gave
+0.02 ns, and the higher effort setting with 0.3 ns gave +0.05 ns, so 0.4 ns
stays.

RTL
~~~

The paths that the trial gives were reworked at their cause in the RTL,
with no stage added to either latency path and no cycle of the interface
changed, and the rework was judged by sign-off on the routed layout:

==============  ==============================================================
unit            change tried
==============  ==============================================================
``nco``         The 24-bit phase add in two 12-bit halves, the upper half
                formed for both carries and picked by the lower carry. The
                loop stays one register to itself.
``burst_ctrl``  The context write data loaded in the cycle after an
                estimate, a context load or a filter shift change, in place
                of a 64-bit compare, which also leaves the write gate's
                enable.
``derot``       The gain loaded two stages earlier, so the gain multiplies
                start from registers.
``corr``        Duplicates of the high-fanout registers (energy operands,
                masks and clear, and a third register on the DL2 word).
``detect``      The threshold product in four parts from local copies of
                the threshold, the floor and the upper R2 bits.
==============  ==============================================================

The flow's estimate rose from +0.326 to +0.351 ns and the NCO loop from
+0.50 to +1.05 ns, but sign-off gave +0.462 ns against +0.558 ns for the
unchanged RTL, and 88.04 against 86.06 mW (r36). The third DL2 register
loaded the macro's outputs and made the DL2 read the worst path; without
it sign-off gave +0.528 ns (r37). The 155 added registers took the
``clk_core`` tree from 9 to 10 levels and its mean insertion from 1.45 to
1.70 ns, which costs every path its OCV share and fails the clock tree
targets below; with only the NCO and burst control changes the mean
insertion stayed at 1.70 ns and the skew rose to 0.31 ns (r38). The CORDIC stage and the matched
filter's tap reference were tried as well and gained nothing that held.
So the 1.4 RTL is the 1.3 RTL: the trial's paths are closed by the
synthesis margin and the early SRAM clocks, with the NCO loop at about
+0.5 ns.

Power
~~~~~

The 1.3 layout drew 76.55 mW at 142 MHz (r27). Switching and internal power
scale with the clock, and leakage is 0.02 mW, so the same layout would draw
about 86.3 mW at 160 MHz. The synthesis margin adds about 1% of cell area.
We expect 86 to 88 mW at 160 MHz against the limit of 94.0 mW, and 77 to
79 mW at 142 MHz against 84.6 mW.

Both figures use the bench's workload, which brings a sample in 99% of the
cycles at either period, so the activity per cycle is the same at both
grades; a real 128 MS/s input would fill 80% of the cycles at 160 MHz and
draw less. Sign-off's power check runs the workload at the signed-off
period (6.25 ns) at the typical corner with the extracted parasitics. The
142 MHz figure comes from ``make power-grade``: the final netlist runs the
same workload at 7.04 ns in the simulator, and the final layout is timed
with that activity at the typical corner, with the final parasitics and
the functional constraints at 7.04 ns. It fails ``make signoff`` above
84.6 mW (``make test-power-grade`` sees the verdict fail). The same script
at 6.25 ns cross-checks sign-off's figure (86.54 against 86.06 mW on r33).
From release 1.4.1 the configuration ``bsync_142`` signs off the power at
7.04 ns (76.56 mW, r44), and ``make power-grade`` stays as a cross-check.

Droop
~~~~~

The droop estimate keeps its model. Its bound is the sag at which
sign-off's slow-corner setup slack is used up over the insertion and the
window, less each region's static drop, so it shrinks with the slack. The
1.3 layout had 0.443 ns of slack and a bound of 81.3 mV; at 6.25 ns a bound
of 60 mV needs about 0.33 ns. Sign-off's slack has stood above the flow's
estimate on the same layout (by 0.07 ns in 1.2 and 0.23 ns in r33), and on
r33 the bound was 107.2 mV against a droop of 53.3 mV. The worst regions lie beside DL1 and DL2, where the
SRAM reads end, and the window's charge per cycle does not grow with the
clock. We expect a droop of 45 to 55 mV, and meet the bound with the
slack that the SRAM clocks and the synthesis margin give, on the 1.2 grid
(Metal1 rails, TopMetal1 pairs at 145.44 um, Metal5 straps over the SRAMs)
and 450 pF of decap by switching current. The static drop was 0.27% on r33
(0.28% in 1.3), far inside the 1% that the grid was sized for. If the bound
were missed we would add decap beside the delay lines first, then Metal5
straps over the logic there.

The model lumps an SRAM's charge with its region's early charge and applies
the alpha-power law, fitted to the standard cells, to the whole read path,
of which the macro's access is 5.3 of 5.6 ns. The SRAM's own current profile
and the access time's own voltage dependence are not modelled, so the
figures of the regions beside the delay lines are estimates.

Spare cells and decap
~~~~~~~~~~~~~~~~~~~~~

The 44 spare islands of 1.2 carry over in the same places, about 1% of the
placed cells, with the same mix. The decap targets were made again from
sign-off's power table of r33, the first layout at 160 MHz with both
flow changes
(``make decap-targets``), in the same regions as before.

Synchronizers and the chip's view
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ``clk_core`` synchronizers' first stage now has about 6.25 - 0.40 -
0.32 - 0.21 = 5.3 ns to resolve at the slow corner, 0.8 ns less than at
7.04 ns. The kit gives no resolution time constant; at any value under
0.2 ns the exponent of the failure rate stays above 26. (Release 1.6 fits
the constant from circuit simulation and times each synchronizer on the
layout; see Release 1.6, Synchronizer failure rate.)

The chip sees the block's clock through the timing views: the mean
``clk_core`` insertion changes from 1.576 ns (1.2) to the figure of the 1.4
layout, which the views and the integration notes give. The hand-off
carries the functional constraints at both periods (``bsync.sdc`` at
6.25 ns, ``bsync_7p04.sdc`` at 7.04 ns), and ``make handoff`` times the
final layout at 7.04 ns at both corners as well. The Liberty views hold
arcs and checks, not the period, so one pair serves both grades.

Release 1.4.1: hand-off corrections
-----------------------------------

Release 1.4.1 keeps the RTL, the constraints' content and the layout of
1.4, and changes what the block hands to the chip and how it is checked:

* The 142 MHz grade has a sign-off configuration of its own, with the
  functional constraints at 7.04 ns (``constraints/func_7p04.sdc``, which
  reads the same functional mode as ``func.sdc``), the scan port budgets
  above and its own locked limits (84.6 mW).
* The timing views give the mean register arrival as their clock tree paths
  and carry margins that bound them by the flat block at both grades, with
  ideal and with propagated clocks (*BSYNC integration notes*, Views against
  the block).
* The final checks, the hand-off and its SPEF files read the final layout
  extracted at the technology LEF's via resistance, which the flow's stages
  set at a tenth (*BSYNC implementation flow*, Timing correlation). The
  stages keep their setting, since changing it would move the layout.
* The droop estimate counts the SRAMs' access charge from their views and
  judges the fast corner against the hold slack. On the 1.4 layout the fast
  corner fails (*BSYNC implementation flow*, Decap and dynamic drop), which
  new decap targets in a later layout must answer.

No unit, memory, clock or floorplan changes, so the plan's budgets stand.

Release 1.5: fast-corner droop
------------------------------

Release 1.5 keeps the RTL of 1.3, the constraints, the outline and the pins
of 1.4, and lays the block out again so that the droop estimate passes at
the fast corner as well as at the slow one (*BSYNC implementation flow*,
Decap and dynamic drop). The estimate's model and the way its bounds come
from the sign-off run stay as in 1.4.1.

Power grid levers
~~~~~~~~~~~~~~~~~

On the 1.4.1 layout (r44) the fast corner fails: with every gate open the
worst region, c11r05 (gated registers in the east of the core, no SRAM),
sags 140.6 mV against its hold bound of 87.7 mV, and c02r07 (the strip of
rows between DL1's halo and the region's lower edge) 132.8 mV against
83.7 mV. The window (0.199 ns) is too short for decap to help (RC is at
most 0.10 ns), so the sag is close to (Q / w) R: it falls with the grid's
resistance R, with the region's charge Q, and the bound rises with the
hold slack. ``make droop-levers`` (``scripts/droop_levers.py``) runs the
estimate on r44's sign-off files with one input changed at a time, in the
worse scenario at the fast corner:

=============================================  ================  ================  =========
lever                                          c11r05 (mV)       c02r07 (mV)       regions
                                                                                   over
=============================================  ================  ================  =========
as it stands, hold slack 0.084 ns              140.6 of 87.7     132.8 of 83.7     36
hold slack 0.100 ns (the flow's 1.4 margin)    140.6 of 101.6    132.8 of 97.6     12
hold slack 0.120 ns                            140.6 of 118.5    132.8 of 114.5    3
hold slack 0.150 ns                            140.6 of 142.0    132.8 of 138.0    0
hold slack 0.180 ns                            140.6 of 163.6    132.8 of 159.6    0
Via2 to Via4 of the rail stacks in two rows    114.1 of 87.7     107.2 of 83.7     7
the same with TopVia1 in two rows as well      109.5 of 87.7     102.8 of 83.7     4
half the strap pitch east of x = 1,000 um      66.1 of 87.7      132.8 of 83.7     16
registers' charge x 0.75 in both regions       105.5 of 87.7     105.9 of 83.7     36
registers' charge x 0.50 in both regions       70.3 of 87.7      79.0 of 83.7      34
hold slack 0.150 ns and Via2 to Via4 doubled   114.1 of 142.0    107.2 of 138.0    0
=============================================  ================  ================  =========

* Hold slack. Every region meets its bound at a fast-corner hold slack of
  0.148 ns (c11r05 0.148, c02r07 0.143). On r44 the flow's own reading of
  the final layout had 2,133 endpoints under 0.16 ns and 3,692 under
  0.18 ns at that corner, each a candidate for a hold cell.
* Cuts. A rail stack is Via1 to Via4 of one row of five cuts (20 ohm a
  cut) and TopVia1 of two (4 ohm a cut), 18 ohm in all. About 19 stacks of
  each net serve a full region in parallel, 1.9 ohm for VDD and VSS
  together, which is half of the region's 3.5 ohm. The rail's 0.44 um holds
  Via1 to one row, but Via2 to Via4 land on pads of Metal2 to Metal5 that
  may be taller. Two rows of five take the stack to 12 ohm and c11r05 down
  by 26.5 mV. With three cuts around it a cut needs 0.29 um of spacing (the
  technology LEF), so the rows stand 0.48 um apart, and the pads grow from
  0.29 um (Metal2, Metal4) and 0.20 um (Metal3) to 0.77 and 0.68 um. Via4
  alone in two rows would give 8.7 mV, and Via4 with TopVia1 13.1 mV. The
  taller pads block two more Metal3 tracks of each row under every strap,
  which is 1.2% of Metal3's capacity in global routing (r48 against r44),
  and global routing still overflows on one gcell edge by one track, as
  before.
* Strap pitch. A second pair midway between the pairs over the east core
  takes c11r05 to 66.1 mV, the largest single lever there, and does nothing
  for c02r07. The straps are the block's supply pins on TopMetal1, and the
  LEF's pins must equal 1.4's in shape and place, so this lever is not
  taken. Metal5 straps over the logic were rejected in 1.0 (the rail via
  arrays along them close Metal2 to Metal4 to north-south wires).
* Register density. Spreading c11r05's registers over a third more rows
  takes it to about 105 mV, which still needs 0.12 ns of hold slack. The
  registers of c02r07 take DL1's read data beside its pins; moving them out
  of the channel rows costs the read path. Neither is a setting of the
  flow, and it is not taken.

Both the hold slack and the cuts are taken. Together they leave 28.0 mV at
c11r05 and 30.9 mV at c02r07 on r44's charge, and with the cuts alone the
regions meet their bounds at 0.115 ns, so the margin covers the charge
that the new hold cells add and a layout that moves.

Hold margin
~~~~~~~~~~~

The flow repaired hold with a margin of 0.1 ns after the clock tree and on
the global routes, and sign-off read +0.084 ns. The stage summaries of r44
show where it went: 0.100 ns after the repair on the global routes, 0.081 ns
on the detailed routes' extraction, and the ECO repaired only below 0 ns.
The global routes' estimate reads more hold slack than the extraction, and
nothing after it restored the margin. The stages also read the platform's
via resistance, a tenth of the technology LEF's, which is what sign-off
extracts with.

* The ECO repairs hold whenever the routed layout is under 0.16 ns
  (``ECO_HOLD_SLACK``), at the extraction of the routed layout, at the slow
  and fast corners.
* Every timing repair from the clock tree on reads the LEF's via
  resistance. Placement and the tree builder keep the platform's estimate,
  since with the LEF's value the tree came out 0.13 to 0.24 ns longer
  (*BSYNC implementation flow*, Clock tree).
* The repairs after the tree and on the global routes aim at 0.18 ns
  (``HOLD_SLACK_MARGIN``), which leaves room for the loss on the detailed
  routes, so that the ECO has little to add.
* Each hold repair runs in the functional mode and then under the shift
  mode's constraints (scan_en and test_mode at 1, 40 ns), in the same
  session, so that both modes reach the margin at both corners.

The timing correlation fails where the flow reads more than 0.010 ns more
slack than sign-off (*BSYNC implementation flow*, Timing correlation), so
0.16 ns in the flow gives at least 0.15 ns in sign-off. With the cuts the
regions need 0.115 ns, so one endpoint that the ECO leaves under its margin
still leaves room. The ECO prints its worst hold in both modes before and
after it.

The hold cells cost power and setup at the slow corner, where a delay cell
is about 2.3 times slower. The hold passes come before the last setup
repair of each stage, which sees only the functional mode, and the ECO
repairs setup after hold. On the first layout with both changes (r48) the
flow placed 5,337 hold cells, against 311 on r44, and 73,248 cells in all.
Sign-off gives them 1.015 mW of the block's 86.93 mW (0.80 mW more than
r44), setup +0.475 ns at the slow corner and hold +0.170 ns at the fast
one in both modes, and the droop estimate passes at both corners (*BSYNC
implementation flow*, Decap and dynamic drop).

The droop estimate takes the functional hold slack alone, as in 1.4.1. In
shift mode every gate opens at each edge while hold does not depend on the
40 ns period, so the shift mode's hold slack would be the stricter bound if
it were lower. On r48 it is the same (+0.1704 against +0.1703 ns).

Release 1.6: hold recovery
--------------------------

Release 1.6 keeps the RTL of 1.3, the constraints, the outline and the pins
of 1.5, and lays the block out again so that the hold repair costs fewer
cells and less power. Release 1.5 placed 5,337 hold cells (r51), against 311
in 1.4.1, which draw 1.015 mW and take about 0.09 ns of setup at the slow
corner. The droop estimate's model and the way its bounds come from the
sign-off run stay as in 1.5. r72 is the first layout with the new stacks
and margins, and r76 the layout that the release rebuilds.

Where the hold cells went
~~~~~~~~~~~~~~~~~~~~~~~~~

A chain of hold cells ends on one load. On r51 the 5,337 cells form chains
that end on these pins:

=====================================  ======
load                                   chains
=====================================  ======
scan input (SCD) of a register         3,119
data input (D) of a register           813
SRAM write data and address            101
output port                            56
logic and antenna diodes               254
=====================================  ======

A shift path runs from a register to its neighbour in the chain, often
under the same leaf buffer, so it has little skew to spend. Its hold slack
at the fast corner is the register's clock-to-output less the scan input's
hold time and the 0.05 ns uncertainty. The logs of r51 split the cells by
stage. After the tree, 3,348 endpoints were under the margin of 0.18 ns and
took 2,978 cells. On the global routes 432 more were added. The ECO found
15 endpoints under its 0.16 ns and added 1,924 cells: the repair pads every
end that meets the margin by less than it allows for coupling and
variation, up to 0.6% of the cell area a pass, on top of the margin that it
is given. Whole flows from the tree on (the 1.5 flow on r48's placement,
the ECO 0.02 ns below the margin) placed:

=================  =================  ==========
repair margin      ECO margin         hold cells
=================  =================  ==========
0.10 ns            0.08 ns            395 (r67)
0.13 ns            0.11 ns            2,171 (r68)
0.15 ns            0.13 ns            3,286 (r69)
0.18 ns            0.16 ns            5,337 (r51)
=================  =================  ==========

Both causes are taken down. Each hold repair now pads nothing at ends that
meet its margin (an option of the layout tool, set in ``tools/``), since the margins are derived here,
and the margins follow from the droop's need and the measured spreads
below. With the global routes' estimate calibrated and the margins at
0.115 and 0.106 ns, r70 still placed 2,111 hold cells, 1,546 of them the
ECO's padding for 4 endpoints under its margin; with the padding off, r71
placed 564 and its ECO 3.

Droop levers
~~~~~~~~~~~~

``make droop-levers`` runs the droop estimate on a sign-off run's files
with one input changed at a time, at the fast corner in the worse scenario,
and gives the hold slack at which every region meets its bound. On r51's
files:

==============================================  ==============  ==============  ============
lever                                           c11r05 (mV)     c02r07 (mV)     hold needed
==============================================  ==============  ==============  ============
as it stands (hold 0.170 ns)                    114.5 of 159.2  108.7 of 156.6  0.113 ns
Via2 to Via4 of the rail stacks in four rows    100.5 of 159.2  95.2 of 156.6   0.097 ns
Via3 and Via4 in four rows                      105.2 of 159.2  99.7 of 156.6   0.102 ns
TopVia1 of the rail stacks in two rows          109.8 of 159.2  104.2 of 156.6  0.107 ns
Via3, Via4 and TopVia1                          100.5 of 159.2  95.2 of 156.6   0.097 ns
Via2 to Via4 and TopVia1                        95.8 of 159.2   90.7 of 156.6   0.091 ns
half the strap pitch east of x = 1,000 um       51.4 of 159.2   108.7 of 156.6  0.109 ns
registers' charge x 0.75 in both regions        85.9 of 159.2   87.9 of 156.6   0.101 ns
cell utilization capped at 0.75 (18 regions)    112.1 of 159.2  103.2 of 156.6  0.110 ns
cell utilization capped at 0.65 (71 regions)    100.1 of 159.2  96.7 of 156.6   0.096 ns
20 pF more decap in both regions                103.3 of 159.2  50.1 of 156.6   0.101 ns
==============================================  ==============  ==============  ============

The density lever moves each capped region's excess cells and their charge
evenly to its neighbours and fills the rows they leave with decap (c11r05
is at 0.765 and c02r07 at 0.840). The levers that act on the two named
regions alone stop at 0.101 ns, where c01r07 binds. Only the grid levers
lower every region.

* Cuts. Via2 to Via4 of each rail stack stand in two rows of five cuts
  since 1.5, and TopVia1 in one row of two. Four rows on Via3 and Via4
  (0.29 um apart, as the technology LEF asks of a cut with three
  neighbours) take each from 2 to 1 ohm, and two rows on TopVia1 (0.42 um
  apart) take it from 2 to 1 ohm; the stack goes from 12 to 9 ohm. The pads
  grow from 0.77 to 1.73 um on Metal4 and from 0.68 to 1.64 um on Metal3
  and Metal5 (TopVia1's own pad on Metal5 is 1.46 um). Via2 stays in two
  rows: a four-row Via2 pad on Metal2 reaches 0.865 um into the rows beside
  the rail, and on r51's placement it leaves 59 cell pins (the inputs of
  ``and2_1``, ``a21o_1``, ``tielo`` and three more) no room for a Via1
  landing. The cuts add no cell. In global routing (r72 against r73, the
  same flow without the cuts) Metal3 loses 1.2% and Metal5 1.0% of their
  tracks and Metal4 0.04%, and the router's overflow rises from 2 to 20
  edges of one track on Metal2, most of them in the crowded area east of
  the core's middle where r51 was tightest; detailed routing closes with no
  violation. By sign-off at 160 MHz the cuts cost 0.021 ns of setup
  (+0.528 to +0.506 ns) and 0.08 mW (86.12 to 86.20 mW, 2 pF more wire on
  routes round the pads), and they take the static drop from 0.234% to
  0.220%.
* Straps. Half the pitch east of x = 1,000 um is not taken, as in 1.5: the
  straps are the block's supply pins and the LEF's pins must stay as they
  are.
* Registers and density. A cap on placement density needs partial
  blockages over the capped regions or padding on their registers. At 0.75
  it gains 3 ps, and at 0.65 it closes 71 regions, a third of the core, for
  17 ps, with the wire and setup cost of moving a third of the cells. The
  registers' charge in the two hot regions and more decap there stop at
  0.101 ns. None of these is taken.

Via3, Via4 and TopVia1 are taken (``STACK_CUT_ROWS``). On r51's charge the
regions then need 0.097 ns of hold slack at the fast corner, and on r72's
own sign-off files 0.096 ns.

Global routes against the extraction
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make rc-measure RC_RUN=r51`` reads r51's global routes (kept in its
database) with the stage's estimate, and its detailed routes with their
extraction, net by net and endpoint by endpoint, in the functional mode.
Capacitance agrees within 2% at nominal, but the estimate priced both
corners alike, while the extraction is scaled by 1.12 at the slow corner
and 0.88 at the fast one. It also counts about twice the vias above Metal3
that the router draws (Via3 80,788 against 37,411, Via4 52,592 against
14,953), each at the kit's 20 ohm, and about 25% less wire on Metal2 and
Metal3 and 18% to 42% more on Metal4 and Metal5. On the ten worst hold
endpoints at the fast corner the estimate read 0.049 ns more slack than the
extraction, 0.022 ns of it in the clock tree.

``make rc-fit RC_RUN=r51`` (``scripts/rc_fit.py``) fits the estimate to the
extraction, one set of values a corner, into the generated
``flow/rc_calibration.tcl``. Each layer's capacitance is fitted by net to
the estimate's own length on each layer. Each layer keeps the LEF's sheet
resistance over its width and each cut the LEF's 20 ohm, scaled by what the
router drew against what the estimate counts on that layer, and one
resistance factor is fitted over all driver-to-load paths: 1.026 at both
corners. The committed fit reads r51's layout with its corner SPEFs made
again from its nominal extraction by scaling the capacitance alone, as the
flow now does; the first fit, on SPEFs that scaled the resistance by 1.12
and 0.88 as well, gave 1.149 and 0.903. A free value
for each layer traded Metal2's resistance against Via2's and gave values no
wire has. The layout tool prices both corners wrongly when
``set_layer_rc -corner`` gives them different values (1.32 times the wire
capacitance at both), so the global route stage applies one corner's set to
the whole session before each repair and report at that corner: setup on
the slow set, hold on the fast one. ``make rc-check`` gives, on the 1,000
worst endpoints by extraction, estimate less extraction in ns:

=================  ==================================  ==================================
check              before (r51)                        after
                   mean, 95% within, share in 0.02     mean, 95% within, share in 0.02
=================  ==================================  ==================================
hold, fast, r51    +0.0078, 0.0270, 90.0%              +0.0016, 0.0100, 98.8%
setup, slow, r51   +0.0321, 0.1099, 25.9%              -0.0045, 0.1025, 38.9%
hold, fast, r70    +0.0080, 0.0453, 76.7%              +0.0032, 0.0236, 92.5%
setup, slow, r70   +0.0287, 0.1357, 19.3%              +0.0004, 0.0853, 58.3%
hold, fast, r76    +0.0078, 0.0462, 82.0%              +0.0040, 0.0257, 90.2%
setup, slow, r76   +0.0203, 0.1170, 24.1%              -0.0112, 0.0995, 58.8%
=================  ==================================  ==================================

The r51 and r76 rows take the calibration as committed, fitted on r51
with the corners' resistance nominal; the r70 rows took the first fit, on
extractions that scaled the resistance as well. The r70 and r76 rows
measure the calibration on a layout that was repaired on it.
The aim (mean within 0.005 ns, 95% of the endpoints within 0.02 ns) is met
for hold on r51 and missed by the spread on r70 and r76, and for setup it
is met in the mean on r51 and r70 but in neither on r76, where the mean
is -0.0112 ns. On r70 the register and SRAM hold
endpoints agree (733 scan inputs: mean +0.0010 ns, 95% within 0.010 ns; 107
data inputs: -0.0006 and 0.012 ns). The misses are the 115 output ports
(mean +0.0196 ns, 95% within 0.031 ns), where the estimate puts the
launching edge 0.02 ns and the reference register 0.015 ns later than the
extraction: the clock nets' fitted capacitance is 9% over theirs, since
their double spacing couples less than the signal nets that the fit is
made on, and at a port the two errors do not cancel as they do between
registers. The setup misses lie on paths through the reset tree's
high-fanout nets, where the estimate is 0.15 to 0.21 ns slower than the
routes, and through long nets that the router takes round other wires,
where it is up to 0.43 ns faster. These are single nets whose route
differs from the estimate's, and no layer value brings both sides in. The
setup repairs before routing keep their margin of 0.05 ns, and the ECO
repairs setup on the extraction (Setup in the ECO, below). Both misses
stay listed with these figures.

The placement estimate, which the clock tree stage repairs on, agrees at
the fast corner on r51's final layout (hold mean +0.0046 ns, 95% within
0.011 ns), and it is kept.

Hold margins
~~~~~~~~~~~~

The margin of each stage is what the droop needs, the correlation
tolerance, the ECO's own step, and what the estimates' spread justifies:

=============================================  ========  ==============================
part                                           ns        from
=============================================  ========  ==============================
droop need at the fast corner, with the cuts   0.097     r51's files, make droop-levers
layout allowance                               0.005     (r72 and r76 need 0.096)
correlation tolerance (flow over sign-off)     0.010     make timing-correlation
ECO's final extraction against its repair      0.005     r51: 0.169 to 0.165 ns
ECO margin (``ECO_HOLD_SLACK``)                0.117
estimate's spread, 95% of endpoints            0.011     placement 0.011, global
                                                         routes 0.009 (r51)
after the tree and on the global routes        0.128
(``HOLD_SLACK_MARGIN``)
=============================================  ========  ==============================

The ECO repairs on the extraction at both corners and in both modes, so
sign-off reads at least 0.102 ns where the ECO reads 0.117 ns. On r76 the
global route stage ends at 0.128 ns on the fast set after its last setup
repair, the detailed routes read 0.106 ns, the ECO adds 9 hold cells and
ends at 0.120 ns, and sign-off reads 0.129 ns in both modes against the
0.096 ns that r76's own files need (r72: 0.118, 0.127 and 0.096 ns). Each
hold repair still runs in the functional mode and then under the shift mode's
constraints.

Setup in the ECO
~~~~~~~~~~~~~~~~

The release keeps 1.5's setup slack of +0.475 ns at the slow corner and
6.25 ns as a floor. With the corners' resistance read nominal, as sign-off
reads it, the repairs on the global routes see less delay than before and
stop earlier, and r75 signed off at +0.426 ns. Its worst path runs from
``u_seeds.forward_q[2]`` to ``u_mac_if.u_parser.word0_q[5]`` across the
core, with an ``sg13g2_a21oi_1`` that drives 92 fF of route in 1.04 ns.
No repair before the ECO looks at it, since all of them stop at 0.05 ns.

The ECO therefore repairs setup on the extraction up to
``ECO_SETUP_SLACK`` = 0.485 ns, the floor plus the correlation tolerance:
the flow's timer reads at most 0.010 ns more slack than sign-off, so a path
that the ECO leaves at 0.485 ns reads at least +0.475 ns at sign-off. The
flow's timer is the pessimistic one on this path (+0.319 ns against
sign-off's +0.426 ns on r75), so sign-off lands higher. On r76, the same
layout as r75 up to detailed routing, the ECO resized 28 cells (26 up
and 2 down) and added the same 9 hold cells as on r75, and sign-off gave
+0.576 ns and 86.19 mW, against +0.426 ns and 86.20 mW on r75. The
resized cells' nets and those next to them were routed again: 91 nets in
whole and 238 from parts of their wires, by the router's count.

Results
~~~~~~~

===========================================  ==============  ==============  ==============
figure                                       r51 (1.5)       r72             r76 (1.6)
===========================================  ==============  ==============  ==============
hold cells placed (target at most 2,600)     5,337           819             833
ECO: hold cells added (target 300)           about 1,900     7               9
ECO: nets routed again (target 1,000)        4,443           14              91, and 238
                                                                             from parts
cells placed                                 73,251          68,492          69,117
power at 160 MHz, sign-off                   86.93 mW        86.20 mW        86.19 mW
power at 142 MHz, sign-off                   77.26 mW        76.62 mW        76.61 mW
setup, slow corner, 6.25 ns (floor +0.475)   +0.475 ns       +0.506 ns       +0.576 ns
hold, fast corner, both modes                +0.170 ns       +0.127 ns       +0.129 ns
hold the droop needs (fast corner)           0.113 ns        0.096 ns        0.096 ns
droop, fast, worst region                    114.5 of 159.2  100.2 of 126.7  100.0 of 127.8
                                             mV (c11r05)     mV (c11r05)     mV (c11r05)
clk_core insertion and skew, sign-off        1.435, 0.226    1.432, 0.228    1.437, 0.236
static drop                                  0.19%           0.22%           0.22%
===========================================  ==============  ==============  ==============

r72 met every target but failed the timing correlation at the fast corner
(+0.014 ns against 0.010 ns), because the flow's corner extraction scaled
the resistance with the capacitance where sign-off keeps it nominal. The
flow now scales the capacitance alone (*BSYNC implementation flow*, Timing
correlation), and r75 and r76 read at most +0.005 ns.

The clock tree keeps the platform's via resistance in placement and in the
tree builder, as in 1.5 (*BSYNC implementation flow*, Clock tree): on the
kit's value the builder meets its slew aim by one or two more levels, and
no setting of its slew aim brought the tree under 1.5 ns with its skew
under 0.30 ns.

Synchronizer failure rate
~~~~~~~~~~~~~~~~~~~~~~~~~

Every signal that crosses between ``clk_core`` and ``clk_fab`` passes a
two-flop synchronizer, is a FIFO word that a synchronized pointer
qualifies, or is a foreign reset sampled by one of three single flops that
the ports need at once (`Clocks, resets and modes`_); the core reset also
reaches ``mac_in_ready`` through a gate. A fourth single flop samples the
core reset in its own domain for the SRAM hold. The block has 24 first
stages (``meta_q``) in eight synchronizers, and these four samplers:

=================================  ====  ========  ========  =================================
synchronizer                       bits  from      to        carries
=================================  ====  ========  ========  =================================
``u_ingress_fifo.u_rd_ptr_sync``   5     clk_core  clk_fab   ingress read pointer, Gray
``u_ingress_fifo.u_packets_sync``  5     clk_fab   clk_core  ingress packet count, Gray
``u_egress_fifo.u_rd_ptr_sync``    5     clk_fab   clk_core  egress read pointer, Gray
``u_egress_fifo.u_packets_sync``   5     clk_core  clk_fab   egress packet count, Gray
``u_core_reset_sync``              1     port      clk_core  release of ``rst_core_n``
``u_fab_reset_sync``               1     port      clk_fab   release of ``rst_fab_n``
``u_fab_reset_core_sync``          1     clk_fab   clk_core  fabric reset seen on clk_core
``u_core_reset_fab_sync``          1     clk_core  clk_fab   core reset seen on clk_fab
``u_core_reset_edge.seen_q``       1     clk_core  clk_core  core reset seen by the SRAM hold
``u_mac_if.core_seen_q``           1     clk_core  clk_fab   core reset seen by the port hold
``u_cfg_regs.drops_clear_q``       1     clk_fab   clk_core  REPORT_DROPS clear, cut by rst_fab_n
``u_cfg_regs.missed_clear_q``      1     clk_fab   clk_core  MISSED_BURSTS clear, cut by rst_fab_n
=================================  ====  ========  ========  =================================

``u_core_reset_edge.seen_q`` samples the synchronizer's output as it
falls, so it is listed with the samplers. A sampler's ``t_r`` is the worst
setup slack of every path from it. The samplers change only with a reset,
so they take the reset rate. ``mac_in_ready`` is the one port that a foreign reset reaches, through
a gate and no register.

``make mtbf`` checks the list on the final layout. It times every path
between the two clocks and fails on any that neither ends on a first stage,
on a sampler or on the reset pin of a reset synchronizer nor starts at a
FIFO word, other than the path from the core reset to ``mac_in_ready``. On
r51 it finds 5,896 such paths and no other crossing. Each first stage and
each second stage is an ``sg13g2_sdfrbpq_1`` after scan swap (one second
stage, ``u_ingress_fifo.u_rd_ptr_sync.q[4]``, is an ``sg13g2_sdfrbpq_2``).

Model
^^^^^

A first stage whose data changes within a small window around its clock
edge resolves late. The failure rate of one synchronizer is::

    MTBF = exp(t_r / tau) / (T0 * f_clk * f_data)

where ``t_r`` is the time the layout leaves the first stage to resolve
beyond its nominal clock-to-Q, ``tau`` the resolution time constant of the
flop, ``T0`` its window, ``f_clk`` the receiving clock and ``f_data`` the
rate at which the synchronized signal changes. For a Gray-coded bus exactly
one bit changes per step, so the bus counts as one synchronizer with the
bus's step rate and the least ``t_r`` of its bits.

Flop constants
^^^^^^^^^^^^^^

The deck (``scripts/mtbf_flop.sp``) drives the kit's schematic of
``sg13g2_sdfrbpq_1`` with ``SCE`` at 0, its clock through an
``sg13g2_buf_2`` and D through an ``sg13g2_buf_1``, with an
``sg13g2_buf_1`` and 2 fF on Q. For a rising and a falling D it bisects the
data time 36 times down to a bracket of 1.2e-20 s around the point where
the flop stops capturing, then sweeps the offset before that point from
316 ps to 0.1 as in half decades and measures clock-to-Q at half supply.
``scripts/mtbf_fit.py`` fits ``t_cq = A - tau ln(dt)`` on the offsets from
1 fs down to ten times the bracket, where the delay no longer bends towards
the nominal, and takes ``T0 = 2 exp((A - t_cq0) / tau)`` with ``t_cq0`` the
clock-to-Q at 500 ps. The factor 2 counts the late side of the window as
equal to the early side that the sweep measures.

``make mtbf`` in r76 (ngspice 45, about two minutes a corner):

======  =====================  =====  ========  ========  =========  ========
corner  models                 edge   tau       T0        t_cq0      residual
======  =====================  =====  ========  ========  =========  ========
slow    mos_ss, 1.08 V, 125 C  rise   106.6 ps  4.39e-11  295.6 ps   0.32 ps
slow    mos_ss, 1.08 V, 125 C  fall   106.6 ps  6.42e-11  298.9 ps   0.37 ps
fast    mos_ff, 1.32 V, -40 C  rise   32.1 ps   1.18e-11  122.1 ps   0.50 ps
fast    mos_ff, 1.32 V, -40 C  fall   32.1 ps   2.35e-11  123.9 ps   0.26 ps
======  =====================  =====  ========  ========  =========  ========

Each fit uses 8 points (1 fs to 0.32 as). The failure rate takes the larger
``tau`` and the larger ``T0`` of the two edges at each corner. With 1 ps
time steps in place of 5 ps the fast corner's rising edge gives 32.2 ps and
1.48e-11 s, which moves no verdict. The reset synchronizers take the same
constants. Their first stage's D is tied to 1, and the release of
``RESET_B`` reaches the master latch through the same NAND input stage as
D. A trial copy of the deck with a third case that sweeps the release,
run once during the 1.6 work and not kept, gave 106.4 ps and 4.28e-11 s
at the slow corner, as for D. At the fast corner its delay stopped growing at 318 ps
below 1 fs, so its window is narrower than the data's, and the data's
constants bound it.

Resolution time
^^^^^^^^^^^^^^^

``flow/sync_timing.tcl`` reads the final layout at one corner a session
(``read_final_corner``), the grade's functional constraints and the
propagated clocks, and takes ``t_r`` as the setup slack of the path from
each first stage's clock pin to its second stage's D. Nothing is added
back. The slack already holds the first stage's nominal clock-to-Q from
the cells' Liberty, the clock uncertainty (0.21 ns on clk_core, 0.30 ns on
clk_fab), the second stage's setup time, the skew between the two stages
and the 5% late and early derates that the functional constraints set for
the flow and for sign-off alike. The flow's timer reads at most 0.010 ns
more slack than sign-off (*BSYNC implementation flow*, Timing correlation),
which changes the failure rate at the slow corner by 10% at most.

On r51, 17 of the 24 paths between the stages hold one or two hold cells
that the layout's hold repair placed. They take up to 0.356 ns of the
resolution time at the slow corner (``u_egress_fifo.u_rd_ptr_sync``
bit 3 loses 0.346 ns to ``hold13015``, an ``sg13g2_dlygate4sd2_1``). The
estimate of about 5.3 ns of release 1.4 counted none, and the worst bit at
6.25 ns had 4.914 ns. On r76, with a sixth of the hold cells, 2 of the 24
paths hold one cell each, and the worst bit (``u_egress_fifo.u_rd_ptr_sync``
bit 3) has 5.141 ns.

Data rates
^^^^^^^^^^

* The MAC port moves at most one word per ``clk_fab`` cycle in each
  direction. A FIFO passes every word once, so over any span longer than
  its 16 words each pointer steps at most once per word, 100 MHz. A packet
  has at least its header word, so the packet counts step no faster. The
  clk_core sides can step faster for a few cycles while a FIFO fills or
  drains, but the failure rate follows the long-run rate.
* A reset is released once per reset event. We take one release a second
  for each reset pin over the whole life. The two resets synchronized into
  the other domain follow their source's release and take the same rate.

Figure
^^^^^^

The chip is designed for 10 years. We hold the chance of a synchronizer
failure in one chip's life under 0.1%, so the chip's synchronizers
together need an MTBF of at least 10,000 years. BSYNC takes a tenth of that
failure rate, since other blocks of the chip cross clocks as well. The
block's figure is therefore an MTBF of at least 100,000 years for all its
synchronizers together, at every corner and grade. Each synchronizer alone
must meet it as well. The check assumes 125 C and the slow models for the
whole life, and the MAC port busy in every cycle.

Results on r76
^^^^^^^^^^^^^^

``make mtbf`` on r76's final layout, which the release rebuilds, in its
``make signoff``. The columns give the corner and the clk_core period in
ns. On r51 the block read 2.6 million years at the slow corner and
6.25 ns.

Resolution time ``t_r`` of the worst bit, ns:

=================================  ========  =========  =========  =========  =========
synchronizer                       clock     slow 6.25  slow 7.04  fast 6.25  fast 7.04
=================================  ========  =========  =========  =========  =========
``u_ingress_fifo.u_rd_ptr_sync``   clk_fab   8.974      8.974      9.412      9.412
``u_ingress_fifo.u_packets_sync``  clk_core  5.272      6.062      5.730      6.520
``u_egress_fifo.u_rd_ptr_sync``    clk_core  5.141      5.931      5.665      6.455
``u_egress_fifo.u_packets_sync``   clk_fab   8.823      8.823      9.341      9.341
``u_core_reset_sync``              clk_core  5.201      5.991      5.715      6.505
``u_fab_reset_sync``               clk_fab   8.928      8.928      9.398      9.398
``u_fab_reset_core_sync``          clk_core  5.310      6.100      5.751      6.541
``u_core_reset_fab_sync``          clk_fab   9.003      9.003      9.421      9.421
=================================  ========  =========  =========  =========  =========

MTBF in years, with ``f_data`` of 100 MHz for the pointers and 1 Hz for the
resets:

=================================  =========  =========  =========  =========
synchronizer                       slow 6.25  slow 7.04  fast 6.25  fast 7.04
=================================  =========  =========  =========  =========
``u_ingress_fifo.u_rd_ptr_sync``   1.8e+23    1.8e+23    2.8e+114   2.8e+114
``u_ingress_fifo.u_packets_sync``  9.3e+7     1.7e+11    2.8e+64    1.5e+75
``u_egress_fifo.u_rd_ptr_sync``    2.7e+7     5.1e+10    3.7e+63    2.0e+74
``u_egress_fifo.u_packets_sync``   4.4e+22    4.4e+22    3.1e+113   3.1e+113
``u_core_reset_sync``              4.8e+15    8.9e+18    1.7e+72    9.3e+82
``u_fab_reset_sync``               1.2e+31    1.2e+31    1.8e+122   1.8e+122
``u_fab_reset_core_sync``          1.3e+16    2.5e+19    5.3e+72    2.9e+83
``u_core_reset_fab_sync``          2.4e+31    2.4e+31    3.8e+122   3.8e+122
block                              2.1e+7     3.9e+10    3.2e+63    1.8e+74
=================================  =========  =========  =========  =========

On the 1.8 layout (r146) the samplers have 3.019 ns (``seen_q``, to seed
bank 2's enable), 3.090 ns (``core_seen_q``, to ``mac_out_data``), 3.815
and 4.367 ns (the two clears, to the counters' gates) at the slow corner and
6.25 ns, which give 6.2e+6, 1.9e+7, 1.1e+10 and 1.9e+12 years. The block
reads 4.2e+6 years (1.9e+7 at 7.04 ns, 6.2e+49 at the fast corner), and
every synchronizer and sampler meets the figure. The ECO holds each
sampler's paths to 3.0 ns of resolution (``ECO_SAMPLER_RESOLUTION``, in
:doc:`flow`, ECO). Before it, on the same routed layout (r142),
``seen_q`` had 2.469 ns to the context SRAM's enable through a gate that
drove the five SRAM enables at 0.87 ns of slew, and missed the figure with
3.5e+4 years; taking the single-port SRAMs' clocks two levels up instead of
four gave it 2.812 ns but cost the fast corner's hold (r143).

On r76 every synchronizer and the block met the figure at both corners and
both grades. The block's MTBF at the slow corner at 6.25 ns, 21 million years,
is 210 times the figure and comes almost entirely from the two pointer
synchronizers that ``clk_core`` receives. No synchronizer is under the
figure, so there is no finding.

The hold cells between the stages were the largest lever on r51. Without
``hold13015`` its worst bit would have gained 0.346 ns, a factor of about
26 in its MTBF at the slow corner, and r76's lower hold margins took most
of them out. Should a later layout come near the figure,
the two stages of each clk_core synchronizer should sit on the same clock
leaf and next to each other, so that hold repair has no skew to cover
there.

``make test-mtbf`` sees the check fail on five bad inputs: the clk_core
synchronizers' resolution time at the slow corner and 6.25 ns cut to zero
(the block's MTBF falls to 1.5e-14 years), a timing table with a row cut
short, a timing table without ``u_fab_reset_core_sync``, a fit without the
falling edge, and constraints that make the crossings from clk_fab to
clk_core false paths.

Not covered:

* The kit's cell netlist has no layout parasitics inside the cell, and no
  local mismatch was simulated. Both would raise ``tau`` somewhat.
* Supply droop during the resolution is not modelled.
* Only the slow and fast corners were simulated. The typical corner lies
  between them.

Release 1.7: area recovery
--------------------------

Release 1.7 keeps the 1.6 function at every port, in every cycle, and
takes standard-cell area out where it holds no function. The outline is
derived again by the rule of RTL freeze from the smaller netlist, with a new
floorplan of the same data flow, and both grades are signed off on the new
layout. Ports, registers, packets, resets and cycles of :doc:`interface`
stay as they are, and so does the reference model.

Release 1.6 synthesizes to 841,850 um2 of standard cells (r80). The target
is at least 10% less with the committed synthesis, 757,665 um2 or under.

Where the area is
~~~~~~~~~~~~~~~~~

The audit (r80, ``make area-audit``) shares the netlist out by unit and by
kind. The sample path (``mfilt``, ``detect``, ``corr``, ``derot``) holds
469,000 um2, 56% of the total, and its adders and multipliers alone
307,700 um2. Registers take 307,300 um2 and the FIFO storage 90,000 um2.
Most of that area is the function at full precision: the threshold product
and the squares of the detector, the matched filter's tap line and tree, the
complex products and energies, the two CORDICs and the gain multipliers.

Candidates
~~~~~~~~~~

Each candidate names its line of the audit, its saving, what it costs and
why the ports cannot see it.

==========================  =============  ================================  ==============================================
candidate (audit line)      saving um2     cost                              why the ports cannot see it
==========================  =============  ================================  ==============================================
Enables behind clock        27,300 on      none in latency; one multiplexer  Taken only where the gate opens exactly in the
gates (enables behind       FIFO words     less on each register's data      cycles in which the register loads; the
clock gates)                and report     path                              register then holds the same value in every
                            (r84), 10,000                                    cycle. Proved register by register against
                            to 19,000                                        1.6.
                            more on about
                            1,030 flops
                            (estimate)
Restarting CORDIC           about          a shift that depends on the       Only the latest maximum's estimate is used
(frequency estimator)       30,000         iteration on a stage path that    (see below). Taken only if its stages meet
                            (estimate)     met 6.25 ns by +0.10 ns in 1.4    6.25 ns in synthesis and in the first 1.7
                                                                             layout.
High synthesis effort       7,258 (r83)    synthesis takes about five        The RTL is unchanged; the netlist is proved
(synthesis settings)                       times as long                     equal to it.
Synthesis margin 0.0 ns     11,038         the deep stages that the margin   None, but the margin is what lets the
(synthesis settings)        (r81)          keeps working on close later      datapath stages close after layout (Release
                                                                             1.4, Synthesis). Not taken.
FIFO depth (FIFO storage)   up to about    none inside                       Seen: see below. Not taken.
                            25,000 at 8
                            words
Pipeline registers not      none found     a register of the same delay      Seen at the east port and in report timing.
needed at 6.25 ns                          elsewhere on each latency path    Not taken.
Word widths                 under 1,000    re-verification of four units     Not seen, but not worth the change outside
(constant registers)                                                         the estimator, which is rewritten anyway.
Looser settings for units   none           none                              r81: only the datapath units shrink.
that are not critical
Fewer matched-filter taps   not taken      detection margin                  Kept at 24: no run shows the detection
                                                                             holding with fewer (runs/taps.rst).
==========================  =============  ================================  ==============================================

The three candidates taken add up to 75,000 to 84,000 um2 by the figures
above, against the 84,185 um2 that the target needs, and 45,000 um2 of that
is an estimate. The 10% is therefore a goal that the release may miss by a
few thousand um2. The figure after each step is in the run record, and the
outline follows whatever the final netlist gives.

**Enables behind clock gates.** Clock gates sit in front of the FIFO
words, the report and descriptor queues, the queue entries of the
derotator, the skid buffers and the registers of burst control. The RTL
kept each register's own ``if (load)`` behind its gate, so synthesis
builds a multiplexer in front of 2,976 flops that feeds a register its own
value in cycles in which its clock does not tick. Where the gate's enable
is the register's load condition (some gates also open during reset, while
the asynchronous reset holds the flops), the register loads its data on
every gated edge. Where one gate serves registers with different load
conditions, the narrower ones keep their enable. These keep it: the
derotator queue entries' gain and tag, which load only when the entry is
created while the gate also opens for each estimate; burst control's
terminal, sequence, payload and window length, whose arm gate also opens
when the window opens; the configuration registers that share the detector
gate and the tap words that share a gate with the unused upper taps;
``drain_q``; the seed request queue; and the parser's two data words. Each
changed unit is proved equal to its 1.6 version with gates read as
enables.

**Restarting CORDIC.** A maximum's estimate is written into the derotator
queue entry in the 19th cycle after the edge that captures its sample at
the west port (Latency budget of the frequency correction). The entry is
used at the burst load, when sample ``t_max + 1`` reaches the derotator,
more than 2L cycles after ``t_max`` was captured (over 32 at L = 16), and
the confirmed maximum is the burst's last maximum. Burst end,
the context write-back and the report take the confirmed maximum's
estimate. So every earlier estimate is overwritten before anything reads
it. In 1.7 the estimator keeps one pair of iterations in hardware and runs
the 12 iterations over six cycles; a new maximum restarts it, and the
latest maximum's estimate leaves in the same cycle as in 1.6. The assertion
of the 21-cycle bound applies to every maximum that is not superseded
before its estimate.

The outputs are given by cycle against 1.6's. The estimate's valid of 1.7
is high exactly where 1.6's is high for a maximum with no later maximum
within its six iteration cycles, with the same estimate and stamp; 1.6 has
an extra valid only for a maximum that a later one superseded within that
window. The busy output, which burst control reads for burst end, is equal
in every cycle. A formal check of the two modules side by side proves these
three rules from any input sequence after a reset.

The iteration's shift now depends on a counter, which adds a multiplexer
level to each of the two iterations of a cycle. In the 1.4 trial that stage
path met by +0.103 ns after routing. The candidate is taken only if the
estimator meets 6.25 ns with the synthesis margin and in the first 1.7
layout; otherwise 1.7 keeps the 1.6 pipeline.

**FIFO depth.** The longest packet is three words in either direction, and
a pointer takes two synchronizer stages and about one cycle of each clock to
cross, about 8 words at the MAC's rate, so 8 words would keep both FIFOs
streaming. The ports would see it, though. ``mac_in_ready`` falls once the
ingress FIFO is full, which happens whenever the parser serves more slowly
than the MAC sends: on a full descriptor queue, on egress room, and on a
stream of register reads, which take the parser about six ``clk_core``
cycles a packet against one word every 10 ns from the MAC. The egress
FIFO's depth decides when the report queue fills and a report is dropped
and counted (:doc:`interface`, Flow control). Both FIFOs stay at 16 words.

**Pipeline registers.** Every pipeline register of the sample path sits on
a latency that the ports see: the east latency of 15 registers, the cycle
in which a report or a burst end happens, and the 19 of 21 cycles of the
frequency correction. Taking one out would need a register of equal delay
on the same path. The stages of the datapath units met 6.25 ns with 0.06
to 0.17 ns to spare in the 1.4 trial (Trial at 6.25 ns), so none has a
spare stage to give.

Verification of the function
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The release equivalence check against 1.3 (``make equiv-release``) pairs
registers and can no longer hold once the estimator's registers change, so
it is retired with 1.7. In its place:

* ``make lockstep`` runs 1.6's RTL, taken from the repository's history at
  ``bb47ae2``, beside 1.7's in one simulation and compares every output port
  in every cycle, over every bench case, the sustained workload and a random
  run of configuration and MAC traffic with resets: each reset alone and
  both together at the minimum length, in each cycle of a transfer between
  the clocks, an access in the first cycle after the release, and both
  ``clk_core`` periods against ``clk_fab`` with the phase swept.
  ``make test-lockstep`` sees it fail on a changed copy.
* A formal check proves 1.7's estimator against 1.6's by the rules above.
* ``make equiv-units`` proves each unit that the recovery leaves unchanged
  equal to its 1.6 version with the equivalence checker, and the report
  queue as well. The other units whose registers lost their own enable do
  not prove from reset with the clock gates read as enables, because such a
  register loads new data where its gate opens during reset, which the
  reset holds off in the circuit; they rest on the lockstep.
* The locked testbench passes unchanged, with coverage and mutants at its
  thresholds.

The claim covers the functional ports. In ``func`` ``scan_out`` follows
the last flop of each chain, and the chains are cut again by location on
the new core without the estimator's old stages, so their lengths and last
flops change, as they do with every layout. The scan shift simulation
through every chain covers scan, and the integration notes give the new
chain lengths.

Outline
~~~~~~~

The rule of RTL freeze is applied to the new synthesized netlist by
``flow/floorplan.tcl`` with ``CORE_SIZE`` left empty: the cells and macros
at 54%, a 1.6:1 core with the long edges north and south, the width on
whole sites (0.48 um) and the height on whole rows (3.78 um) so that the
die keeps 1.6:1. At exactly the target (757,665 um2 of cells) that gives:

* 1,198,641 um2 of cells and macros, which at 54% need 2,219,706 um2, and
  at 1.6:1 a width of 1,884.6 um;
* a core of 1,884.96 x 1,186.92 um (2,237,297 um2, 53.6% full);
* with the margins below, a die of 1,946.40 x 1,217.16 um (2,369,081 um2),
  4.2% under 1.6's 2,473,112 um2 and within the locked die-area goal.

The margins are derived again. East and west they carry the north-south
wires past the delay lines and the seed banks, which span the core's
height as before, so they stay 64 tracks (30.72 um); the 32 tracks of the
first layout overflowed beside DL2. North and south they hold the supply
ring's reach and the pin landings and stay 15.12 um (four rows). The north
edge must still hold DL1, the context SRAM, two halos and the MAC channel,
1,667.3 um, which a core of 1,884.96 um does with 217.7 um to spare. The
real outline is the one that the final netlist gives, and the results
give it.

Floorplan
~~~~~~~~~

The data flow is that of 1.0, so the floorplan keeps its structure and
every object is found and placed by query against the new core:

* Macros: DL1 in the north-west corner facing south and DL2 under it facing
  north, 120 um apart; the context SRAM in the north-east corner facing
  south; the four seed banks in the south-east as two columns 240 um apart,
  upper row facing south and lower row facing north. Halos stay 40 um.
* Pins keep their sides, their order along each side and their layers and
  shapes, as in the 1.6 abstract. Their positions are derived for the new
  edges: each side's pins are spread over the span that the macro places
  give that side (west beside the correlator under DL2, east between the
  context SRAM and the upper seed row, north between DL1 and the context
  SRAM, south between the seed columns for the equalizer and west of the
  seed banks for the test pins), in their 1.6 order, on whole tracks and no
  closer than in 1.6. The 1.1 pin table that 1.1 to 1.6 kept no longer
  fits: its north and east pins lie outside the new die. Once the 1.7
  netlist is final, its outline and pin table are frozen in the settings as
  1.0's were, so that later releases keep them.
* The chip sees a new abstract: a smaller outline and every pin moved
  along its edge. The integration notes give each pin group's place in 1.6
  and 1.7. The two grades still share the one 1.7 layout.
* Power: Metal1 rails, Metal5 stripes over the SRAMs' supply pins and
  TopMetal1 stripe pairs at the pitch derived from the block's 1% share of
  the static drop, with the same via stacks. The pairs are counted for the
  new width.
* Decap and droop regions: the regions follow the TopMetal1 stripe pairs
  and the core rows of the new outline, and their targets are taken again
  from a sign-off power run of the first 1.7 layout.
* Scan chains are cut into bands from west to east as before, and the CI
  floorplan check holds the placed design to the new outline.

Results
~~~~~~~

The final netlist of 1.7 (r127) has 747,332 um2 of standard cells, 94,518
um2 or 11.2% under 1.6's, with 7,050 registers against 7,317. The
restarting estimator saved 35,614 um2, the enables behind clock gates about
39,000 um2 over nine units, and the higher synthesis effort 7,088 um2; the
matched filter's maximum registers keep their enable, which draws 0.22 mW
less than the 2,978 um2 it saved. Per change and per unit the figures are
in the run record of r85 to r127.

The rule of RTL freeze then gives a core of 1,876.80 x 1,183.14 um
(53.5% full) and a die of 1,938.24 x 1,213.38 um, 2,351,822 um2 against
1.6's 2,473,112 um2. Both are kept in the settings, and the pins of r127 in
``flow/pins_release_1_7.csv``.

On the new core the ``clk_core`` tree came out slower than 1.6's. The
registers sit closer together without their enable multiplexers, so the
leaves drive six to eight registers where they drove four to six, and the
stage above them was often a ``buf_2`` that takes 0.24 ns. The flow now
makes those stages ``buf_4`` and keeps placement draw 2. The SRAM read
clocks, whose leaves now sit a level deeper, climb four nets instead of
three, so that the DL2 read keeps its 0.475 ns floor. The release layout
(r128) has a mean insertion of 1.482 ns with 0.293 ns of skew, setup
+0.568 ns at 6.25 ns and hold +0.134 ns against a need of 0.106 ns.

Three of the recovery's targets are missed, with their causes in the run
record of r85 to r128: power is 86.82 and 77.17 mW, 0.63 and 0.55 mW over
1.6's, mostly in the faster clock tree; 1,142 hold cells are placed
against 1,000; and the ECO routes 2,455 nets again against 1,000, after the
hold repair on the global routes took setup down to +0.162 ns.
