r148: release 1.8
=================

r148 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
``e122f97``, standing beside the locked files so that the lock check ran,
with ``build/`` linked to a folder of its own. It built the layout from the
RTL (synthesis through the ECO), wrote and read back the hand-off, ran both
sign-off configurations side by side with the release bars, and then the
project's checks. It took 116 min 37 s and ended with exit status 2, since one project check failed (below).

The layout is r147's: the final DEF is byte for byte the one on which r147
recorded ``runs/signoff.csv`` (``make signoff SIGNOFF_ARGS=--record`` in the
working tree at ``af9341b``). Its ECO gave seed banks 0 and 2 a clock
buffer beside their pins (230 to 137 ps of slew at the slow corner) and held
the SRAM hold's sampler's paths to 3.0 ns of resolution, with a buffer
behind the gate that fans out to the five SRAM enables and two cells sized.
The release candidate before it, ``2251605`` (r144), signed off both grades
on the layout without these two repairs and failed the final checks'
clock pin slew, the failure rate check and, on lists mended since, the
lockstep.

Verdicts
--------

Both configurations passed with the release bars, each with 30 checks
passed, the lock checked, the record compared and nothing pending.

::

    bsync: PASS  lock         3 of 3 items passed, 0 s
    bsync: PASS  power        4 of 4 items passed, 634 s
    bsync: PASS  slack        39 of 39 items passed, 635 s
    bsync: PASS  lvs          12 of 12 items passed, 766 s
    bsync: PASS  clocks       16 of 16 items passed, 770 s
    bsync: PASS  drc          3 of 3 items passed, 887 s
    bsync: PASS  ir           2 of 2 items passed, 941 s
    bsync: PASS  record       19 of 19 items passed, 0 s
    bsync: SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    bsync_142: PASS  lock         3 of 3 items passed, 0 s
    bsync_142: PASS  slack        39 of 39 items passed, 429 s
    bsync_142: PASS  clocks       16 of 16 items passed, 694 s
    bsync_142: PASS  power        4 of 4 items passed, 757 s
    bsync_142: PASS  drc          3 of 3 items passed, 839 s
    bsync_142: PASS  lvs          12 of 12 items passed, 914 s
    bsync_142: PASS  ir           2 of 2 items passed, 919 s
    bsync_142: PASS  record       19 of 19 items passed, 0 s
    bsync_142: SIGNOFF PASS bsync_142: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures by sign-off (160 MHz unless named): setup at the slow corner
+0.225 ns on the core reset's path into ``mac_in_ready`` and +0.479 ns on
register paths (typical +0.620 ns, fast +0.835 ns; 142 MHz +1.015 ns);
hold +0.343 / +0.218 / +0.127 ns at the slow, typical and fast corners, in
both modes; shift mode +25.95 ns; power 87.10 mW (142 MHz 77.41 mW); static
drop 0.18% (142 MHz 0.16%); coverage 99.5% of lines and 99.0% of branches;
mutants 26 of 30 and 18 of 20.

Project checks
--------------

Every project check but the timing correlation passed, in this order:

* ``make checks``: final checks at the slow, typical and fast corners
  (clk_core mean insertion 1.492 ns and skew 0.284 ns at the slow corner;
  largest clock pin slew 137, 91 and 64 ps; loops: NCO phase +0.632 ns,
  sums +0.805 ns at worst; utilization 62.9%) and the floorplan check (136
  passed); ``make test-clock-report``, ``test-final-checks``,
  ``test-loop-checks`` and ``test-handoff-checks`` saw their bad inputs fail.
* ``make scan-shift`` on the final netlist, its cut copy failing on chain 3;
  ``make xcheck``; ``make formal`` 10 of 10.
* ``make lockstep`` 38 of 38 against 1.6; ``test-lockstep`` and
  ``test-lockstep-rules`` saw their changed copies fail.
* ``make equiv-units`` 6 of 6, ``equiv-cordic`` proved in 24 s, each test
  refuting its changed copy; ``make area-audit`` (755,485 um2) and its
  test; ``make test-manifest``; ``make spares`` (44 islands, 675 cells, 0
  used); the north unit bench on three seeds and ``survivors``.
* ``make droop``: slow corner 37.1 of 47.1 mV (c02r06), fast corner 97.5
  of 124.1 mV (c06r06); ``test-droop`` six bad inputs failed.
* ``make antenna-strict`` 0 markers; ``make em-check`` worst ratio 0.801;
  each with its test.
* ``make power-stage`` and ``make power-grade``: 77.86 mW at 7.04 ns
  against 84.6 mW, with its test.
* ``make mtbf``: every synchronizer and the block over 100,000 years at
  both corners and grades, the block 4.2e+6 years at the slow corner and
  6.25 ns (the SRAM hold's sampler 3.020 ns, 6.2e+6 years), 1.9e+7 at
  7.04 ns, 6.2e+49 at the fast corner; ``test-mtbf`` five bad inputs failed.
* ``make reset-order``: lead +1.246 ns slow, +0.489 ns fast (margin
  0.100 ns); ``test-reset-order`` saw the slow sampler fail.

Failed project checks
---------------------

* ``make timing-correlation``: the flow's timer reads 0.011 ns more slack
  than sign-off on the context SRAM's read path
  (``u_ctx.u_ctx.u_mem/A_DOUT[31]`` to ``u_ctx.dout_q[31]``), over the
  tolerance of 0.010 ns, on 112 paths compared. The two extractions differ
  there by +0.029 ns, against -0.018 ns from the cells' Liberty. The same
  figure stood on r142's and r146's layouts.

  ::

    correlation: FAIL slow sram_read_ctx: the flow reads 0.011 ns more slack than sign-off (u_ctx.u_ctx.u_mem/A_DOUT[31] -> u_ctx.dout_q[31]$_DFF_PP0_/D)
    correlation: FAIL the flow reads at most +0.011 ns more slack than sign-off on 112 paths (tolerance 0.010 ns)

* ``make test-timing-correlation`` did not run, since it starts from the
  correlation that failed; it counts as failed.

Hand-off
--------

``make handoff`` wrote every view afresh and read each back. The LEF's 365
port bits and outline equal 1.7's (``flow/pins_release_1_7.csv``). The
timing views bound the flat block within -0.163 to -0.010 ns at the slow
corner and -0.082 to -0.010 ns at the fast one. ``runs/handoff_manifest_1_8.csv``
lists the 18 files against 1.7's.
