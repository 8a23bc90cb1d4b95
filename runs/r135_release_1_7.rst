r135: release 1.7
=================

r135 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
``3364082``, standing beside the locked files so that the lock check ran,
with ``build/`` linked to a folder of its own. It built the layout from the
RTL, wrote and read back the hand-off, ran both sign-off configurations
side by side with the release bars, and then the project's checks. It took
123 min 50 s. The extra DRC run r131 had gone on beside the first release run.

Two release runs before it built the same layout and gave ``SIGNOFF PASS``
on both configurations, 30 passed each, but failed project checks.

* r130, on ``313219c``: ``make spares`` stopped in its script::

      File "scripts/list_spares.py", line 45, in main
          masters, _ = read_lefs(args.lef or KIT_LEFS)
      ValueError: too many values to unpack (expected 2)

  The floorplan check's LEF reader had come to return the rows' site as a
  third value for 1.7, and the spare list, which shares it, was not changed
  with it. ``4a780e3`` mends that line.
* r130 and r134 (on ``4a780e3``): ``make equiv-units`` proved 8 units and
  failed 6 (``burst_ctrl``, ``cdc_fifo``, ``cfg_regs``, ``mac_if``, ``nco``,
  ``seeds``), and ``make test-equiv-units`` did not find its changed seeds
  unit different at ``eq_seed_data``. The proof starts from reset with the
  clock gates read as enables; a register that lost its own enable takes
  new data where the gate opens during reset, which the asynchronous reset
  holds off in the circuit but the proof compares. The unit proofs were
  written while the RTL still equalled 1.6's and had not been run on the
  changed units before. From ``3364082`` those six units rest on the
  lockstep, the proof covers the eight others (the report queue among
  them), and its changed copy is ``derot`` with a wrong arctangent. r134
  was stopped in its last checks once this was known.

The layout is r128's: the final DEF is byte-equal to that of r128, the
layout on which sign-off's partial runs recorded ``runs/signoff.csv``.

Verdicts
--------

Both configurations passed with the release bars, each with 30 checks
passed, the lock checked, the record compared and nothing pending.

::

    bsync: PASS drc 3 of 3 items passed, 770 s
    bsync: PASS slack 39 of 39 items passed, 886 s
    bsync: PASS ir 2 of 2 items passed, 1108 s
    bsync: PASS rtl 7 of 7 items passed, 1275 s
    bsync: PASS record 19 of 19 items passed, 0 s
    bsync: SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    bsync_142: PASS slack 39 of 39 items passed, 444 s
    bsync_142: PASS drc 3 of 3 items passed, 942 s
    bsync_142: PASS ir 2 of 2 items passed, 1149 s
    bsync_142: PASS rtl 7 of 7 items passed, 1179 s
    bsync_142: PASS record 19 of 19 items passed, 0 s
    bsync_142: SIGNOFF PASS bsync_142: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

Every project check passed, and the log holds no error of make. The shell
that was to print the exit status had been stopped by a command of ours
aimed at r134's run, so the status is read from the log: the recipe ends
with the status of its checks, and no check or make step failed.

::

    handoff_views: slow bound holds over 16 readings
    handoff_views: fast bound holds over 16 readings
    lef_pins: 367 pins, 0 differ in name, direction, use, shape or outline, 308 differ in antenna figures only
    final_checks: slow passed
    final_checks: typ passed
    final_checks: fast passed
    check_floorplan: 136 passed, 0 failed
    test-clock-report: PASS, the tight skew, insertion and SRAM lead failed as they must
    test-final-checks: PASS, a bound that the layout breaks failed as it must
    test-handoff-checks: PASS, every read-back refused its broken input
    scan_shift: PASS, the cut copy failed on chain 3 as it must (132 s)
    formal: 10 passed, 0 failed
    lockstep: 58 passed, 0 failed
    test-lockstep: PASS, the changed copy fails at eq_seed_data
    lockstep: 3 passed, 0 failed
    test-lockstep-rules: PASS, each rule passes the working copy and refuses its changed copy
    equiv-units: 8 passed, 0 failed
    test-equiv-units: PASS, the changed derot differs at fft_i
    test-equiv-cordic: PASS, cordic_no_restart refuted in 2 s, cordic_no_restart_ports refuted in 2 s
    test-area-audit: PASS, a report without a cell of the netlist failed
    test-manifest: PASS, a folder outside the checkout was refused
    list_spares: 44 islands, 675 cells, 0 used, 0 failures
    survivors: PASS, the bench fails on every mutant
    droop: PASS slow_1p08V_125C (setup) 39.6 mV in c02r06 against its bound of 104.7 mV (65.1 mV to spare, SRAMs 24% of it), 0 of 126 regions over in the worse scenario, 7.3 s
    droop: PASS fast_1p32V_m40C (hold) 101.9 mV in c02r06 against its bound of 124.8 mV (22.9 mV to spare, SRAMs 22% of it), 0 of 126 regions over in the worse scenario, 7.3 s
    droop: PASS at both corners
    test-droop: PASS, all six bad inputs failed as they must
    correlation: PASS the flow reads at most +0.007 ns more slack than sign-off on 110 paths (tolerance 0.010 ns)
    test-timing-correlation: PASS, parasitics with less capacitance failed as they must
    antenna_markers: PASS 0 markers over 31 rule categories in build/flow/antenna/final.lyrdb
    test-antenna-strict: PASS, the inverter with the long Metal1 input is marked
    em_check: PASS, worst ratio 0.719 at Metal1 cell pin, minimum 0.16 um VSS (590.95, 1013.42)
    test-em-check: PASS, both bad inputs failed as they must
    stage_power: final gate activity, 59291 pins and ports annotated
    stage_power: final total 87.301 mW internal 63.869 switching 23.411 leakage 0.0205
    stage_power: final total 77.591 mW internal 56.767 switching 20.803 leakage 0.0205
    power-grade: PASS 77.59 mW at 7.04 ns against 84.6 mW
    test-power-grade: PASS, the low limit and the cut log failed as they must
    mtbf: PASS every synchronizer and the block over 1e+05 years at 2 corners and 2 grades
    test-mtbf: PASS, all five bad inputs failed as they must
    3 passed, 0 failed

