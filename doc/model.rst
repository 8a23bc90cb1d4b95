Reference model
===============

The reference model (``model/bsync_model.py``) computes what ``bsync`` shows
at its ports for a given stimulus: east samples with their cycles, burst and
error reports, read responses and seed beats. It follows :doc:`plan` and
:doc:`interface` sample by sample, in exact integer arithmetic (Python ints,
arithmetic shifts for ``>>>``), and was written from those two documents
alone. ``model/channel.py`` synthesizes the upstream signal, and
``model/gen_cases.py`` turns both into the case files that the testbench
reads from ``tests/cases/NAME/``.

What the model covers
---------------------

* Correlator with both delay lines, the fill count and its masks, and the
  sums P, R1 and R2, each checked against its width on every sample.
* Detector, full-precision compare with threshold, energy floor and the
  fill condition.
* Matched filter with sign and enable registers, taps before the preamble
  masked, and the L-sample tracking with strictly-greater maxima.
* Vectoring CORDIC with normalization, quadrant, twelve iterations, rounding
  and the 1/L shift.
* Derotator queue of two entries, NCO, rotation CORDIC, gain, rounding half-up
  and 14-bit saturation.
* Burst control: descriptor queue, arm, window start rules, confirm, burst
  end, miss, short-payload reject, pending L with its generations, offset
  filter, write-back and its cancellation, seed requests with their queue.
* Configuration registers, packet parser with its error reports, context and
  seed memories, report queue with its drop counter, and both resets.

Memory words that were never written are kept as unknown. A case whose
expected streams would depend on one is refused, so each case writes the
context and seeds of its terminals first, and again after a core reset.

What is cycle-exact
-------------------

The model is exact in sample indices everywhere. It is exact in cycles only
where the specification fixes them:

* East latency. Sample n leaves east in cycle p + 15 when sample n + 2L was
  captured at posedge p.
* Window starts. A descriptor armed at a burst end opens its window at e + 1,
  and after a miss at the end of the missed window, whatever the cycles.
* Equalizer write-backs. A write-back is taken in the cycle in which it is
  offered, because the port's skid buffer has two entries and the cases never
  offer more than three in a row. A seed read returns every write-back taken
  before its arm, whether or not the banks have performed it yet. It also
  returns a write-back taken while its request waits behind another one that
  has had at most two ready cycles of the seed port, because the reader keeps
  at most two beats ahead of the port.

Everything else happens at a nominal cycle that only orders events: the parse
of a packet, an arm from an empty queue, burst end, reports, seed service and
the release of a reset. The generator runs every case under three sets of
these latencies and refuses the case if any expected stream changes.

===============================  ========  ========  ========
latency (clk_core cycles)        nominal   earliest  latest
===============================  ========  ========  ========
last word offered to parse       12        5         36
armable descriptor to arm        2         1         4
four seed beats (ready cycles)   8         5         24
reset asserted to released       8         6         10
===============================  ========  ========  ========

The generator also stops on cases that meet a hazard the specification leaves
open: a MAC context access within 40 cycles of an arm read or write-back of
the same terminal, a descriptor reaching an empty queue within 40 cycles of a
burst end, a seed write to a terminal at or after the arm of its request and
before the request has finished (but for the write-back above), a change of
L within 40 cycles of a missed window, and a report next to a reset or to the
edge of a stall.

Building the cases
------------------

The channel gives each run one preamble per L, two identical halves of
QPSK-like samples at a chosen amplitude from a seeded generator, followed by
QPSK payload. Each burst gets its own carrier phase and frequency offset,
Gaussian noise is added, and the sum is rounded and saturated to 10 bits.
Offsets stay below 0.35/(2L) and 0.003 turn per sample, so the 24-tap matched
filter remains coherent. The matched-filter signs are the signs of the
preamble's last 24 samples, except where a run sets references that match
nothing.

Bursts are placed by sample index. In back-to-back series each preamble
starts 8 samples after the previous burst's last payload sample, and the
descriptors are queued ahead, so every arm after the first is by index. The
generator checks that every burst is confirmed at its preamble's last sample
(or missed where the case wants a miss). MAC words get earliest cycles two
cycles apart. The seeds are fixed, so the files depend only on the code and on
the random streams of numpy's default generator (numpy 2.4 here).

.. code-block:: sh

   python3 model/gen_cases.py            # rebuild tests/cases
   python3 model/gen_cases.py --check    # regenerate to a scratch folder and compare
   python3 -m pytest tests/test_model.py

``--check`` exits with 1 and names each file that differs. The unit tests
compare the CORDICs with ``numpy.angle`` and complex rotation, the sums with
brute-force window sums, and the timing and offset of clean preambles for
every L. One of them corrupts a copy of a case and expects ``--check`` to
fail.

Case files
----------

The layout of the case files and of the events in ``meta.hex`` is given in
:doc:`verification`. The generator writes the resets and stalls of a run as
events, at the cycles that the model assumes.

