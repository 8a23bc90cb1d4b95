r77: release 1.6
================

r77 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
``bb47ae2``, standing beside the locked files so that the lock check ran,
with ``build/`` linked to a folder of its own. It built the layout from the
RTL, wrote and read back the hand-off, ran both sign-off configurations
side by side with the release bars, and then the project's checks. It took
93 min 3 s, of which sign-off took about 28 min with both configurations side by side
on 7 threads each. The extra DRC run r79 went on beside it on 2 threads.

The layout is new. Its final DEF is byte-equal to that of r76, the run
that recorded sign-off's figures, on which r78 measured the weak clock
driver case of the views and r79 ran the kit's extra DRC rules.

Verdicts
--------

Both configurations passed with the release bars, each with 30 checks
passed, the lock checked, the record compared and nothing pending.

::

    bsync: PASS  slack        39 of 39 items passed, 532 s
    bsync: PASS  drc          3 of 3 items passed, 914 s
    bsync: PASS  ir           2 of 2 items passed, 1009 s
    bsync: PASS  rtl          7 of 7 items passed, 1638 s
    bsync: PASS  record       19 of 19 items passed, 0 s
    bsync: SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    bsync_142: PASS  slack        39 of 39 items passed, 637 s
    bsync_142: PASS  rtl          7 of 7 items passed, 1666 s
    bsync_142: PASS  record       19 of 19 items passed, 0 s
    bsync_142: SIGNOFF PASS bsync_142: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

Every project check passed, so ``make signoff`` ended with exit 0.

::

    handoff_views: slow bound holds over 16 readings
    handoff_views: fast bound holds over 16 readings
    test-handoff-checks: PASS, every read-back refused its broken input
    lef_pins: 367 pins, 0 differ in name, direction, use, shape or outline, 362 differ in antenna figures only
    final_checks: slow passed
    final_checks: typ passed
    final_checks: fast passed
    check_floorplan: 125 passed, 0 failed
    test-clock-report: PASS, the tight skew, insertion and SRAM lead failed as they must
    scan_shift: PASS, the cut copy failed on chain 3 as it must (135 s)
    (make xcheck) 3 passed, 0 failed
    formal: 10 passed, 0 failed
    (make equiv-release) Verdict: EQUIVALENT (exit 0)
    test-equiv-release: PASS, the swapped copy is found different
    list_spares: 44 islands, 675 cells, 0 used, 0 failures
    survivors: PASS, the bench fails on every mutant
    droop: PASS slow_1p08V_125C (setup) 38.5 mV in c02r07 against its bound of 108.0 mV (69.5 mV to spare, SRAMs 29% of it), 0 of 126 regions over in the worse scenario
    droop: PASS fast_1p32V_m40C (hold) 100.0 mV in c11r05 against its bound of 127.8 mV (27.8 mV to spare, SRAMs 0% of it), 0 of 126 regions over in the worse scenario
    test-droop: PASS, all six bad inputs failed as they must
    correlation: PASS the flow reads at most +0.005 ns more slack than sign-off on 110 paths (tolerance 0.010 ns)
    test-timing-correlation: PASS, parasitics with less capacitance failed as they must
    antenna_markers: PASS 0 markers over 31 rule categories in build/flow/antenna/final.lyrdb
    test-antenna-strict: PASS, the inverter with the long Metal1 input is marked
    em_check: PASS, worst ratio 0.754 at Metal1 cell pin, minimum 0.16 um VSS (895.82, 823.85)
    test-em-check: PASS, both bad inputs failed as they must
    stage_power: final total 86.687 mW internal 63.264 switching 23.401 leakage 0.0220
    stage_power: final total 77.051 mW internal 56.231 switching 20.797 leakage 0.0220
    power-grade: PASS 77.05 mW at 7.04 ns against 84.6 mW
    test-power-grade: PASS, the low limit and the cut log failed as they must
    mtbf: PASS every synchronizer and the block over 1e+05 years at 2 corners and 2 grades
    test-mtbf: PASS, all five bad inputs failed as they must