Before and after
----------------

1.6 is r77, 1.7 is r135. Sign-off's figures except where marked.

==========================================  ==============================  ==============================
figure                                      1.6 (r77)                       1.7 (r135)
==========================================  ==============================  ==============================
standard cells synthesized (area audit)     841,850 um2                     747,332 um2
die / core                                  1,988.64 x 1,243.62 /           1,938.24 x 1,213.38 /
                                            1,927.20 x 1,213.38 um          1,876.80 x 1,183.14 um
utilization, start / final                  53.6% / 63.3%                   53.5% / 62.8%
setup at 6.25 ns, slow / typ / fast         +0.576 / +1.507 / +1.969 ns     +0.568 / +1.532 / +2.008 ns
setup at 7.04 ns, slow / typ / fast         +1.366 / +2.296 / +2.759 ns     +1.358 / +2.322 / +2.798 ns
hold, slow / typ / fast, func and shift     +0.376 / +0.217 / +0.129 ns     +0.356 / +0.238 / +0.134 ns
shift mode setup, slow                      +26.13 ns                       +26.15 ns
power at 160 / 142 MHz                      86.19 / 76.61 mW                86.82 / 77.17 mW
cells placed without decap and fill         69,117                          60,260
hold cells (tree, global route, ECO)        833 (654, 170, 9)               1,142 (837, 301, 4)
spare cells                                 675                             675
ECO: cells, nets routed again               9 hold, 28 resized; 91 and      4 hold, 640 buffers, 251
                                            238 from parts                  resized; 2,455 and 211 from
                                                                            parts
static drop at 160 / 142 MHz                0.22% / 0.19%                   0.27% / 0.24%
clk_core insertion, skew, slow (clock       1.482, 0.249 ns                 1.482, 0.293 ns
report)
clk_core mean insertion (sign-off)          1.437 ns                        1.446 ns
droop, slow, worst (gates open)             38.5 of 108.0 mV (c02r07)       39.6 of 104.7 mV (c02r06)
droop, fast, workload average               95.4 of 125.2 mV (c02r07)       101.7 of 124.8 mV (c02r06)
droop, fast, gates open                     100.0 of 127.8 mV (c11r05)      101.9 of 124.8 mV (c02r06)
hold the droop needs, fast                  0.096 ns                        0.106 ns (r128's files)
synchronizers, all, slow at 6.25 ns         21 million years                13 million years
NCO loop / moving sums (flow's timer)       +0.531 / +0.795 ns              +0.727 / +0.962 ns
views minus block, slow / fast              -0.19 to -0.01 / -0.09 to       -0.19 to -0.01 / -0.09 to
(data and scan ports, 16 readings)          -0.01 ns                        -0.01 ns
flow against sign-off, most optimistic      +0.005 ns                       +0.007 ns
grid current density, share of limit        0.754 (cell pin)                0.719 (cell pin)
coverage / mutants                          99.5%, 95.3% / 28 of 30, 19     99.5%, 98.8% / 27 of 30, 18
                                            of 20                           of 20
kit's extra DRC rules                       no marker (r79)                 no marker (r131)
==========================================  ==============================  ==============================
