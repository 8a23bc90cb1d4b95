r21 and r22: release 1.2
========================

Release 1.2 is commit ``2df4e1c``. A clean clone of it ran ``make signoff
SIGNOFF_ARGS=--release`` on 2026-12-24 (r22, 50 min 51 s with sign-off on 8 jobs). A clean clone of
``1c03660``, whose flow, RTL and constraints are the same, had run it
first (r21, 36 min 27 s, sign-off with 8 jobs and the flow with 8 threads).
Both built the layout from synthesis to GDS, wrote and read back the
hand-off views, ran the sign-off command with the release bars and then
every project check that ``make signoff`` holds; r22 also ran the stricter
antenna deck and its test, which ``make signoff`` took on after r21. Both
built the layout of r20, the record run: every sign-off figure below is the
same in r20, r21 and r22 to the last digit. The verdict excerpts are r22's.

After r21, in its build folder: ``make layout-picture``, ``make
power-units``, ``make em-check`` and ``make test-em-check``; on its files,
``make antenna-strict`` and stage power (sections below), and sign-off's drc
check alone with the kit's extra rules (``signoff run --only drc``, its own
output folder). After r22, ``make manifest MANIFEST_RUN=r22
MANIFEST=runs/handoff_manifest_1_2.csv`` in its build folder listed the
hand-off files. r22's hand-off equals r21's file for file, but for the GDS,
whose bytes differ only in the time stamps of its library and its 509
structures.

Verdict
-------

::

    PASS  drc          3 of 3 items passed, 757 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  ir           2 of 2 items passed, 665 s
    PASS  mutants      2 of 2 items passed, 906 s
            note: survivor 15 (all): rtl/clock_gate.sv:9: u_burst_ctrl.g_queue[0].u_gate.clk stuck at 0 at pin CLK of u_seeds.u_wb_skid_gate.u_icg
            note: survivor 18 (all): rtl/egress_buffer.sv:38: 'send_index_q != 2'd0' stuck at 0, in the logic of u_mac_if.u_egress_buffer.out_valid
            note: survivor 90 (control): rtl/report.sv:148: u_report.head_q is never reset
    PASS  rtl          7 of 7 items passed, 1228 s
            note: not a full proof: 450 of 23818 compare points rest on 20000 random cycles (u_corr.e0_lo_q[10], u_corr.e0_lo_q[11], u_corr.e0_lo_q[12] and 447 more)
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

No item is pending. The project's checks that followed all passed:

