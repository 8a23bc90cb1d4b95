r136 to r143: the 1.8 layout
=============================

Release 1.8 mends four faults of 1.7 (RTL of ``3364082``) and strengthens
the loop check, in one new layout of the 1.7 outline and pins. These runs
led from the first mended RTL to the release layout. The outline, the pins,
the power grid and the floorplan settings are 1.7's throughout.

The mends
---------

* Window after a miss (``dba75a0``): the NCO counts the entry that a miss
  removes in the burst-end cycle as free, and burst control keeps a mark
  from a burst end so that a late arm still takes the start handed on.
  The bench cases ``miss_wait`` and ``miss_wait_l16`` fail on ``3364082``
  (the third burst is confirmed with its tag on ``fft_sof``) and pass.
* Resets (``eb09803`` to ``e0f6deb``): each domain's reset reaches the
  other domain's north logic through a synchronizer that samples it as
  data; the logic ahead of the SRAMs is reset on ``clk_core``'s second edge
  and the context and seed SRAMs are held from the first (``reset_edge``);
  the FIFO words have no reset; ``mac_in_ready``, the south port and the
  port hold act at once; a counter clear is still cut within its write
  cycle, through one flop. ``make test-reset-edges`` fails on
  ``3364082`` (42 of 52 checks, every case) and passes (52 of 52).

What the runs found
-------------------

r136 was the first layout of the mended RTL (``3b74951``), with sign-off's
timing, crossing and structure checks alone. Everything passed. The core
reset's new path into ``mac_in_ready`` became the worst setup path of the
block, within the one-period bound of the clock crossings less the port's
5 ns budget::

    pass output_setup/func/slow_1p08V_125C: 0.32627 ns (at least 0), u_core_reset_sync.sync_q$_DFF_PN0_/Q to mac_in_ready
    pass setup/func/slow_1p08V_125C: 0.47917 ns (at least 0), eq_seed_ready to u_seeds.u_out_gate.u_icg/GATE
    pass hold/func/fast_1p32V_m40C: 0.12666 ns (at least 0), u_corr.dl1_q[8]$_DFF_PP0_/Q to u_corr.u_dl2.u_mem/A_DIN[8]

r137 was ``make mtbf`` on r136's layout, with the single flops that sample
a reset listed as samplers. The first edge copy (a flop beside the core
synchronizer, driving the clear of the logic ahead of the SRAMs directly)
and the two counter clears failed the block's figure of 100,000 years at
the slow corner:

===========================  ==================  ================  ==================
sampler                      t_r, slow 6.25 ns   MTBF, years       on the release
===========================  ==================  ================  ==================
edge copy (first version)    0.688 ns            2.0e-3            replaced
``drops_clear_q``            1.680 ns            2.2e+1            3.815 ns, 1.1e+10
``missed_clear_q``           1.127 ns            1.2e-1            4.367 ns, 1.9e+12
``core_seen_q``              3.340 ns            2.0e+8            3.090 ns, 1.9e+7
===========================  ==================  ================  ==================

The counters now take the clear last in their logic (``11efbd3``), and the
edge copy became ``reset_edge``: a first flop holds the SRAMs only, a second
resets the logic.

r138, on ``11efbd3``, was the first run of ``make reset-order``. On an edge
where the SRAM hold's sampler misses the reset, no register cleared at once
may yet have changed what the logic ahead of the SRAMs loads. With the
sampler on the buffered reset net this did not hold::

    reset_order: slow: reset at seen_q/D 3.973 ns (latest), first change at u_burst_ctrl.fest_q[2]$_DFF_PP0_/D 3.884 ns (earliest), clock skew 0.151 ns, lead -0.241 ns, margin 0.100 ns

From ``848d5c0`` the sampler takes the synchronizer's second stage ahead of
the tree, and the lead was +1.047 ns slow and +0.410 ns fast (r139).

r139 (``848d5c0``) was the first whole ``make signoff``. It stopped in the
hand-off. The view writer gave ``mac_in_ready`` arcs on both clocks, which
the view bound refuses; the view session now cuts the core reset's arc,
since the chip takes that drop as asynchronous. The bounded views then read
up to 0.29 ns more pessimistic than the block at ``clk_fab`` ports, over
the 0.20 ns bound. The cause was ``clk_fab``'s root buffer, which the tree
builder had put 608 um from the port:

===========================  ===========  ===========  ===========
``clk_fab``                  1.7 (r135)   r139         r140
===========================  ===========  ===========  ===========
root to port                 85 um        608 um       beside it
edge at the port             0.064 ns     0.162 ns     0.045 ns
mean arrival, slow           0.924 ns     1.171 ns     1.047 ns
views, slow, propagated      -0.19 ns     -0.30 ns     -0.17 ns
===========================  ===========  ===========  ===========

