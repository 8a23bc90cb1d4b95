r51: release 1.5
================

r51 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
``eb42cdb``, standing beside the locked files so that the lock check ran,
with ``build/`` linked to a folder of its own. It built the layout from the
RTL, wrote and read back the hand-off, ran both sign-off configurations
side by side with the release bars, and then the project's checks. It took
71 min 57 s, of which sign-off took about 21 min with both configurations
side by side on 7 threads each.

The layout is new. Its final DEF is byte-equal to that of r48, the first
layout of the 1.5 flow, on which r49 ran the kit's extra DRC rules and r50
recorded sign-off's figures.

Verdicts
--------

Both configurations passed with the release bars, each with 30 checks
passed, the lock checked, the record compared and nothing pending.

::

    bsync: PASS  slack        39 of 39 items passed, 365 s
    bsync: PASS  ir           2 of 2 items passed, 868 s
    bsync: PASS  rtl          7 of 7 items passed, 1196 s
    bsync: PASS  record       19 of 19 items passed, 0 s
    bsync: SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    bsync_142: PASS  ir           2 of 2 items passed, 807 s
    bsync_142: PASS  rtl          7 of 7 items passed, 1192 s
    bsync_142: PASS  record       19 of 19 items passed, 0 s
    bsync_142: SIGNOFF PASS bsync_142: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

Every project check passed, so ``make signoff`` ended with exit 0.

::

    handoff_views: slow bound holds over 16 readings
    handoff_views: fast bound holds over 16 readings
    test-handoff-checks: PASS, every read-back refused its broken input
    lef_pins: 367 pins, 0 differ in name, direction, use, shape or outline, 363 differ in antenna figures only
    final_checks: slow passed
    final_checks: typ passed
    final_checks: fast passed
    check_floorplan: 125 passed, 0 failed
    test-clock-report: PASS, the tight skew, insertion and SRAM lead failed as they must
    scan_shift: PASS, the cut copy failed on chain 3 as it must (92 s)
    (make xcheck) 3 passed, 0 failed
    formal: 10 passed, 0 failed
    (make equiv-release) Verdict: EQUIVALENT (exit 0)
    test-equiv-release: PASS, the swapped copy is found different
    list_spares: 44 islands, 675 cells, 0 used, 0 failures
    survivors: PASS, the bench fails on every mutant
    droop: PASS slow_1p08V_125C (setup) 42.7 mV in c02r07 against its bound of 92.1 mV (49.4 mV to spare, SRAMs 26% of it), 0 of 126 regions over in the worse scenario
    droop: PASS fast_1p32V_m40C (hold) 114.5 mV in c11r05 against its bound of 159.2 mV (44.7 mV to spare, SRAMs 0% of it), 0 of 126 regions over in the worse scenario
    test-droop: PASS, all six bad inputs failed as they must
    correlation: PASS the flow reads at most +0.008 ns more slack than sign-off on 110 paths (tolerance 0.010 ns)
    test-timing-correlation: PASS, parasitics with less capacitance failed as they must
    antenna_markers: PASS 0 markers over 31 rule categories in build/flow/antenna/final.lyrdb
    test-antenna-strict: PASS, the inverter with the long Metal1 input is marked
    em_check: PASS, worst ratio 0.821 at Metal1 cell pin, minimum 0.16 um VSS (910.35, 801.54)
    test-em-check: PASS, both bad inputs failed as they must
    stage_power: final total 87.418 mW internal 63.843 switching 23.552 leakage 0.0225
    stage_power: final total 77.699 mW internal 56.745 switching 20.932 leakage 0.0225
    power-grade: PASS 77.70 mW at 7.04 ns against 84.6 mW
    test-power-grade: PASS, the low limit and the cut log failed as they must

The project's own power script on the final layout (``make power-stage``
and ``make power-grade``, OpenROAD on the gate-level workload) gave
87.42 mW at 6.25 ns and 77.70 mW at 7.04 ns, against sign-off's 86.93 and
77.26 mW. The clock report read a mean ``clk_core`` insertion of 1.487 ns and a skew
of 0.244 ns at the slow corner (1.495 and 0.248 ns on r44), within its
targets of 1.5 and 0.30 ns. The 7.04 ns timing of ``make handoff`` gave
setup +1.161 ns and hold +0.165 ns at the slow and fast corners.

Before and after
----------------

1.4.1 is r44, 1.5 is r51. Sign-off's figures except where marked.

==========================================  ==============================  ==============================
figure                                      1.4.1 (r44)                     1.5 (r51)
==========================================  ==============================  ==============================
setup at 6.25 ns, slow / typ / fast         +0.568 / +1.470 / +1.943 ns     +0.475 / +1.390 / +1.910 ns
setup at 7.04 ns, slow / typ / fast         +1.358 / +2.260 / +2.734 ns     +1.265 / +2.180 / +2.700 ns
hold, slow / typ / fast, func and shift     +0.281 / +0.164 / +0.084 ns     +0.465 / +0.272 / +0.170 ns
shift mode setup, slow                      +26.20 ns                       +25.99 ns
power at 160 / 142 MHz                      86.13 / 76.56 mW                86.93 / 77.26 mW
cells placed / hold cells among them        68,154 / 311                    73,251 / 5,337
utilization, final                          63.2%                           65.1%
decap                                       444.9 pF                        441.3 pF
static drop at 160 / 142 MHz                0.26% / 0.23%                   0.19% / 0.17%
clk_core insertion, skew (sign-off, slow)   1.441 ns, 0.242 ns              1.435 ns, 0.226 ns
droop, slow, worst (gates open)             51.2 of 104.3 mV (c02r07)       42.7 of 92.1 mV (c02r07)
droop, fast, workload average               132.5 of 83.7 mV (c02r07),      108.5 of 156.6 mV (c02r07),
                                            7 regions over                  none over
droop, fast, gates open                     140.6 of 87.7 mV (c11r05),      114.5 of 159.2 mV (c11r05),
                                            36 regions over, fails          none over
NCO loop / moving sums (flow's timer)       +0.491 / +0.830 ns              +0.513 / +0.969 ns
views minus block, slow / fast              -0.19 to -0.01 / -0.10 to       -0.19 to -0.01 / -0.09 to
(data and scan ports, 16 readings)          -0.01 ns                        -0.01 ns
flow against sign-off, most optimistic      +0.005 ns (final_rc)            +0.008 ns (ECO's SPEF)
grid current density, share of limit        0.811 (cell pin), stacks        0.821 (cell pin), Via1 0.083,
                                            0.074                           Via2 to Via4 0.042
kit's extra DRC rules                       no marker (r42, r43)            no marker (r49)
==========================================  ==============================  ==============================

Sign-off's shift-mode hold at the fast corner is +0.1704 ns against the
functional +0.1703 ns. The droop estimate's hold bound takes the
functional figure, so the two give the same verdict.

Hand-off
--------

``runs/handoff_manifest_1_5.csv`` lists the 18 files of r51's hand-off
folder and marks each against 1.4.1's manifest. All 18 changed. The LEF's
367 pins equal 1.4's in name, direction, use, shape and place, and 363 of
them differ in antenna figures, which follow the new wiring. The supply
pins are the same 14 TopMetal1 straps of each net.

Not run or not judged
---------------------

* The kit's density rules: the block has no fill.
* The kit's extra DRC rules: a release leaves them out; they ran in r49 on
  r48's files, whose DEF equals r51's.
* Sign-off's rtl check leaves 452 of 23,824 compare points to random cycles in
  both configurations.
* The weak clock driver case of the views was measured once on 1.4.1 and
  not again on 1.5.
