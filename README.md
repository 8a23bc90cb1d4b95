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

**Release 1.6 is commit `bb47ae2`** (run r77,
[runs/r77_release_1_6.rst](runs/r77_release_1_6.rst)). It keeps the RTL,
outline and pins of 1.5 in a new layout with 833 hold cells instead of
5,337. On a clean checkout, `make signoff SIGNOFF_ARGS=--release` built the
layout from the RTL, wrote and read back the hand-off, and gave:

| configuration | grade | verdict |
|---|---|---|
| `bsync` | `clk_core` 160 MHz (6.25 ns) | `SIGNOFF PASS`, 30 passed, release bars |
| `bsync_142` | `clk_core` 142 MHz (7.04 ns) | `SIGNOFF PASS`, 30 passed, release bars |

Every project check passed, the droop estimate at both corners, the timing
correlation and the synchronizers' failure rate among them, and nothing is
pending. The run took 93 min. The hand-off files are listed, each marked
against 1.5's, in
[runs/handoff_manifest_1_6.csv](runs/handoff_manifest_1_6.csv). CI passed
on a clean clone of `bb47ae2` with an empty `HOME` (`ci: 8 passed`,
8 min 5 s); the commits after it change only records and documents.

## Releases

| release | commit | run | change | rebuild |
|---|---|---|---|---|
| 1.6 | `bb47ae2` | r77 | new layout: hold margins from the droop's need, calibrated estimates, lower rail stacks | HEAD |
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

| target | specification | 1.6 (r77) | 1.5 (r51) |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, extracted | 160 MHz grade: 6.25 ns, slack >= 0 | +0.576 ns | +0.475 ns |
| the same, 142 MHz grade (`bsync_142`) | 7.04 ns, slack >= 0 | +1.366 ns | +1.265 ns |
| setup, typical / fast, 160 MHz | >= 0 | +1.507 / +1.969 ns | +1.390 / +1.910 ns |
| hold, slow / typical / fast, func and shift | >= 0 | +0.376 / +0.217 / +0.129 ns | +0.465 / +0.272 / +0.170 ns |
| shift mode setup, slow | 40 ns | +26.13 ns | +25.99 ns |
| NCO phase loop / moving sums, no exception | met | +0.531 / +0.795 ns | +0.513 / +0.969 ns |
| throughput | 1000 east samples per 1,000 cycles | 1000 at both grades | 1000 at both grades |
| correction reaches the NCO | within 21 cycles | 19 cycles, an RTL assertion in every bench run | the same |
| west-to-east latency | 2L samples plus at most 16 cycles | 2L samples plus 15 cycles | the same |
| power, workload, typical | 94.0 mW at 160 MHz, 84.6 mW at 142 MHz | 86.19 / 76.61 mW | 86.93 / 77.26 mW |
| static IR drop per rail | 3% | 0.22% at 160 MHz, 0.19% at 142 MHz | 0.19%, 0.17% |
| droop, worst region (estimate) | slow: setup margin; fast: hold margin | slow 38.5 of 108.0 mV; fast 100.0 of 127.8 mV | slow 42.7 of 92.1 mV; fast 114.5 of 159.2 mV |
| synchronizers' failure rate, all together | at least 100,000 years | 21 million years (slow, 6.25 ns) | not computed |
| timing views against the flat block | at most +0.01 ns | -0.19 to -0.01 ns (slow), -0.09 to -0.01 ns (fast) | -0.19 to -0.01 ns (slow), -0.09 to -0.01 ns (fast) |
| flow's timing against sign-off's | no more slack than sign-off (0.010 ns) | at most +0.005 ns on 110 paths | at most +0.008 ns |
| outline, pins | 1.6:1, die at most 2,473,200 um2; pins as 1.4 | 1,988.64 x 1,243.62 um; 367 pins equal to 1.4's but antenna figures | the same |
| utilization, final / standard cells placed | 54% at the start / about 31,000 | 63.3% / 69,117 (833 hold cells) | 65.1% / 73,251 (5,337) |
| clock insertion, skew, clk_core, slow (plan) | at most 1.5 ns, 0.30 ns | 1.437 ns, 0.236 ns by sign-off | 1.435 ns, 0.226 ns |
| coverage / mutants | 90% / 26 of 30, 14 of 20 | 99.5% lines, 95.3% branches / 28 of 30, 19 of 20 | the same |
| DRC, LVS, antenna, routing | clean | clean, and the kit's extra DRC rules (r79) | clean, extra rules (r49) |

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

- The global routes' estimate, calibrated on r51, misses its spread aim on the 1.6 layout: hold 0.026 ns and setup 0.100 ns at the 95th percentile, against 0.02 ns; `make test-rc-check` cannot show the check telling a good calibration from a bad one.
- Placement and the tree builder read the platform's via resistance; on the kit's the builder meets its slew aim with one or two more levels and the tree comes out 0.07 to 0.24 ns longer.
- The droop estimate passes on bounds built from upper bounds, and takes the functional hold slack alone; shift mode's charge is not estimated (its slack equals the functional one on r76).
- The flow reads newer, slower cell views than sign-off, so its setup figures stand under sign-off's; on output paths the two timers read an output delay's reference pin differently, and the correlation leaves those paths out.
- The views' margins come from the comparison that checks them; a chip after its clock tree sees up to 0.19 ns of pessimism, and with a weak clock driver the views read up to 0.107 ns over the block.
- The synchronizers' flop constants come from the cell netlist without parasitics or mismatch, at two corners.
- Global routing leaves 20 edges one track over on Metal2; detailed routing is clean.
- The RTL was not changed for 160 MHz; changes tried in r36 to r38 lowered sign-off's slack.
- The density rules were not run, because the block draws no fill.
- Sign-off's rtl check leaves 450 of 450N compare points to random cycles.
- Mutant survivors 15 and 18 are misses of the locked bench; the north unit bench fails on each.
- The block places 2.2 times the specification's estimate of 31,000 cells.
- The droop model leaves out the package, sharing between regions and the order of events at the edge.
- The port-level check of the counter clear cycle was not seen failing on a late clear.
