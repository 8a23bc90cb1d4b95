r40 and r41: release 1.4
========================

Both runs were ``make signoff SIGNOFF_ARGS=--release`` on a clean clone,
standing beside the locked files so that the lock check ran, with
``build/`` linked to a folder of its own: r40 on ``fcf4729`` and r41 on
``08f1d2c``. Each built 1.4 from the RTL to GDS, wrote and read back the
hand-off, ran sign-off with the release bars and then the project's
checks. r41 took 75 min 52 s.

r40 gave ``SIGNOFF PASS`` but two of the project's checks failed on faults
of their own:

::

    scan_shift: FAIL: chain 1: net u_cfo_est.y_q[1][19] reaches 0 scan inputs after 643 flops
    formal: 9 passed, 1 failed

* The scan shift check follows a chain link through at most six buffers,
  delay cells or inverters. At 6.25 ns the Q of ``u_cfo_est.y_q[1][19]``
  reaches its next flop through seven inverters of a repair tree. The limit
  is now twelve, the check passes on r40's netlist (8 chains, 0 wrong bits)
  and still fails on its cut copy.
* The proof ``head_reset`` was refuted in frame 3. Its check module had not
  been given the two counter-clear inputs that 1.3 added to the report
  unit, so each copy of the miter had its own undriven clears. With the
  clears shared, the proof holds (41 s) and its twin ``count_reset`` is
  still refuted. Both faults had been hidden at 1.3, whose release ran the
  project's checks on the 1.2 sources.

r41 on ``08f1d2c`` built the same layout: its sign-off figures equal
r40's and the record run r39's.

Verdicts
--------

::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  bench        16 of 16 items passed, 68 s
    PASS  slack        39 of 39 items passed, 248 s
    PASS  clocks       16 of 16 items passed, 352 s
    PASS  power        4 of 4 items passed, 550 s
    PASS  drc          3 of 3 items passed, 563 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  lvs          12 of 12 items passed, 623 s
    PASS  ir           2 of 2 items passed, 694 s
    PASS  mutants      2 of 2 items passed, 862 s
    PASS  rtl          7 of 7 items passed, 1233 s
            note: not a full proof: 450 of 23821 compare points rest on 20000 random cycles
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

::

    handoff_loops: slow passed
    handoff_loops: fast passed
    grade_timing: slow clk_core 7.04 ns setup 1.206 hold 0.264 nco_phase 1.281 corr_sum_p_re 1.625 corr_sum_p_im 1.828 corr_sum_r1 1.832 corr_sum_r2 1.825
    grade_timing: fast clk_core 7.04 ns setup 2.693 hold 0.081 nco_phase 4.595 corr_sum_p_re 4.709 corr_sum_p_im 4.778 corr_sum_r1 4.799 corr_sum_r2 4.819
    lef_pins: 367 pins, 0 differ in name, direction, use, shape or outline, 352 differ in antenna figures only
    final_checks: slow passed
    final_checks: typ passed
    final_checks: fast passed
    check_floorplan: 125 passed, 0 failed
    test-clock-report: PASS, the tight skew, insertion and SRAM lead failed as they must
    test-final-checks: PASS, a bound that the layout breaks failed as it must
    test-handoff-checks: PASS, every read-back refused its broken input
    scan_shift: PASS, the cut copy failed on chain 3 as it must (102 s)
    (make xcheck) 3 passed, 0 failed
    formal: 10 passed, 0 failed
    (make equiv-release: the synthesized netlist equals that of the 1.3 sources)
    test-equiv-release: PASS, the swapped copy is found different
    list_spares: 44 islands, 675 cells, 0 used, 0 failures
    north seed 1 : 11114 passed, 0 failed
    north seed 2 : 10895 passed, 0 failed
    north seed 3 : 11257 passed, 0 failed
    survivors: PASS, the bench fails on every mutant
    droop: PASS 53.3 mV in c11r05 against its bound of 108.7 mV (55.4 mV to spare), 0 of 126 regions over in the worse scenario, 3.8 s
    test-droop: PASS, all three bad inputs failed as they must
    antenna_markers: PASS 0 markers over 31 rule categories in build/flow/antenna/final.lyrdb
    test-antenna-strict: PASS, the inverter with the long Metal1 input is marked
    em_check: PASS, worst ratio 0.811 at Metal1 cell pin, minimum 0.16 um VSS (911.32, 801.17)
    test-em-check: PASS, both bad inputs failed as they must
    stage_power: final total 86.615 mW internal 63.272 switching 23.321 leakage 0.0219
    stage_power: final total 76.987 mW internal 56.239 switching 20.726 leakage 0.0219
    power-grade: PASS 76.99 mW at 7.04 ns against 84.6 mW
    test-power-grade: PASS, the low limit and the cut log failed as they must

