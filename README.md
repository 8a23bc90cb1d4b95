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

**Release 1.8 is commit `e122f97`** (run r148,
[runs/r148_release_1_8.rst](runs/r148_release_1_8.rst)). It mends four
faults of 1.7 (the window after a miss opened late while a found burst
waited for its load, and a reset of one domain could cut a configuration,
context or seed write, a queued descriptor, the drop count, an egress
packet or an SRAM write between clock edges) and makes the loop check
strict, in a new layout of the 1.7 outline and pins whose ECO gives the
samplers of a foreign reset their resolution time and the SRAM read clocks
their slew. On a clean checkout,
`make signoff SIGNOFF_ARGS=--release` built the layout from the RTL, wrote
and read back the hand-off, and gave:

| configuration | grade | verdict |
|---|---|---|
| `bsync` | `clk_core` 160 MHz (6.25 ns) | `SIGNOFF PASS`, 30 passed, release bars |
| `bsync_142` | `clk_core` 142 MHz (7.04 ns) | `SIGNOFF PASS`, 30 passed, release bars |

Every project check passed but one: the timing correlation, where the
flow's timer reads 0.011 ns more slack than sign-off on the context SRAM's
read path, over the tolerance of 0.010 ns (its own test then did not run).
The lockstep with 1.6 (38 of 38), the unit and estimator proofs, the droop
estimate at both corners, the synchronizers' failure rate (4.2 million
years at the slow corner and 6.25 ns) and the reset order among them
passed. The run took 117 min and ended with exit status 2 for the
correlation. `make signoff` on a clean clone of `12dc988` (r149, 115 min)
rebuilt the same hand-off and ended the same way. The other FAIL and ERROR
lines in its log come from the tests of the checks, which feed each check a
bad input ([runs/r149_signoff_after_1_8.rst](runs/r149_signoff_after_1_8.rst)).
r150, the same on a clean clone of `6201631` with the tests added after
1.8 (89 min), passed those tests and ended the same way.
The hand-off files are listed, each marked against 1.7's, in
[runs/handoff_manifest_1_8.csv](runs/handoff_manifest_1_8.csv). CI passed
on a clean clone of `e122f97` with an empty `HOME` (`ci: 10 passed`, 14 min
3 s). The commits after it change records, documents and tests, and no
RTL, constraint or layout script: a bench case and a tap register bench now
catch at the ports two faults that passed CI before (below). CI passed on a
clean clone of `6ad051a` with an empty `HOME` (`ci: 14 passed`, 15 min
38 s), and the commits after it change only records and documents. The
release candidate `2251605` (r144) signed off both grades on the layout without the ECO's clock pin buffer and sampler repair, and failed
the clock pin slew, the failure rate and the correlation.

## Releases

| release | commit | run | change | rebuild |
|---|---|---|---|---|
| 1.8 | `e122f97` | r148 | the window after a miss and the reset crossings mended, strict loop check, new layout of the 1.7 outline and pins | HEAD |
| 1.7 | `3364082` | r135 | area recovery: 11.2% less cell area, smaller outline, new floorplan and pins | clean clone |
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