::

    final_checks: loop nco_phase worst slack 0.663 ns
    check_floorplan: 125 passed, 0 failed
    test-final-checks: PASS, a bound that the layout breaks failed as it must
    test-handoff-checks: PASS, every read-back refused its broken input
    scan_shift: PASS, the cut copy failed on chain 3 as it must (100 s)
    xcheck undriven  PASS (fail as expected)
    formal: 10 passed, 0 failed
    equiv-release: equivalent (the checker's verdict)
    test-equiv-release: PASS, the swapped copy is found different
    list_spares: 44 islands, 675 cells, 0 used, 0 failures
    survivors: PASS, the bench fails on every mutant
    droop: PASS 47.2 mV in c04r05 against its bound of 81.3 mV (34.1 mV to spare), 0 of 126 regions over in the worse scenario, 3.5 s
    test-droop: PASS, all three bad inputs failed as they must
    lef_pins: 367 pins, 0 differ in name, direction, use, shape or outline, 341 differ in antenna figures only
    antenna_markers: PASS 0 markers over 31 rule categories in build/flow/antenna/final.lyrdb
    test-antenna-strict: PASS, the inverter with the long Metal1 input is marked

Power
-----

Sign-off's per-instance power, split by ``scripts/power_units.py`` (mW,
typical corner, the sign-off workload; read from r21's table, which equals
r22's total to the last digit). r16 is release 1.1.

================  =====  =====  ==========================================
part              r16    r22    what changed
================  =====  =====  ==========================================
registers         44.30  30.91  banks and the CORDIC behind 82 clock gates
clock tree        13.78   9.73  leaves behind closed gates stop
combinational     19.07  19.03
macros            16.87  16.87  the delay lines read and write every sample
total             94.03  76.54  -18.6%; goal 84.6, plan target 82.0
================  =====  =====  ==========================================

================  =====  =====
unit              r16    r22
================  =====  =====
burst_ctrl        3.21   0.35
egress FIFO       2.76   0.21
ingress FIFO      2.35   0.21
cfo_est           1.77   0.34
nco               1.68   0.42
mac_if            1.48   0.13
seeds             1.31   0.43
report            0.29   0.09
mfilt             16.33  15.74
corr              29.61  29.73
derot             9.83   9.72
detect            8.44   8.38
clk_core tree     12.26  9.19
clk_fab tree      1.53   0.54
================  =====  =====

Units include their combinational cells and macros; the tree rows are the
buffers and gates of each clock. The 59 spare flops, on clock leaves, draw
0.35 mW, counted under ``top`` (0.40 mW in all).

Stage power
-----------

``make power-stage STAGE=synth``, ``STAGE=place`` and ``STAGE=final
POWER_FINAL=`` this run's final folder ran the workload on each netlist with
zero-delay cell models and read the traced activity into OpenROAD's
``report_power`` (typical corner). The synthesized netlist has no scan
flops and no clock tree, and its wires are estimated; placement adds the
scan flops, the placed wires and repair, and the final layout the tree and
the extracted parasitics.

================  ===========  ==========  ==========  ========
unit              synthesis    placement   final       sign-off
================  ===========  ==========  ==========  ========
burst_ctrl        0.43         0.36        0.35        0.35
cfo_est           0.35         0.32        0.34        0.34
corr              28.54        29.55       29.42       29.73
derot             9.73         9.96        9.78        9.72
detect            8.04         8.59        8.43        8.38
egress FIFO       0.37         0.22        0.21        0.21
ingress FIFO      0.36         0.21        0.21        0.21
mac_if            0.16         0.13        0.13        0.13
mfilt             15.04        14.75       15.80       15.74
nco               0.57         0.43        0.42        0.42
report            0.11         0.09        0.09        0.09
sample_in         0.54         0.49        0.51        0.51
seeds             0.52         0.43        0.42        0.43
other units (6)   0.15         0.15        0.15        0.15
top               0.00         0.38        0.40        0.40
clock trees       0.40         0.40        10.07       9.73
total             65.30        66.46       76.74       76.54
================  ===========  ==========  ==========  ========

By kind: registers 33.86, 30.14, 30.81 and 30.91 mW; combinational 14.21,
19.08, 19.02 and 19.03 mW; macros 16.84 mW (16.87 at sign-off). At the two
early stages the clock trees hold only the 82 gates. Each gate-level run
passed the bench (``BENCH PASS``) and took 7 to 8 minutes on one thread.

Closure
-------

==============================  ===============  ===============
figure                          r16 (1.1)        r22 (1.2)
==============================  ===============  ===============
setup slack, slow               +0.674 ns        +0.443 ns
hold slack, slow / typ / fast   +0.178 / +0.117  +0.334 / +0.184
                                / +0.057 ns      / +0.071 ns
shift setup, slow                                +26.19 ns
NCO loop, slow                  +0.742 ns        +0.663 ns
moving-sum loops, worst, slow   +0.733 ns        +0.841 ns (sum_r1)
static drop, worst rail         0.27% (3.27 mV)  0.28% (3.39 mV)
droop, worst region                              47.2 mV of 81.3 mV
current density, worst (LEF)    0.54 (r12)       0.66
placed cells (sign-off)         65,065           66,687
clock tree cells                1,547            2,412 (82 gates)
clk_core skew, slow (sign-off)                   0.197 ns
clk_core insertion, slow mean   1.356 ns         1.576 ns
cell area                       1,000,870 um2    1,024,867 um2
utilization                     61.5%            62.7%
wire length                     2.830 m          2.986 m
die                             2,473,112 um2    2,473,112 um2
==============================  ===============  ===============

The loops have no exception; their slacks are from the final checks, which
equal the hand-off loop reports. The fast corner's loop slacks are 4.28 ns
and over.

Antenna, current density, extra DRC rules
-----------------------------------------

* ``make antenna-strict`` ran every rule from Ant.a to Ant.i on r21's GDS
  by hand (14 min 27 s) and in r22's ``make signoff``, and reported no
  marker either time; ``make test-antenna-strict`` marked the inverter with
  a 1 mm Metal1 input (14 markers) both times.
* ``make em-check`` on r21's files passed: the worst carrier is a cell's
  Metal1 supply pin at 0.656 of the LEF's figure (0.105 mA, VSS at
  913.58, 801.55 um), 0.29 of the specification's; the worst rail is at 0.257 and the via stacks at
  0.06. ``make test-em-check`` failed on both of its bad inputs. Read per
  um2 of cut, the via stacks would be at 1.66 times their limit.
* Extra DRC rules: at a release sign-off leaves them out for a design of
  over 10,000 cells. Its drc check alone on r21's layout (``signoff run
  signoff/bsync.toml -D flow=build/flow --only drc`` with an output folder
  of its own, not a release run) took them in::

      PASS  drc          3 of 3 items passed, 1409 s
              note: density was not checked

Hand-off
--------

``make handoff`` wrote 13 files, listed with sizes and SHA-256 in
``runs/handoff_manifest_1_2.csv``. The LEF's 367 pins equal those of 1.1 in
name, direction, use, shape and the outline; 341 differ in their antenna
figures only, which follow the wiring inside the block. Read back, the
views give 0.03 to 0.39 ns more port slack than the flat block at both
corners, with both readers (the reset bounds and crossing exceptions that
they leave out are listed in ``bsync_exceptions.rpt``).
