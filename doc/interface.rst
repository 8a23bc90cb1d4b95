BSYNC interface
===============

This note gives what is seen at the ports and registers of ``bsync``, fully
enough to verify the block from outside. The function behind it is in
:doc:`plan`.

Every port is registered at the block edge, with no path from an input to an
output in the same cycle. Every output has a defined value in every cycle:
data outputs are zero while their valid is low. Valid/ready ports use a
two-entry skid buffer, so ready is a register output. A transfer takes place
on a rising edge where valid and ready are both high. Once valid is raised it
stays high, with its data unchanged, until the transfer.

Ports
-----

=====  ================  =====  ===  ========  ======================================
side   port              width  dir  clock     meaning
=====  ================  =====  ===  ========  ======================================
west   dec_valid         1      in   clk_core  a sample this cycle
west   dec_i, dec_q      10     in   clk_core  signed sample
east   fft_valid         1      out  clk_core  a derotated sample this cycle
east   fft_i, fft_q      14     out  clk_core  signed derotated sample
east   fft_sof           1      out  clk_core  first payload sample of a burst
east   fft_timing        16     out  clk_core  t_max[15:0], with fft_sof only
east   fft_tag           16     out  clk_core  burst tag, with fft_sof only
south  eq_seed_valid     1      out  clk_core  a seed beat is offered
south  eq_seed_ready     1      in   clk_core  the equalizer takes it
south  eq_seed_data      128    out  clk_core  four subband seeds
south  eq_seed_beat      2      out  clk_core  beat number m, 0 to 3
south  eq_seed_tag       16     out  clk_core  burst tag
south  eq_wb_valid       1      in   clk_core  a seed write-back is offered
south  eq_wb_ready       1      out  clk_core  the block takes it
south  eq_wb_addr        10     in   clk_core  {terminal, subband}
south  eq_wb_data        32     in   clk_core  {I, Q} seed
north  mac_in_valid      1      in   clk_fab   a packet word from the MAC
north  mac_in_ready      1      out  clk_fab   the block takes it
north  mac_in_data       32     in   clk_fab   packet word
north  mac_out_valid     1      out  clk_fab   a packet word to the MAC
north  mac_out_ready     1      in   clk_fab   the MAC takes it
north  mac_out_data      32     out  clk_fab   packet word
any    clk_core          1      in             142 MHz main clock
any    clk_fab           1      in             100 MHz MAC clock
any    rst_core_n        1      in             reset of the clk_core domain
any    rst_fab_n         1      in             reset of the clk_fab domain
test   scan_en           1      in             shift enable
test   test_mode         1      in             scan test, bypasses reset synchronizers
test   scan_in           8      in             chain inputs
test   scan_out          8      out            chain outputs
=====  ================  =====  ===  ========  ======================================

The burst tag is ``{status[1:0], sequence[7:0], terminal[5:0]}``. On the
south port the status is 0. On the east port it is 1 (a confirmed burst).

In functional mode ``scan_en`` and ``test_mode`` must be 0. ``scan_out`` is 0
in the RTL and carries the chains once they are inserted.

West and east
-------------

The west port has no ready: the block takes a sample in every cycle in which
``dec_valid`` is high. Sample n leaves the east port in the cycle after the
14th rising edge of ``clk_core`` that follows the edge capturing sample
n + 2L, as long as the fill of the current L has passed (see :doc:`plan`).
``fft_sof`` marks the sample with index t_max + 1 of each confirmed burst, and
``fft_timing`` and ``fft_tag`` carry that burst's values in that cycle only.

South
-----

At arm, a seed request (terminal and tag) joins a request queue of two
entries. The seed reader serves it with four bank reads and offers four beats
in order, m = 0 to 3, on the south port. If the queue is full at arm, the new
request is dropped and an error report (code 3) goes to the MAC. The burst
itself goes on. An equalizer that is never ready therefore stalls only the
seeds. The request being served keeps its place in the queue of two until
the bank reads of its fourth beat are made, in the cycle after its second
beat is taken.

``eq_wb_addr = {terminal[5:0], subband[3:0]}`` writes bank subband[1:0] at
address terminal x 4 + subband[3:2].

North packets
-------------

A packet is a header word followed by ``len`` data words. The header's
bits 31:28 are the opcode and bits 27:24 the length.

Packets from the MAC
~~~~~~~~~~~~~~~~~~~~