Before and after
----------------

1.3 is the r27 layout at 142 MHz; 1.4 is r41 at 160 MHz. Sign-off's
figures except where marked; the loops come from the hand-off's loop
reports, and the 7.04 ns timing of 1.4 from ``make handoff`` (the flow's
timer on the final extraction).

=====================================  ==========================  ==========================
figure                                 1.3 (r27, 142 MHz)          1.4 (r41, 160 MHz)
=====================================  ==========================  ==========================
clk_core period                        7.04 ns                     6.25 ns
setup, func, slow / typ / fast         +0.443 / +2.024 / +2.615    +0.568 / +1.470 / +1.943
hold, func, slow / typ / fast          +0.334 / +0.184 / +0.071    +0.281 / +0.164 / +0.084
setup, shift, slow / typ / fast        +26.19 / +26.84 / +27.21    +26.20 / +26.81 / +27.15
hold, shift, slow / typ / fast         +0.334 / +0.184 / +0.071    +0.281 / +0.164 / +0.084
1.4 layout at 7.04 ns, setup slow /                                +1.206 / +0.081
hold fast (flow's timer)
NCO loop, slow                         +0.663                      +0.491
moving sums, p_re / p_im / r1 / r2     +0.925 / +0.851 / +0.841    +0.835 / +1.038 / +1.042
                                       / +1.067                    / +1.035
SRAM reads, worst (flow's estimate)    +0.17 (r28 at 6.25 ns)      +0.560 (DL2)
SRAM writes, worst (flow's estimate)                               +0.613 (seed bank 2)
ports, in / out, worst (flow's         west +0.882, east +2.510,   west +1.494, east +2.506,
estimate; 1.3 column: r28)             south +0.589 / +0.359,      south +0.516 / +0.627,
                                       north +2.836 / +3.080,      north +3.064 / +3.429,
                                       scan +2.780 / +2.457        scan +2.845 / +2.471
clock gate enables (flow's estimate)   +0.228 (r28)                +0.558
clock insertion, clk_core, slow        1.576 ns mean               1.446 ns mean
clock skew, clk_core, slow             0.250 ns (0.197 sign-off)   0.252 ns (0.242 sign-off)
power at 160 MHz                                                   86.13 mW
power at 142 MHz                       76.55 mW                    76.99 mW (``make power-grade``)
static drop, worst rail                0.28% (3.39 mV)             0.26% (3.11 mV)
droop, worst region, against bound     47.2 of 81.3 mV             53.3 of 108.7 mV
current density, worst, of the LEF     not run                     0.81
cells synthesized / placed             56,124 / 66,687             58,080 / 68,154
cell area, utilization                 1,024,867 um2, 62.7%        1,036,607 um2, 63.2%
spare cells                            82 of 675 used              675 in 44 islands, free
clock gates / clock tree cells         82 / 2,412                  82 / 2,416
wire length / vias                     3.005 m / 480,677           2.946 m / 489,224
coverage, lines / branches             99.5% / 95.3%               99.5% / 95.3%
mutants, all / control                 28 of 30 / 19 of 20         28 of 30 / 19 of 20
=====================================  ==========================  ==========================

Hand-off
--------

``make handoff`` wrote the views of 1.4 and read each back
(``runs/handoff_manifest_1_4.csv``, from r41's folder). The LEF's 367 pins
equal 1.3's in name, direction, use, shape and outline; 352 differ in their
antenna figures only, since the wiring behind them is new. The constraints
are written at 6.25 ns (``bsync.sdc``) and at 7.04 ns
(``bsync_7p04.sdc``), and the Liberty views are timed from the 1.4 layout
at the slow and fast corners.

Not run or not judged
---------------------

* The kit's extra DRC rules and the density rules: the release leaves them
  out for a design of over 10,000 cells, and the block has no fill. They
  were not run on the 1.4 layout.
* Sign-off's rtl check leaves 450 of 23,821 compare points to 20,000
  random cycles.
* The 142 MHz power and timing are the project's own scripts on the final
  layout, not sign-off's, which reads one period.
* Hold at the fast corner is printed by the droop estimate and not judged.

The 1.3 release
---------------

Its record (r27), its ECO stage script (``flow/eco_clears.tcl``), the
mask compare (``mk/masks.mk``) and the ``[frozen]`` table of its sign-off
configuration were read at ``c4dad5e``, and nothing in 1.3 needs to
change. The mask compare's default list of held layers names Via3 and
Metal4, which 1.3 changes; the ECO stage calls it with the layers that the
plan holds (Metal1, and Via4 and above), so r27's compare was the right
one, and only the compare's own test uses that default.
