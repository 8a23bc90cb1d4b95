# BSYNC

BSYNC is the upstream burst synchronizer of a HINOC head-end chip. It takes
the decimated upstream samples (10-bit I and Q, up to one per cycle), finds
each scheduled burst by its two-half preamble, estimates the burst's timing
and fractional frequency offset, and hands the delayed, derotated samples to
the FFT with a start marker and a burst tag. Per-terminal context (64 x 64
bits) and equalizer seeds (4 x 256 x 32 bits) live in SRAM. The MAC programs
the block with in-band packets on a 100 MHz port. The block is hardened flat
on IHP SG13G2 at 142 MHz, with seven SRAM macros.

![routed layout](runs/bsync_layout.png)

## Status

**Release 1.0 is commit `ef48ea1`.** On a clean checkout of it, `make
signoff SIGNOFF_ARGS=--release` built the block from RTL to GDS, wrote and
read back the hand-off views, and gave `SIGNOFF PASS` with the release bars
(30 checks passed, the record compared; frozen, rebuilt, levels and faults
not applicable; nothing pending), and the project's own checks passed (run
r13, [runs/r13_release.rst](runs/r13_release.rst)). The hand-off files of
that run are listed with their sizes and SHA-256 in
[runs/handoff_manifest.csv](runs/handoff_manifest.csv).

The layout is that of run r12 ([runs/r12_closure.rst](runs/r12_closure.rst)),
a clean-checkout `make signoff` of commit `ce61d87` that passed with the
kit's extra DRC rules and recorded the figures below. It follows a closure
review of the earlier layout (r09 to r11): the supply straps were sized
anew, the clock nets above the leaf level got a double-width,
double-spacing rule on Metal3 to Metal5, decap cells were added, the hold
margin and the SRAM antenna diodes were corrected, and the reset-domain
crossing at the egress buffer is now swept by the bench.

The chip team's notes are in [doc/integration.rst](doc/integration.rst).

The RTL is frozen at commit `f9386e3`. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures are from run r12 (commit `ce61d87`); the release run r13 (commit
`ef48ea1`) rebuilt the same layout, and sign-off found its figures equal to
them. Each run has a record in [runs/](runs/).

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, extracted | 7.04 ns, slack >= 0 | +0.674 ns | r12 |
| hold, slow / typical / fast | >= 0 | +0.178 / +0.117 / +0.057 ns | r12 |
| shift mode setup, slow | 40 ns | +26.5 ns | r12 |
| NCO phase loop, no exception | met | +0.742 ns | r12 |
| moving-sum loops, no exception | met | +0.733 ns (sum_r2) | r12 |
| throughput | 1000 east samples per 1,000 cycles | 1000 | r12 |
| correction reaches the NCO | within 21 cycles | 19 cycles by design; the 21-cycle bound is an RTL assertion in every bench run | r12 |
| west-to-east latency | 2L samples plus at most 16 cycles | 2L samples plus 15 cycles, every burst | r12 |
| static IR drop per rail | 3% | 0.27% (3.27 mV, VSS), 0.20% VDD; the block keeps 1% | r12 |
| grid current density | within the technology LEF's limits | worst rail at 0.22 of its limit | r12 |
| signals / supply layers | Metal1 to Metal5 / Metal5, TopMetal1 | Metal2 to Metal5 / Metal5 over SRAMs, TopMetal1 | r12 |
| outline | 1.6:1, long edges north and south; die at most 2,473,200 um2 | die 1,988.64 x 1,243.62 um (2,473,112 um2), core 1,927.20 x 1,213.38 um | r12 |
| starting utilization | 54% | 53.6% at the floorplan, 61.6% final | r12 |
| standard cells | about 31,000 (estimate) | 53,843 synthesized without buffers, 64,979 placed without decap and fill | r12 |
| clock skew, clk_core / clk_fab, slow | | 0.140 / 0.045 ns | r12 |
| clock insertion, clk_core / clk_fab, slow | | 1.355 / 0.889 ns mean | r12 |
| power, workload, typical | | 93.9 mW | r12 |
| coverage | 90% lines and branches | 99.5% / 98.4% | r12 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r12 |
| DRC, LVS, antenna, routing | clean | clean, DRC with the kit's main and extra rules | r12 |
| stricter antenna deck (diodes beside SRAM pins) | clean | no marker | r12 |