| target | specification | 1.8 (r148) | 1.7 (r135) |
|---|---|---|---|
| window after a miss | the sample after the missed window | bench cases `miss_wait`, `miss_wait_l16` pass (fail on 1.7) | opened up to 13 samples late |
| seed words that wait in the write-back skid; tap registers above tap 31 | read back as written; as the interface's register table gives them, 16 to 48 taps | bench case `wb_skid` (20 write-backs through the skid, all 512 read back) and `make tap-regs` at 16 and 48 taps (650 checks each) pass, and each fails on its fault (tests after 1.8, CI on `6ad051a`) | not tested |
| a reset of one domain alone | no request, packet or SRAM input cut between edges | `make test-reset-edges` 52 of 52 (1.7: 42 of 52); `make reset-order` lead +1.246 ns slow, +0.489 ns fast | - |
| clk_core setup, slow corner, 5% OCV, extracted | 160 MHz grade: 6.25 ns, slack >= 0 | +0.225 ns (the core reset into `mac_in_ready`); registers +0.479 ns | +0.568 ns |
| the same, 142 MHz grade (`bsync_142`) | 7.04 ns, slack >= 0 | +1.015 ns | +1.358 ns |
| setup, typical / fast, 160 MHz | >= 0 | +0.620 / +0.835 ns | +1.532 / +2.008 ns |
| hold, slow / typical / fast, func and shift | >= 0, fast at least the droop's need | +0.343 / +0.218 / +0.127 ns | +0.356 / +0.238 / +0.134 ns |
| shift mode setup, slow | 40 ns | +25.95 ns | +26.15 ns |
| NCO phase loop / moving sums, no exception | met, checked strictly | +0.632 / +0.805 ns; `make test-loop-checks` fails four bad inputs | +0.727 / +0.962 ns |
| throughput | 1000 east samples per 1,000 cycles | 1000 at both grades | 1000 at both grades |
| function against 1.6 | every port, every cycle, outside reset meetings | lockstep 38 runs with the window mend in 1.6's copy; 6 units and the estimator proved | lockstep 58 runs |
| power, workload, typical | 94.0 / 84.6 mW | 87.10 / 77.41 mW | 86.82 / 77.17 mW |
| static IR drop per rail | 3% | 0.18% at 160 MHz, 0.16% at 142 MHz | 0.27%, 0.24% |
| droop, worst region (estimate) | slow: setup margin; fast: hold margin | slow 37.1 of 47.1 mV; fast 97.5 of 124.1 mV | slow 39.6 of 104.7 mV; fast 101.9 of 124.8 mV |
| synchronizers' failure rate, all together | at least 100,000 years | 4.2 million years (slow, 6.25 ns; the SRAM hold's sampler held to 3.0 ns by the ECO); 19 million at 7.04 ns | 13 million years (slow, 6.25 ns) |
| timing views against the flat block | at most +0.01 ns | -0.16 to -0.01 ns (slow), -0.08 to -0.01 ns (fast) | -0.19 to -0.01 ns (slow), -0.09 to -0.01 ns (fast) |
| flow's timing against sign-off's | no more slack than sign-off (0.010 ns) | +0.011 ns on the context SRAM's read path (missed) | at most +0.007 ns |
| utilization, final / cells placed | 54% at the start | 63.1% / 60,208 | 62.8% / 60,260 |
| clock insertion, skew, clk_core, slow | at most 1.5 ns, 0.30 ns | 1.492 ns, 0.284 ns (clock report); 1.440 ns by sign-off | 1.482 ns, 0.293 ns; 1.446 ns |
| clock pin slew, typical | at most 150 ps | 91 ps (137 ps slow), after the ECO's buffer at two seed SRAM clock pins | met |
| standard cells, synthesized | - | 755,485 um2 | 747,332 um2 |
| coverage / mutants | 90% / 26 of 30, 14 of 20 | 99.5% lines, 99.0% branches / 26 of 30, 18 of 20 | 99.5%, 98.8% / 27 of 30, 18 of 20 |
| DRC, LVS, antenna, routing | clean | clean | clean, and the kit's extra DRC rules (r131) |

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs sign-off's function checks (lock, design, bench, coverage and
mutants at 160 MHz, and lock, design and bench at 142 MHz), the reference
model's case check and unit tests, the FIFO and north unit benches with
their mutants, the four-state reset check, the reset edge testbench in both
simulators, the bench on the cases outside its run list and the skid case
on a faulty copy of the RTL, the tap register bench at 16 and 48 taps and
on its faulty copy, the flow through global placement with its constraint, macro and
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

- The flow's timer reads 0.011 ns more slack than sign-off on the context SRAM's read path, over the 0.010 ns tolerance (`make timing-correlation`).
- Both clocks must now run through a reset: with `clk_core` stopped through a core reset the logic ahead of the SRAMs is not cleared, which the locked bench's stopped-clock pulse does not show.
- The lockstep with 1.6 leaves out the runs whose resets meet traffic and the stopped-clock case; the reset edge testbench and the bench's reset cases stand in for them.
- The counter clears keep a single sampling flop each, cut within the write cycle as the locked bench requires, where the other requests wait for the synchronized reset.
- The worst setup path is the core reset's gate into `mac_in_ready` (+0.225 ns), timed within one `clk_core` period less the port's 5 ns budget; the views leave that arc out.
- From 1.7: power 0.3 mW over 1.7's and 0.9 mW over 1.6's; the tree's insertion moves with the placement draw, and the release layout reads 1.492 ns and 0.284 ns of skew, close to both limits; the global routes' estimate misses its spread aim on setup and `make test-rc-check` cannot show discrimination; placement and the tree builder read the platform's via resistance; the droop estimate rests on upper bounds and leaves out shift mode's charge; output paths are left out of the correlation; the views' margins come from the comparison that checks them; the synchronizers' flop constants lack parasitics and mismatch; the density rules were not run; sign-off's rtl check leaves part of its points to random cycles; the block places about twice the specification's estimate of 31,000 cells.
- The tap register bench reads the registers back at the MAC port only, at 16 and 48 taps, and does not check their effect on the matched filter. The case `wb_skid` never stalls the seed port and does not reach forwarding from the skid; it is outside sign-off's twelve runs, which do not fill the skid.
- Seven changed units (burst control, FIFO, configuration registers, MAC interface, NCO, seeds, context) and the reset units rest on the lockstep and the benches, not on a unit proof.