======  ===========  ===  ====================================  ================================
opcode  packet       len  header fields                         data words
======  ===========  ===  ====================================  ================================
1       descriptor   1    [13:8] terminal, [7:0] sequence       [31:16] window_len, [15:0] payload_len
2       cfg write    1    [11:0] register address               value
3       cfg read     0    [11:0] register address               none
4       ctx write    2    [5:0] terminal                        ctx[63:32], ctx[31:0]
5       ctx read     0    [5:0] terminal                        none
6       seed write   1    [9:0] {terminal, subband}             {I, Q}
7       seed read    0    [9:0] {terminal, subband}             none
======  ===========  ===  ====================================  ================================

Header bits not listed are ignored. A packet whose opcode is not listed, or
whose length differs from the table, is skipped (the length field still gives
its size) and answered with an error report (code 4).

Packets to the MAC
~~~~~~~~~~~~~~~~~~

======  =============  ===  ==============================================  ================================
opcode  packet         len  header fields                                   data words
======  =============  ===  ==============================================  ================================
3       cfg data       1    [11:0] register address                         value
5       ctx data       2    [5:0] terminal                                  ctx[63:32], ctx[31:0]
7       seed data      1    [9:0] {terminal, subband}                       {I, Q}
8       burst report   2    [19:16] status, [13:8] terminal, [7:0] seq      t_max, sext32(f_est)
9       error report   0    [19:16] code, [13:8] terminal, [7:0] seq        none
======  =============  ===  ==============================================  ================================

Header bits not listed are zero.

Burst report status: 0 confirmed, 1 missed (both data words zero),
2 confirmed with its write-back cancelled by a MAC write.

Error codes: 1 payload shorter than L (descriptor rejected; the payload is
checked when the descriptor is accepted, against the pending L while a write
of L is pending and else the L in effect), 3 seed request
dropped, 4 unknown opcode or wrong length (terminal and sequence zero),
5 write to an unmapped or read-only register (terminal and sequence zero).

Read responses and reports leave in the order in which they were produced.
Requests are served in packet order: a read returns every write of earlier
packets.

Flow control
~~~~~~~~~~~~

The parser waits while the descriptor queue is full, so the ingress FIFO fills
and ``mac_in_ready`` falls. No descriptor is lost. Reports wait in a queue of
four; when it is full a new report is dropped and the drop counter register
counts it. A read response waits for room in the egress FIFO, holding the
parser.

Registers
---------

Word addresses on the 12-bit configuration bus. Unlisted addresses read as
zero. Bits outside a register's fields are not stored and read as zero.

=======  ==============  ====  ===========  ==========================================
address  name            type  reset        meaning
=======  ==============  ====  ===========  ==========================================
0x000    ID              RO    0x42530001   block identity
0x001    L_CODE          RW    4            [2:0] L = 16 << code (codes 0 to 4);
                                            reads [2:0] the L in effect, [8] a
                                            write pending, [18:16] pending code,
                                            zero when none is pending
0x002    THRESHOLD       RW    0x80         [7:0] thr
0x003    ENERGY_FLOOR    RW    0x100        [27:0] floor
0x004    FILTER_SHIFT    RW    2            [2:0] k of the offset filter
0x005    STATUS          RO    0            [2:0] descriptors queued, [4] burst armed,
                                            [5] tracking, [6] confirmed
0x006    REPORT_DROPS    RC    0            [15:0] reports dropped, saturating
0x007    SAMPLE_INDEX    RO    0            index of the next west sample
0x008    MISSED_BURSTS   RC    0            [15:0] bursts that ended missed (report
                                            status 1), saturating at 0xFFFF;
                                            from release 1.1
0x010    MF_SIGN_I_LO    RW    0            tap signs of I, taps 31:0 (1 = -1)
0x011    MF_SIGN_I_HI    RW    0            taps 47:32
0x012    MF_SIGN_Q_LO    RW    0            tap signs of Q, taps 31:0
0x013    MF_SIGN_Q_HI    RW    0            taps 47:32
0x014    MF_ENABLE_LO    RW    all ones     tap enables, taps 31:0
0x015    MF_ENABLE_HI    RW    all ones     taps 47:32
=======  ==============  ====  ===========  ==========================================

RC registers are read-only up to release 1.2, and a write clears them from
release 1.3. Bits for taps at or above ``MF_TAPS`` are not stored and read
as zero. A write of an L code above 4 is ignored with error code 5.

MISSED_BURSTS exists from release 1.1; in release 1.0 address 0x008 is
unmapped and reads as zero. It counts every burst that ends missed, whether
its report is queued or dropped, so a dropped miss report counts in both
REPORT_DROPS and MISSED_BURSTS. It stops at 0xFFFF. ``rst_core_n`` clears
it; ``rst_fab_n`` alone does not.

