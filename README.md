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

**Release 1.5 is commit `eb42cdb`** (run r51,
[runs/r51_release_1_5.rst](runs/r51_release_1_5.rst)). It keeps the RTL,
outline and pins of 1.4 in a new layout whose droop estimate passes at the
fast corner. On a clean checkout, `make signoff SIGNOFF_ARGS=--release`
built the layout from the RTL, wrote and read back the hand-off, and gave:

| configuration | grade | verdict |
|---|---|---|
| `bsync` | `clk_core` 160 MHz (6.25 ns) | `SIGNOFF PASS`, 30 passed, release bars |
| `bsync_142` | `clk_core` 142 MHz (7.04 ns) | `SIGNOFF PASS`, 30 passed, release bars |

Every project check passed, the droop estimate at both corners among them,
and nothing is pending. The hand-off files are listed, each marked against
1.4.1's, in [runs/handoff_manifest_1_5.csv](runs/handoff_manifest_1_5.csv).
CI passed on a clean clone of `6055d25` with an empty `HOME` (`ci: 8
passed`, 7 min 14 s).

## Releases

| release | commit | run | change | rebuild |
|---|---|---|---|---|
| 1.5 | `eb42cdb` | r51 | new layout: rail via stacks with twice the cuts, hold to the droop's margin | HEAD |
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

| target | specification | 1.5 (r51) | 1.4.1 (r44) |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, extracted | 160 MHz grade: 6.25 ns, slack >= 0 | +0.475 ns | +0.568 ns |
| the same, 142 MHz grade (`bsync_142`) | 7.04 ns, slack >= 0 | +1.265 ns | +1.358 ns |
| setup, typical / fast, 160 MHz | >= 0 | +1.390 / +1.910 ns | +1.470 / +1.943 ns |
| hold, slow / typical / fast, func and shift | >= 0 | +0.465 / +0.272 / +0.170 ns | +0.281 / +0.164 / +0.084 ns |
| shift mode setup, slow | 40 ns | +25.99 ns | +26.20 ns |
| NCO phase loop / moving sums, no exception | met | +0.513 / +0.969 ns | +0.491 / +0.830 ns |
| throughput | 1000 east samples per 1,000 cycles | 1000 at both grades | 1000 at both grades |
| correction reaches the NCO | within 21 cycles | 19 cycles, an RTL assertion in every bench run | the same |
| west-to-east latency | 2L samples plus at most 16 cycles | 2L samples plus 15 cycles | the same |
| power, workload, typical | 94.0 mW at 160 MHz, 84.6 mW at 142 MHz | 86.93 / 77.26 mW | 86.13 / 76.56 mW |
| static IR drop per rail | 3% | 0.19% at 160 MHz, 0.17% at 142 MHz | 0.26%, 0.23% |
| droop, worst region (estimate) | slow: setup margin; fast: hold margin | slow 42.7 of 92.1 mV; fast 114.5 of 159.2 mV | slow 51.2 of 104.3 mV; **fast 140.6 of 87.7 mV, failed** |
| timing views against the flat block | at most +0.01 ns | -0.19 to -0.01 ns (slow), -0.09 to -0.01 ns (fast) | -0.19 to -0.01 ns (slow) |
| flow's timing against sign-off's | no more slack than sign-off (0.010 ns) | at most +0.008 ns on 110 paths | at most +0.005 ns |
| outline, pins | 1.6:1, die at most 2,473,200 um2; pins as 1.4 | 1,988.64 x 1,243.62 um; 367 pins equal to 1.4's but antenna figures | the same |
| utilization, final / standard cells placed | 54% at the start / about 31,000 | 65.1% / 73,251 (5,337 hold cells) | 63.2% / 68,154 (311) |
| clock insertion, skew, clk_core, slow (plan) | at most 1.5 ns, 0.30 ns | 1.435 ns, 0.226 ns by sign-off | 1.441 ns, 0.242 ns |
| coverage / mutants | 90% / 26 of 30, 14 of 20 | 99.5% lines, 95.3% branches / 28 of 30, 19 of 20 | the same |
| DRC, LVS, antenna, routing | clean | clean, and the kit's extra DRC rules (r49) | clean, extra rules (r42, r43) |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and
mutants at 160 MHz, and lock, design and bench at 142 MHz), the reference
model's case check and unit tests, the four-state reset check, the flow
through global placement with its constraint, macro and supply checks, the
floorplan and scan check, the equivalence proof of the placed netlist
against the RTL, and the early sign-off run on the placed DEF.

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

- The droop estimate passes on bounds built from upper bounds, and takes the functional hold slack alone (shift mode's equals it on r51).
- Placement and the tree builder read the platform's via resistance; on the kit's the tree came out 0.13 to 0.24 ns longer.
- The detailed routes read 0.04 to 0.08 ns less hold slack than the global routes' estimate, so the ECO adds about 1,900 hold cells.
- The flow reads newer, slower cell views than sign-off, so its setup figures stand 0.24 to 0.28 ns under sign-off's.
- Sign-off gives 0.03 to 0.11 ns more slack on output paths than its own inputs give in the layout tool; not explained.
- The views' margins come from the comparison that checks them; a chip after its clock tree sees up to 0.19 ns of pessimism.
- The RTL was not changed for 160 MHz; changes tried in r36 to r38 lowered sign-off's slack.
- No synchronizer failure rate: the kit gives no resolution time constant.
- The density rules were not run, because the block draws no fill.
- Sign-off's rtl check leaves 452 of 23,824 compare points to random cycles.
- Mutant survivors 15 and 18 are misses of the locked bench; the north unit bench fails on each.
- The block places 2.4 times the specification's estimate of 31,000 cells.
- The droop model leaves out the package, sharing between regions and the order of events at the edge.
- The port-level check of the counter clear cycle was not seen failing on a late clear.