The flow now moves a root more than 50 um from its port beside it
(``59ae28c``).

r140 (``59ae28c``) stopped in sign-off's ``rtl`` check, which could not map
the FIFO words (``$mem_v2``): without a reset they were read as a memory.
CI on the same commit failed on the mutants (25 of 30 caught, 85% needed),
since the prover could not model that memory and tried no survivor. The
words are registers of their own from ``e0f6deb``; sign-off's mutants then
caught 26 of 30 with one more proved equivalent, and 18 of 20.

r141 took five placement draws of ``e0f6deb``, since the ``clk_core`` tree
missed 1.5 ns with draw 2 (clock report, slow):

======  =============  ===========  =====================
draw    mean           skew         flow setup, clk_core
======  =============  ===========  =====================
1       1.620 ns       0.223 ns     +0.339 ns
2       1.628 ns       0.272 ns     +0.365 ns
3       1.537 ns       0.335 ns     +0.281 ns
4       1.493 ns       0.281 ns     +0.290 ns
5       1.523 ns       0.278 ns     +0.299 ns
======  =============  ===========  =====================

Draw 4 alone meets 1.5 ns and 0.30 ns, and it repeats at 8 threads as at
3 (``1e78b03``).

r142 was ``make signoff SIGNOFF_ARGS=--record`` on ``1e78b03`` in the
working tree: ``SIGNOFF PASS`` on ``bsync`` and ``bsync_142``, 29 passed
each, whose figures are the record of the release. On this layout the SRAM
hold's sampler has 2.469 ns to settle at the slow corner and 6.25 ns, to the
context SRAM's enable, and misses the figure::

    mtbf: u_core_reset_edge.seen_q  reset  slow  6.25  clk_core  160.0  1  2.469  106.6  6.42e-11  3.5e+4
    mtbf: FAIL u_core_reset_edge.seen_q at slow 6.25 ns: MTBF 3.5e+4 years, under 1e+05 years

r143 tried the single-port SRAMs' clocks two levels up instead of four, in a
clean clone. The sampler then had 2.812 ns and ``make mtbf`` passed, but
sign-off's hold at the fast corner fell to +0.097 ns (the delay line's
write data), under the 0.106 ns that the droop needed on the 1.7 layout,
and the mean insertion rose to 1.499 ns. It was not taken, and the miss stays listed.

Release layout against 1.7
--------------------------

Sign-off figures of r142, equal to those of the release run; 1.7's from
r135.

==========================================  ================  ================
figure                                      1.7 (r135)        1.8 (r142)
==========================================  ================  ================
setup, slow, 6.25 ns (worst path)           +0.568 ns         +0.225 ns (core
                                                              reset to
                                                              ``mac_in_ready``)
setup, slow, 6.25 ns, register paths        +0.568 ns         +0.477 ns
setup, slow, 7.04 ns                        +1.358 ns         +1.015 ns
hold, fast, both modes                      +0.134 ns         +0.128 ns
power, 160 / 142 MHz                        86.82 / 77.17 mW  87.08 / 77.40 mW
synthesized cell area                       747,332 um2       755,485 um2
cells placed, utilization                   60,260, 62.8%     60,205, 63.1%
clk_core insertion, skew (clock report)     1.482, 0.293 ns   1.493, 0.281 ns
static IR drop, 160 MHz                     0.27%             0.18%
coverage, lines / branches                  99.5% / 98.8%     99.5% / 99.0%
mutants, all / control                      27 of 30, 18/20   26 of 30, 18/20
==========================================  ================  ================

Lockstep
--------

``make lockstep`` against release 1.6 on the mended RTL: with all 58 runs,
24 passed and 34 differed, every difference in a run with a reset that met
traffic (``reset_core``, the 16 random runs and the 16 sweeps). Without the
random resets the 16 random runs still differed, at ``eq_seed_valid``: the
random traffic meets a miss behind a waiting burst within 3,056 cycles,
where release 1.6 arms a cycle later and opens the window 13 samples late.
With release 1.6 taking the window mend (``window_after_miss.patch``) and
the runs whose resets meet traffic left out, all 40 runs passed.

Not run or not met
------------------

* ``make mtbf``: the SRAM hold's sampler misses the figure at the slow
  corner and 6.25 ns (3.5e+4 years; 1.5e+7 at 7.04 ns). Listed.
* The lockstep no longer covers resets that meet traffic.
* With ``clk_core`` stopped through a core reset the logic ahead of the
  SRAMs is not cleared; the bench's stopped-clock pulses do not show it.