In releases 1.0 to 1.2 a write to REPORT_DROPS, and from release 1.1 a write
to MISSED_BURSTS, is answered with error code 5, as for the other read-only
registers, and changes nothing. From release 1.3 a write of any value to
either of them clears that counter and sends no error report (see
`Event counter clears`_). A write to ID, STATUS or SAMPLE_INDEX, or to an
unmapped address, is still answered with error code 5 and changes nothing.

Requests that meet
------------------

Context SRAM
~~~~~~~~~~~~

Each cycle the SRAM serves one access, in this order of priority: burst
control (arm read, write-back), then MAC access.

* At burst end the write-back is done in the burst-end cycle, and the next arm
  read follows it. A burst for the same terminal therefore starts from the
  filtered offset.
* A MAC write to the terminal of the armed burst, from its arm up to its burst
  end, cancels that burst's write-back. The report says so (status 2). The
  queue entry made at arm keeps the values it read.
* A MAC read returns the last write performed before it, by burst control or
  by the MAC.

Seed banks
~~~~~~~~~~

Each cycle the banks serve one access, in this order of priority: a seed read
for the south port, then an equalizer write-back, then MAC access.

* A seed read returns every write-back accepted at the port before the read is
  made. A write-back that is accepted but not yet performed is forwarded to
  the read.
* The seed reader keeps at most two beats ahead of the port. The reads for a
  beat are made only after the beat two places before it on the south port
  has been taken, so they return every write-back accepted at that beat's
  rising edge or earlier. For the first beat of a request that waits behind
  another one, that is the third beat of the request ahead.
* A MAC read returns every MAC write of earlier packets and every write-back
  accepted before the read is performed.
* The order of an equalizer write-back and a MAC write to the same word is
  free. The MAC must not write the seeds of a terminal with a burst in flight.

Missed-burst count
~~~~~~~~~~~~~~~~~~

From release 1.1. A register read is performed in the one clk_core cycle in
which the parser presents it to the registers, and takes the values that the
registers hold in that cycle.

* A burst that ends missed is counted at the end of its burst-end cycle, the
  cycle in which its miss report is queued, or dropped when the queue is full.
* A read of MISSED_BURSTS performed in that same cycle returns the count
  without that miss. A read performed in any later cycle includes it.
* A read therefore returns every miss whose burst-end cycle came before the
  cycle in which the read is performed.

Event counter clears
~~~~~~~~~~~~~~~~~~~~

From release 1.3. A register write is performed in the one clk_core cycle in
which the parser presents it to the registers, as a read is: the write cycle.
A write of any value to REPORT_DROPS (0x006) or MISSED_BURSTS (0x008) clears
that counter, and the other counter is untouched. The written value is
ignored.

* The clear takes effect in the cycle after the write cycle, the clear
  cycle: at its end the counter holds the events of the clear cycle alone,
  counted from zero. Events of the write cycle and of every cycle before it
  are cleared, and events of later cycles count as usual.
* No event is lost at a clear. A burst whose burst-end cycle is the clear
  cycle and that ends missed leaves MISSED_BURSTS at 1, and reports dropped
  in the clear cycle (up to five) leave REPORT_DROPS at their number.
* A read performed in the clear cycle returns the count before the clear.
  A read performed later returns the count from zero with the events of
  every cycle from the clear cycle up to the cycle before the read, as in
  `Missed-burst count`_. After a write the parser takes the next packet's
  header in the clear cycle at the earliest, so the read of the next packet
  is performed in the cycle after the clear cycle or later.
* A counter at 0xFFFF is cleared like any other value. The events of the
  clear cycle then count from zero, so a miss in the clear cycle leaves
  MISSED_BURSTS at 1, although a miss in a cycle in which the count stands
  at 0xFFFF and no clear takes effect is not counted.
* Two writes to the same counter in consecutive packets clear it twice.
  A clear sends no error report, so it can drop no report of its own. An
  error report dropped in the clear cycle counts in REPORT_DROPS as one of
  that cycle's drops.
* A write is performed if the parser presents it at the clock edge that
  ends the write cycle. If ``rst_fab_n`` is asserted within the write cycle,
  before that edge, the write is not performed and the counter keeps its
  count; if after, it is cleared. Either outcome is correct, and the MAC
  repeats a clear that the reset may have cut. The cut is made by one flop
  for each counter, so the clear is performed or not. Other register writes
  follow `Resets`_: ``rst_fab_n`` reaches the parser two ``clk_core`` edges
  after it falls, and a write presented before then is performed whole.
