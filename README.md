# BSYNC

BSYNC is the upstream burst synchronizer of a HINOC head-end chip. It takes
the decimated upstream samples (10-bit I and Q, up to one per cycle), finds
each scheduled burst by its two-half preamble, estimates the burst's timing
and fractional frequency offset, and hands the delayed, derotated samples to
the FFT with a start marker and a burst tag. Per-terminal context and
equalizer seeds live in seven SRAM macros. The MAC programs the block with
in-band packets on a 100 MHz port. The block is hardened flat on IHP SG13G2,
and one layout serves two speed grades of `clk_core`: 160 MHz and 142 MHz.

![routed layout](runs/bsync_layout.png)

## Status

**Release 1.7 is commit `3364082`** (run r135,
[runs/r135_release_1_7.rst](runs/r135_release_1_7.rst)). It keeps the 1.6
function at every port with 11.2% less standard-cell area, in a smaller
outline derived again by the rule of RTL freeze, with a new floorplan and
new pin places. On a clean checkout, `make signoff SIGNOFF_ARGS=--release`
built the layout from the RTL, wrote and read back the hand-off, and gave:

| configuration | grade | verdict |
|---|---|---|
| `bsync` | `clk_core` 160 MHz (6.25 ns) | `SIGNOFF PASS`, 30 passed, release bars |
| `bsync_142` | `clk_core` 142 MHz (7.04 ns) | `SIGNOFF PASS`, 30 passed, release bars |

Every project check passed, the lockstep with 1.6, the unit and estimator proofs, the droop estimate at both corners, the timing correlation and the synchronizers' failure rate among them, and nothing is pending. The run took 123 min. The hand-off files are listed, each marked against 1.6's, in
[runs/handoff_manifest_1_7.csv](runs/handoff_manifest_1_7.csv). CI passed on a clean clone of `d8683ce` with an empty `HOME` (`ci: 8 passed`, 13 min 18 s beside the release run); the commits after it change only records and documents.

Three targets of the area recovery are missed and listed below: power is
0.6 mW over 1.6's, 1,142 hold cells are placed against 1,000, and the ECO
routes 2,455 nets again against 1,000.

## Releases

| release | commit | run | change | rebuild |
|---|---|---|---|---|
| 1.7 | `3364082` | r135 | area recovery: 11.2% less cell area, smaller outline, new floorplan and pins | HEAD |
| 1.6 | `bb47ae2` | r77 | new layout: hold margins from the droop's need, calibrated estimates, lower rail stacks | clean clone |
| 1.5 | `eb42cdb` | r51 | new layout: rail via stacks with twice the cuts, hold to the droop's margin | clean clone |
| 1.4.1 | `9225ab1` | r44 | hand-off corrections of 1.4 on its layout | clean clone |
| 1.4 | `08f1d2c` | r41 | the 1.3 function at 160 MHz in a new layout | clean clone |
| 1.3 | `c4dad5e` | r27 | counter clears, metal-only ECO on 1.2 | clean clone |
| 1.2 | `2df4e1c` | r22 | clock gates and decap, 18.6% less power | clean clone |
| 1.1 | `eb5e365` | r16 | MISSED_BURSTS, functional ECO on 1.0 | clean clone |
| 1.0 | `ef48ea1` | r13 | first release | clean clone |

An older release rebuilds with `make signoff SIGNOFF_ARGS=--release` in a
clean clone of its commit, with `build/` linked to a folder of its own and
apart from the locked files. Each release, its history and the full list of
open items are in [doc/releases.rst](doc/releases.rst).

## Targets and results

| target | specification | 1.7 (r135) | 1.6 (r77) |
|---|---|---|---|
| standard cells, synthesized | at least 10% under 1.6 | 747,332 um2 (-11.2%) | 841,850 um2 |
| die, by the rule of RTL freeze | 1.6:1, at most 2,473,200 um2 | 1,938.24 x 1,213.38 um (2,351,822 um2) | 1,988.64 x 1,243.62 um (2,473,112 um2) |
| clk_core setup, slow corner, 5% OCV, extracted | 160 MHz grade: 6.25 ns, slack >= 0 (1.7: >= +0.475 ns) | +0.568 ns | +0.576 ns |
| the same, 142 MHz grade (`bsync_142`) | 7.04 ns, slack >= 0 | +1.358 ns | +1.366 ns |
| setup, typical / fast, 160 MHz | >= 0 | +1.532 / +2.008 ns | +1.507 / +1.969 ns |
| hold, slow / typical / fast, func and shift | >= 0, fast at least the droop's need | +0.356 / +0.238 / +0.134 ns (need 0.106 ns) | +0.376 / +0.217 / +0.129 ns |
| shift mode setup, slow | 40 ns | +26.15 ns | +26.13 ns |
| NCO phase loop / moving sums, no exception | met | +0.727 / +0.962 ns | +0.531 / +0.795 ns |
| throughput | 1000 east samples per 1,000 cycles | 1000 at both grades | 1000 at both grades |
| correction reaches the NCO | within 21 cycles | 19 cycles, an RTL assertion in every bench run | the same |
| west-to-east latency | 2L samples plus at most 16 cycles | 2L samples plus 15 cycles, the same as 1.6 in every cycle (lockstep) | 2L samples plus 15 cycles |
| function against 1.6 | every port, every cycle | lockstep 58 runs; 8 units and the estimator proved | - |
| power, workload, typical | 94.0 / 84.6 mW; 1.7: at most 1.6's | 86.82 / 77.17 mW (missed by 0.6 mW) | 86.19 / 76.61 mW |
| static IR drop per rail | 3% | 0.27% at 160 MHz, 0.24% at 142 MHz | 0.22%, 0.19% |
| droop, worst region (estimate) | slow: setup margin; fast: hold margin | slow 39.6 of 104.7 mV; fast 101.9 of 124.8 mV | slow 38.5 of 108.0 mV; fast 100.0 of 127.8 mV |
| synchronizers' failure rate, all together | at least 100,000 years | 13 million years (slow, 6.25 ns) | 21 million years |
| timing views against the flat block | at most +0.01 ns | -0.19 to -0.01 ns (slow), -0.09 to -0.01 ns (fast) | -0.19 to -0.01 ns (slow), -0.09 to -0.01 ns (fast) |
| flow's timing against sign-off's | no more slack than sign-off (0.010 ns) | at most +0.007 ns on 110 paths | at most +0.005 ns |
| utilization, final / cells placed | 54% at the start | 62.8% / 60,260 (1,142 hold cells, target 1,000) | 63.3% / 69,117 (833) |
| ECO: hold cells, nets routed again | 300, 1,000 | 4, 2,455 and 211 from parts (missed) | 9, 91 and 238 |
| clock insertion, skew, clk_core, slow | at most 1.5 ns, 0.30 ns | 1.482 ns, 0.293 ns (clock report); 1.446 ns by sign-off | 1.482, 0.249 ns; 1.437, 0.236 ns |
| coverage / mutants | 90% / 26 of 30, 14 of 20 | 99.5% lines, 98.8% branches / 27 of 30, 18 of 20 | 99.5% / 95.3%; 28 of 30, 19 of 20 |
| DRC, LVS, antenna, routing | clean | clean, and the kit's extra DRC rules (r131) | clean, and the kit's extra DRC rules (r79) |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and
mutants at 160 MHz, and lock, design and bench at 142 MHz), the reference
model's case check and unit tests, the four-state reset check, the reset
edge testbench in both simulators, the bench on the cases outside its run
list, the flow through global placement with its constraint, macro and
supply checks, the floorplan and scan check, the equivalence proof of the
placed netlist against the RTL, and the early sign-off run on the placed
DEF.