The outline follows from the frozen RTL's synthesized area at 54%
([doc/plan.rst](doc/plan.rst), Floorplan): 812,055 um2 of cells and 440,976
um2 of macros give a core of 2,320,428 um2, 1,926.8 um wide at 1.6:1, which
rounds to whole sites and rows.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the reference model's case check and unit tests, the
four-state reset check, the flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off run on the placed DEF. On a clean clone with an empty `HOME`,
`.ci/run` took 4 min 47 s (r13).

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator, the reset sweeps included |
| `make bench-4state` | the same runs in the four-state simulator |
| `make xcheck` | no control output unknown after reset |
| `make synth`, `place`, `cts`, `route`, `final` | the flow stage by stage |
| `make equiv-final` | final netlist against the RTL |
| `make scan-shift` | a pattern through every scan chain of a netlist |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC, loop reports, each view read back |
| `make checks`, `make clock-report` | final timing, clock tree, floorplan and utilization checks |
| `make em-check`, `make cell-account` | current density of the supply grid, cells added by each stage |
| `make manifest MANIFEST_RUN=NAME` | names, sizes and SHA-256 of the hand-off files |
| `make signoff` | the whole flow to GDS, the sign-off run and the project's own checks |

`build/` is best made a link to a folder under `/var/cache` before the first
run; make creates it otherwise. Each stage reruns only when the content of
its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off; only `SIGNOFF PASS` counts as signed off. Synthesis,
place and route, the four-state simulator and the equivalence checker are
the team's tools, listed with their versions and steps in
[tools/README.rst](tools/README.rst). Besides them: Verilator, OpenROAD
(pictures), OpenSTA (views read back), KLayout (GDS), Python 3 with NumPy and pytest, and the IHP SG13G2
kit under `$PDK_ROOT`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking
  and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, packets, registers, ordering
  and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and the run
  that covers each
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst):
  reference model and testbench
- [doc/flow.rst](doc/flow.rst): the implementation flow, with the clock tree
  and the power grid's derivation
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team
- [runs/](runs/): the run table and a record of each run that decided
  something

## Open items and known weaknesses

- The block places 2.1 times the specification's estimate of 31,000 cells
  (synthesis gives 1.7 times). The
  matched filter is at 24 taps, the nearest to the estimate that keeps L = 16
  unambiguous ([runs/taps.rst](runs/taps.rst)); the rest is the full-precision
  sample path, its pipelines and the two FIFOs.
- Metal5 straps stand only over the SRAMs. Over the cells, TopMetal1 reaches
  the rails by via stacks, because Metal5 straps on the rails walled off
  north-south routing (run r08).
- The density rules were not run: the block draws no metal fill, which the
  chip adds. The stricter antenna deck is run by hand (r11, r12) and is not
  part of `make signoff`; it was never seen to fail on a bad input.
- Only the static drop is analysed; the effect of the 447 pF of decap on the
  dynamic drop is not measured.
- The current-density check reads the technology LEF's via limits per cut.
  Read per um2 of cut area, the via stacks would be at 1.5 times their limit.
  The kit's rule document was not read.
- Sign-off's rtl check proves all but 442 of 23,770 compare points; those, in
  the correlator's split products, rest on 20,000 random cycles (r12). The
  equivalence of the final netlist with the synthesized one is a full proof.
- Three mutants survive: two change no output (a reset of the report queue
  head, the tracker's idle span counter) and one needs a write-back to meet a
  seed read in a cycle that the specification leaves open
  ([doc/verification.rst](doc/verification.rst)).
- The reset sweeps use one traffic pattern of miss reports; a report made
  while the north side is in reset and the drop counter are not swept.
- The hand-off Liberty views leave out the reset ports' one-period bounds and
  the crossing exceptions. No data port arc is affected; the reset arcs read
  1.7 to 2.6 ns more slack than the block, and the views read up to 0.21 ns
  more port slack than the flat block ([doc/integration.rst](doc/integration.rst)).