Runs
----

.. list-table::
   :header-rows: 1
   :widths: 12 8 60 12

   * - run
     - cycles
     - content
     - review
   * - ``workload``
     - 100,000
     - A sample every cycle, L = 64, 235 bursts back to back over six
       terminals, noise at 19 dB. Gives the activity for power.
     - R4
   * - ``gaps``
     - 45,000
     - 10% random empty cycles, L = 32, 99 bursts with their own offsets and
       gaps of 8 to 119 samples.
     - R6, R7
   * - ``short_l16``
     - 40,000
     - L = 16, 353 bursts back to back, payloads of 16 to 24, six terminals,
       all taps enabled, threshold 0xB0. Then, over exact silence, a
       preamble found at its last sample with the reset floor, and 42
       preambles from a single unit sample to amplitude 511 with the floor
       at 1. Last, seven sign and enable settings that match nothing, with 12
       bursts each.
     - R4, R9
   * - ``short_l256``
     - 66,000
     - L = 256, 60 bursts back to back, payloads of 256 to 320. Then
       preambles at amplitudes 128 to 511, two at +-511 with P on an axis,
       and a window that opens on 3L samples of I = Q = -512. Last, clean
       repeated preamble halves at threshold 0xFF, so that trackings start
       on their peak. A payload of L is the first half of the next preamble,
       whose window fires on its first judged sample, and a window of one
       sample follows another such burst and misses.
     - R4
   * - ``fill``
     - 8,000
     - First burst right after reset at L = 256. Then L = 128 and L = 256
       written, each followed by full scale (I = Q = -512) from the first
       sample of its fill, then a burst.
     - R1
   * - ``lchange``
     - 32,000
     - L from 64 to 16 right after a burst end, from 16 to 64 by two writes
       (the second replaces the first) while a burst runs, and from 64 to 256.
       Descriptors sent after each write wait for it.
     - R2, S2
   * - ``noise``
     - 30,000
     - L = 32, threshold 0x40. Bursts at amplitudes 200, 400 and 50 back to
       back, a window that closes at the firing sample, a window with no burst,
       a payload of L - 1, a weak burst at 60.
     - R3, S1, S4
   * - ``backpressure``
     - 40,000
     - Eight descriptors at once (queue full), one into an empty queue. Seed
       port and MAC stalled, four reports dropped. A MAC context write cancels
       a write-back, and a write-back precedes an arm. Eight bursts back to
       back with write-backs taken in the last cycles before each arm.
     - R4
   * - ``seed_forward``
     - 4,600
     - Read by ``backpressure`` after its own case. Four times two
       descriptors of terminals 9 and 10 end as misses over silence while the
       seed port is stalled. The port is then ready at every twentieth edge,
       and a write-back to the first row of terminal 10, one bank each time,
       is taken on the edge that takes beat 2 of terminal 9.
     -
   * - ``reset_core``
     - 36,000
     - rst_core_n alone at cycle 12,000 during a burst, with read responses on
       their way north. A MAC write and a write-back in the first cycle after
       the release, then traffic at L = 256.
     - R1, R5, S3
   * - ``reset_fab``
     - 26,000
     - Twelve rst_fab_n pulses during a long burst, each one cycle further into
       the crossing of a context write, each followed by a read taken in the
       first cycle after the release. An error report between pulses moves
       the head of the report queue.
     - R5
   * - ``reset_both``
     - 48,000
     - Both resets at cycle 12,000, then traffic at L = 32 with a sample in
       every cycle up to both resets again at cycle 24,000 in scan test mode,
       then traffic at L = 32. The MAC is stalled for the 1,100 cycles ahead
       of the second pulse. Twenty reads fill the egress path, and four
       bursts end behind them, so four reports wait in the report queue when
       the pulse comes.
     - R5
   * - ``regs``
     - 6,000
     - Every register after reset and after writes, unmapped and read-only
       addresses, L codes 5 to 7, unknown opcodes and wrong lengths, status
       with a burst armed, pending L.
     - interface
   * - ``miss_wait``
     - 3,455
     - Run under the settings of ``fill``. L = 64, clean preambles over exact
       silence, three descriptors sent ahead. The first is found from an
       empty queue, the second misses while the first burst's derotator
       entry still waits for its load, and the third's preamble fires 12
       samples after the window that the miss hands on, so it misses too.
     -
   * - ``miss_wait_l16``
     - 3,263
     - The same at L = 16, with a miss window of 4 samples and the firing 6
       samples after the last window.
     -

The twelve runs hold 477,000 cycles. With the present RTL in Verilator they
take about 2.5 s together, far below the 40 s budget. The two ``miss_wait``
cases are outside them (:doc:`verification`, Window after a miss).

What each run compares
----------------------

Runs without a core reset compare every east sample, report, read response
and seed beat, from the first cycle. ``reset_fab`` is one of them: the pulses
touch only the north side, no report is produced near a pulse, and the packet
each pulse may cut is a context write of the value already stored.