`make signoff` builds every stage from the RTL to the GDS, writes and reads
back the hand-off (`make handoff`), runs both sign-off configurations side
by side and then the project's own checks. `make synth`, `place`, `cts`,
`route` and `final` run the flow stage by stage, and each stage reruns only
when the content of its inputs changes. `build/` is best made a link to a
folder under `/var/cache` before the first run.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off; only `SIGNOFF PASS` counts as signed off. Synthesis,
place and route, the four-state simulator and the equivalence checker are
the team's tools, listed with their versions and steps in
[tools/README.rst](tools/README.rst). Besides them: Verilator, OpenROAD,
OpenSTA, KLayout, Yosys with ABC, ngspice, Python 3 with NumPy and pytest,
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan and clocking
- [doc/interface.rst](doc/interface.rst): ports, packets, registers and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and their coverage
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst): reference model, testbench, proofs and mutants
- [doc/flow.rst](doc/flow.rst): the implementation flow, power grid, droop estimate and timing correlation
- [doc/integration.rst](doc/integration.rst): notes for the chip team, with the views and both grades
- [doc/releases.rst](doc/releases.rst): releases, their figures and every open item
- [runs/](runs/): the run table and a record of each run that decided something

## Open items

Each stands in full, with the rest, in [doc/releases.rst](doc/releases.rst).

- Power is 86.82 / 77.17 mW, 0.6 mW over 1.6's, mostly in the faster clock tree that meets 1.5 ns on the new core; the trees that drew less missed the insertion target (r85 to r129).
- 1,142 hold cells against the target of 1,000, and the ECO routes 2,455 nets again against 1,000, after the hold repair on the global routes cost setup.
- The tree's mean insertion moves by up to 0.13 ns with the placement draw; the release layout reads 1.482 ns and 0.293 ns of skew, close to both limits.
- Six changed units have no equivalence proof against 1.6 (the proof from reset sees loads inside the reset that the circuit holds off) and rest on the lockstep.
- The lockstep's random runs write every context first, so a difference that only unknown SRAM words show is not looked for; the estimator is proved at its own ports, and that no unit reads a superseded estimate rests on the plan's argument and the lockstep.
- A new mutant survivor in the NCO queue's confirm guard (mutant 29) is proved to change no output of burst control and the NCO together, not of the whole block.
- The global routes' estimate misses its spread aim on setup on the 1.7 layouts, with r51's fit and with a refit on r87 (r133); `make test-rc-check` cannot show the check telling a good calibration from a bad one.
- Placement and the tree builder read the platform's via resistance.
- The droop estimate passes on bounds built from upper bounds, and takes the functional hold slack alone; shift mode's charge is not estimated.
- The flow reads newer, slower cell views than sign-off; on output paths the two timers read an output delay's reference pin differently, and the correlation leaves those paths out.
- The views' margins come from the comparison that checks them; with a weak clock driver the 1.7 views read up to 0.098 ns over the block (r132).
- The synchronizers' flop constants come from the cell netlist without parasitics or mismatch, at two corners.
- Global routing leaves 1 edge one track over (20 in 1.6); detailed routing is clean.
- The density rules were not run, because the block draws no fill.
- Mutant survivors 13 and 18 (the seed skid gate's clock, the egress buffer's valid) are misses of the locked bench; the north unit bench fails on each.
- The droop model leaves out the package, sharing between regions and the order of events at the edge.
- The port-level check of the counter clear cycle was not seen failing on a late clear.
- Sign-off's rtl check leaves part of the compare points to random cycles.
- The block places about twice the specification's estimate of 31,000 cells.