The project's own power script on the final layout (``make power-stage``
and ``make power-grade``, OpenROAD on the gate-level workload) gave
86.69 mW at 6.25 ns and 77.05 mW at 7.04 ns, against sign-off's 86.19 and 76.61 mW. The clock report read a
mean ``clk_core`` insertion of 1.482 ns and a skew of 0.249 ns at the slow
corner (1.487 and 0.244 ns on r51), within its targets of 1.5 and 0.30 ns.
The 7.04 ns timing of ``make handoff`` gave setup +1.274 ns and hold
+0.120 ns at the slow and fast corners.

Before and after
----------------

1.5 is r51, 1.6 is r77. Sign-off's figures except where marked.

==========================================  ==============================  ==============================
figure                                      1.5 (r51)                       1.6 (r77)
==========================================  ==============================  ==============================
setup at 6.25 ns, slow / typ / fast         +0.475 / +1.390 / +1.910 ns     +0.576 / +1.507 / +1.969 ns
setup at 7.04 ns, slow / typ / fast         +1.265 / +2.180 / +2.700 ns     +1.366 / +2.296 / +2.759 ns
hold, slow / typ / fast, func and shift     +0.465 / +0.272 / +0.170 ns     +0.376 / +0.217 / +0.129 ns
shift mode setup, slow                      +25.99 ns                       +26.13 ns
power at 160 / 142 MHz                      86.93 / 77.26 mW                86.19 / 76.61 mW
cells placed / hold cells among them        73,251 / 5,337                  69,117 / 833
ECO: hold cells added, nets routed again    about 1,900, 4,443              9, 91 and 238 from parts
utilization, final                          65.1%                           63.3%
decap                                       441.3 pF                        445.3 pF
static drop at 160 / 142 MHz                0.19% / 0.17%                   0.22% / 0.19%
clk_core insertion, skew (sign-off, slow)   1.435 ns, 0.226 ns              1.437 ns, 0.236 ns
droop, slow, worst (gates open)             42.7 of 92.1 mV (c02r07)        38.5 of 108.0 mV (c02r07)
droop, fast, workload average               108.5 of 156.6 mV (c02r07)      95.4 of 125.2 mV (c02r07)
droop, fast, gates open                     114.5 of 159.2 mV (c11r05)      100.0 of 127.8 mV (c11r05)
hold the droop needs, fast                  0.113 ns                        0.096 ns (r76's files)
synchronizers, all, slow at 6.25 ns         2.6 million years (r51 files)   21 million years
NCO loop / moving sums (flow's timer)       +0.513 / +0.969 ns              +0.531 / +0.795 ns
views minus block, slow / fast              -0.19 to -0.01 / -0.09 to       -0.19 to -0.01 / -0.09 to
(data and scan ports, 16 readings)          -0.01 ns                        -0.01 ns
flow against sign-off, most optimistic      +0.008 ns                       +0.005 ns
grid current density, share of limit        0.821 (cell pin)                0.754 (cell pin)
kit's extra DRC rules                       no marker (r49)                 no marker (r79)
==========================================  ==============================  ==============================

Sign-off's shift-mode hold at the fast corner is +0.1293 ns, equal to the
functional one. The droop estimate's hold bound takes the functional
figure, so the two give the same verdict.

Hand-off
--------

``runs/handoff_manifest_1_6.csv`` lists the files of r77's hand-off
folder and marks each against 1.5's manifest. All 18 changed, as the layout is new. The LEF's 367
pins equal 1.4's in name, direction, use, shape and place, and 362 of them
differ in antenna figures, which follow the new wiring. The supply pins are
the same 14 TopMetal1 straps of each net.

Not run or not judged
---------------------

* The kit's density rules: the block has no fill.
* The kit's extra DRC rules: a release leaves them out; they ran in r79 on
  r76's files, whose DEF equals r77's.
* The weak clock driver case of the views is not part of ``make handoff``;
  r78 measured it on r76's views.
* Sign-off's rtl check leaves 450 of 23,821 compare points to random cycles
  in both configurations.
* The global routes' calibration (``make rc-check``) is a measurement of a
  named run and not part of ``make signoff``; on r76, whose global routes
  r77 rebuilds, it misses its spread aim (run record r52).