``reset_core`` and ``reset_both`` compare only what follows the last core
reset, which in ``reset_both`` is the scan-test pulse. ``east.hex`` starts after the reset cycle, and ``reports.hex``,
``reads.hex`` and ``seeds.hex`` hold what is produced after the release. The
generator refuses a case with a report produced in the 150 cycles, or a seed
beat in the 60 cycles, ahead of the reset. Before the reset the testbench
checks only the protocol.

In ``backpressure`` the seed port is stalled for cycles 6,400 to 9,599 and
the MAC for cycles 6,400 to 9,399. Twenty reads fill the egress path first,
then five descriptors with windows over noise give five misses and three
dropped seed requests (error 3). Four of these eight reports wait in the
report queue, four are dropped, and ``REPORT_DROPS`` reads 4 afterwards.

Event counter clears (release 1.3)
----------------------------------

From release 1.3 a write of any value to REPORT_DROPS or MISSED_BURSTS clears
that counter (*BSYNC interface*, Event counter clears). The model follows when
it is built with ``Bsync(missed_bursts=True, counter_clears=True)``. The clear
needs the missed-burst counter of release 1.1, and the model refuses it alone.

=================  ==========================  ==========================
write of           without ``counter_clears``  with ``counter_clears``
=================  ==========================  ==========================
0x006, 0x008       error code 5, no change     clears that counter, no
                                               error report
0x000, 0x005,      error code 5, no change     error code 5, no change
0x007, unmapped
=================  ==========================  ==========================

The model keeps the cycle of every dropped report and of every burst end of a
miss, and the clear cycle of the last clear of each counter, the cycle after
its write. A read returns the events from that clear cycle on, so the events
of the write cycle are cleared and those of the clear cycle count from zero,
and the count stops at 0xFFFF as before. A first model counted from the
write cycle, a cycle early; ``tests/test_model.py`` failed on it once its
tests followed the interface. ``rst_core_n``
clears both lists. Without the option no clear is recorded, and both counters
read as in release 1.2.

The write cycle is the nominal parse cycle of the packet, as for every other
request. In both cases every clear lies more than 1,200 cycles from any miss
or drop under all three timing sets, so no timing can move an event across a
clear. Two cases are built with the option.

================  =========================================================
case              content
================  =========================================================
``noise_clear``   ``noise_missed`` with the clears. Its write of 0x008 now
                  clears the count of 1. After the stall a write of 0x006
                  clears the four drops and leaves the five misses, a write
                  of 0x007 is still answered with code 5, and a clear of
                  0x008 400 cycles ahead of the ``rst_fab_n`` pulse holds
                  through it
``regs_clear``    ``regs`` with the clears. Its writes of 0x006 and 0x008
                  give no error report, and two more clears with a burst
                  armed and a write of L pending leave STATUS, L_CODE and
                  the other registers as they were
================  =========================================================

The 1.2 cases, ``noise_missed`` and ``regs`` among them, are unchanged and
still built without the option. ``tests/test_model.py`` checks both settings
on one stimulus and the count of a clear's own cycle, also from 0xFFFF.

Readings of the specification
-----------------------------

Where the specification leaves a choice, we took the reading below. Each one
is a question for the specification owner.

* Change of L: every sample captured under the new L leaves east 2L samples
  later. Samples that were still in the delay lines at the change are lost,
  which the pending rule makes harmless for bursts.
* A change of L keeps the active increment, gain and phase.
* After a miss, w0 is the window's start plus ``window_len``.
* The drain condition stores e + 2L with the L that served the last confirmed
  burst.
* The seed request queue of two counts the request being served, which leaves
  when its fourth beat is taken; the block frees its place earlier, once the
  bank reads of its fourth beat are made (*BSYNC interface*, South). The
  bench's cases do not tell the two apart, since each passes. When the bank
  reads of a request are made after its arm is left open, so a write-back
  taken from the arm cycle on may or may not reach them, and cases take
  write-backs before the arm.
* The report queue of four holds every report that has not yet entered the
  egress FIFO. With the egress path full, the fifth report is dropped.
  Reports that wait in the queue at ``rst_core_n`` are lost with it and are
  not counted, and reads still held at the parser are dropped with the
  ingress FIFO.
* Samples judged before an arm are not searched, and after a miss at most
  the four samples that follow the one whose judging ended it are not
  searched either. The model judges every sample from w0 on, which gives the
  same result whenever the preamble starts at least 8 samples after the
  previous payload and no firing falls on those four samples, as in every
  run.
* A packet held whole in the egress buffer at ``rst_core_n`` but not yet
  started is sent after the release, because its valid may not fall. It then
  reaches the MAC after the reset although it belongs to earlier traffic.
* At 16 samples the payload-only metric passes 0.5 about once in 3,000
  samples, and one early firing shifts every later back-to-back window.
  ``short_l16`` therefore runs at threshold 0xB0.