* ``rst_core_n`` clears both counters while it is asserted, and no write is
  performed then. A pending clear whose write cycle came just before
  ``rst_core_n`` is asserted is lost, which leaves the counter cleared by
  the reset anyway. A write whose packet is still in the ingress FIFO or the
  parser when ``rst_core_n`` or ``rst_fab_n`` is asserted is lost with the
  packet and clears nothing. ``rst_fab_n`` alone does not touch the
  counters or a clear that has been performed; reports dropped while the
  north side is in reset count as usual.

In releases 1.1 and 1.2 the rules of `Missed-burst count`_ hold with no
clear, and a write to either counter is answered with error code 5.

Change of L and bursts
~~~~~~~~~~~~~~~~~~~~~~

A write of L while bursts are queued or armed is held pending; bursts accepted
before it finish with the old L, and later ones wait for the new L, as given in
:doc:`plan`. A read of L_CODE shows the pending write.

Detector and matched-filter settings
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A write of THRESHOLD, ENERGY_FLOOR, MF_SIGN_* or MF_ENABLE_* is not held
back for bursts in flight. It reaches the sums and the compare a few cycles
after the write cycle, and the samples in the filter at that moment are
judged with a mix of the old and new settings. The MAC writes these
registers while no burst is scheduled.

Resets
------

Each reset is asserted asynchronously and released on the second rising edge
of its clock after ``rst_*_n`` rises. The minimum length of either reset is
three cycles of the slower clock in the mode: 30 ns in ``func`` and 120 ns in
``shift``. Three cycles cover the synchronizer chains. Both clocks must run
while either reset is asserted, for at least two of their own edges after
it falls.

A reset reaches the registers of its own domain at once, with these
exceptions, so that nothing they drive changes between edges:

* The logic ahead of the SRAMs on ``clk_core`` (sample input, correlator,
  configuration registers, burst control, context, seeds and parser) is
  cleared on the second ``clk_core`` edge after ``rst_core_n`` falls. The
  context and seed SRAMs take no access from the first edge after it
  falls. An access that reaches them on an edge before then is performed
  whole, and no later one is.
* The north logic of the other domain is cleared on the second edge of its
  own clock after the reset falls, and released on the second edge after the
  reset's own release. In those two edges it runs on: the parser may still
  present a request, and the egress buffer may still start a packet that
  it holds whole. Each such request is performed whole. The egress buffer
  loads no word after it has seen ``rst_core_n``.
* The flops of the synchronizers into the other domain, and those that
  sample a reset for the SRAM hold and the port hold, have no reset, and
  the FIFO words keep their values; only words behind the published packet
  count are read.

=====================  ===============================================================
reset                  effect
=====================  ===============================================================
rst_core_n alone       clears the whole clk_core domain: sample counter, sums, fill,
                       queues, burst state, configuration registers, both FIFOs and
                       the clk_fab side of the north port except the egress packet
                       buffer. Packets in the FIFOs are dropped whole. The egress
                       buffer holds only whole packets. It finishes the packet that
                       it has started to send, and shows no new packet on
                       ``mac_out`` during the reset. A packet that it starts in the
                       two ``clk_fab`` edges before the reset reaches it is held in
                       the port buffer, unseen, and sent after the release. A
                       whole packet that the egress buffer holds but has not
                       started is sent after the release.
rst_fab_n alone        clears the clk_fab side, the egress packet buffer, both FIFOs,
                       the parser and the framer. The sample path, bursts, context,
                       seeds and configuration registers are untouched. A report
                       produced while the north side is in reset is dropped and
                       counted.
both                   everything.
=====================  ===============================================================

At either reset, reports and read responses waiting in the report queue, the
framer or the FIFOs are lost and not counted in REPORT_DROPS.

While the logic behind a port, or the FIFO it feeds, is in reset, the port
keeps its valid and ready low: ``eq_seed_valid``, ``eq_wb_ready``,
``fft_valid`` during ``rst_core_n``; ``mac_in_ready`` and ``mac_out_valid``
during either reset (during ``rst_core_n`` alone, ``mac_out_valid`` stays high
only until the packet that had started when the reset began is finished).
``mac_in_ready`` and the south port drop with the reset itself. The first
cycle after the release accepts a transfer. After any reset the MAC starts
with a header.

With ``test_mode`` high the reset synchronizers are bypassed, so the readies
that are held low through reset (``eq_wb_ready``, ``mac_in_ready``) follow the
reset pins directly and can rise at the release itself, without a clock edge.
This holds only in scan test, where no transfer is expected.

SRAM contents are kept through either reset. After ``rst_core_n`` the context
and seed words are as before, and the MAC rewrites them if it needs known
values.
