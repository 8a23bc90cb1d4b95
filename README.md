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

**Release 1.1 is commit `eb5e365`.** It adds the register MISSED_BURSTS
(0x008, the number of bursts that ended missed, saturating at 0xFFFF) to the
signed-off 1.0 layout as a functional ECO. On a clean checkout of it, `make
signoff SIGNOFF_ARGS=--release` rebuilt release 1.0 from RTL to GDS, ran the
ECO on its final database, wrote and read back the views of both releases,
and gave `SIGNOFF PASS` with the release bars on both configurations
(`signoff/bsync.toml` and `signoff/bsync_eco.toml`, nothing pending), and
the project's own checks passed on both layouts (run r16,
[runs/r16_release_1_1.rst](runs/r16_release_1_1.rst)). The hand-off files
are listed in [runs/handoff_manifest_1_1.csv](runs/handoff_manifest_1_1.csv)
(1.1) and [runs/handoff_manifest.csv](runs/handoff_manifest.csv) (1.0).

**Release 1.0 is commit `ef48ea1`** (run r13,
[runs/r13_release.rst](runs/r13_release.rst)). Its RTL and testbench are
locked, and its scripts are unchanged in effect, so `make` still rebuilds
it: in r16 the 1.0 layout was built again from the release 1.1 checkout and
its sign-off figures equal those of r12 and r13.

The ECO is planned in [doc/plan.rst](doc/plan.rst) (Release 1.1) and
recorded in [runs/r14_eco.rst](runs/r14_eco.rst). The RTL and bench changes
are patches in [eco/](eco/), which make applies to a copy under `build/eco/`.
The ECO stage (`flow/eco_missed_bursts.tcl`) starts from the 1.0 final
database, adds the counter's 86 cells into free sites without moving a 1.0
cell, joins them to clock leaves, reset and scan enable nets with room and
to the nearest scan chain, routes the changed nets and refills. The new
cells are drawn in [runs/bsync_eco.png](runs/bsync_eco.png).

| ECO figure (r16 unless named) | target | result |
|---|---|---|
| cells added | 86 | 86 |
| 1.0 cells moved / resized / removed | 0 / 0 / 0 | 0 / 0 / 0 (176 fill cells made room) |
| nets rerouted | at most 195 | 175 |
| setup slack, slow, before / after | >= 0 | +0.674 / +0.674 ns |
| hold slack, slow / typical / fast, before / after | >= 0 | +0.178 / +0.117 / +0.057 and +0.178 / +0.117 / +0.057 ns |
| changed read paths into `cfg_rdata[15:0]`, setup, before / after (flow, r14) | | +1.22 / +0.89 ns |
| new paths, setup / hold (flow, r14) | | +1.68 / +0.17 ns |
| NCO loop, worst moving sum (loop reports) | met | +0.742 / +0.733 ns, as in 1.0 |
| LEF | equal to 1.0 | equal byte for byte |

The chip team's notes are in [doc/integration.rst](doc/integration.rst).

## Targets and results

Figures are from run r12 (commit `ce61d87`), the layout of release 1.0; the
release run r13 (commit `ef48ea1`) rebuilt the same layout, and sign-off
found its figures equal to them. Release 1.1 keeps these figures but where
the table says otherwise (r14, r16). Each run has a record in
[runs/](runs/).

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
| power, workload, typical | | 93.9 mW; 94.0 mW in 1.1 | r12, r14 |
| coverage | 90% lines and branches | 99.5% / 98.4%; 99.5% / 98.8% in 1.1 | r12, r16 |
| mutants | 26 of 30, 14 of 20 in control | 1.0: 29 of 30 in r12, 28 or 29 of 30 in later runs, 18 of 20; 1.1: 30 of 30, 19 of 20, the survivor and two more proved to change no output | r12, r16 |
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
`.ci/run` took 8 min 8 s on commit `3fb5a3c` (7 min 37 s on `2649f16`). The function checks run on release 1.0 and on the
patched copy of release 1.1.

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator, the reset sweeps included |
| `make bench-4state` | the same runs in the four-state simulator |
| `make xcheck` | no control output unknown after reset |
| `make synth`, `place`, `cts`, `route`, `final` | the flow stage by stage |
| `make equiv-final` | final netlist against the RTL |
| `make scan-shift` | a pattern through every scan chain of a netlist |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC, loop reports, each view read back, for 1.0 (`build/flow/handoff`) and 1.1 (`build/eco/flow/handoff`) |
| `make eco-src`, `eco-synth` | the patched copy of the RTL and bench under `build/eco/src`, and its synthesis |
| `make eco-layout` | the release 1.1 ECO on the 1.0 final database, to `build/eco/flow/final` |
| `make eco-checks`, `eco-equiv` | the project's checks on the 1.1 layout; the ECO netlist against the patched RTL's synthesis |
| `make eco-signoff` | sign-off of the ECO configuration and the project's checks on the 1.1 layout |
| `make checks`, `make clock-report` | final timing, clock tree, floorplan and utilization checks |
| `make em-check`, `make cell-account` | current density of the supply grid, cells added by each stage |
| `make manifest MANIFEST_RUN=NAME` | names, sizes and SHA-256 of the hand-off files |
| `make signoff` | the whole flow to GDS, the ECO, the sign-off runs of both releases and the project's own checks |

`build/` is best made a link to a folder under `/var/cache` before the first
run; make creates it otherwise. Each stage reruns only when the content of
its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off; only `SIGNOFF PASS` counts as signed off. Synthesis,
place and route, the four-state simulator and the equivalence checker are
the team's tools, listed with their versions and steps in
[tools/README.rst](tools/README.rst). Besides them: Verilator, OpenROAD
(pictures), OpenSTA (views read back), KLayout (GDS), Yosys with its ABC
(mutant proofs), Python 3 with NumPy and pytest, and the IHP SG13G2 kit
under `$PDK_ROOT`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking
  and derived sizes
- [doc/interface.rst](doc/interface.rst): ports, packets, registers, ordering
  and resets, with MISSED_BURSTS from release 1.1
- [doc/design_review.rst](doc/design_review.rst): review findings and the run
  that covers each
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst):
  reference model and testbench
- [doc/flow.rst](doc/flow.rst): the implementation flow, with the clock tree
  and the power grid's derivation
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team
- [eco/](eco/): the RTL and bench patches of release 1.1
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
  part of `make signoff`; it was never seen to fail on a bad input, and it
  was not run on the 1.1 GDS.
- Only the static drop is analysed; the effect of the 447 pF of decap on the
  dynamic drop is not measured.
- The current-density check reads the technology LEF's via limits per cut,
  as the SG13G2 Process Specification (Rev. 1.2, section 2.15) gives them:
  mA a via, for 11 years at 105 C. The LEF holds those figures unconverted
  where its syntax means mA/um2; only that literal reading would put the via
  stacks at 1.5 times their limit. Against the specification the grid's worst
  carrier is at 0.24 of its limit (r12), and the kit gives no derating above
  105 C ([doc/flow.rst](doc/flow.rst), Power grid).
- Sign-off's rtl check proves all but 442 of 23,770 compare points of 1.0
  (445 of 23,821 of 1.1); those, in the correlator's split products, rest on
  20,000 random cycles. On this install the count did not vary: 442 in r12,
  r13 and three runs of the check alone (8 jobs, 8 jobs with ten other cores
  busy, 2 jobs), whose miters were equal but for ABC's time stamp and whose
  lists of points were identical. The check settles each point with ABC's
  SAT under a conflict limit of 3,000, which gives the same answer for the
  same miter and tools. The 740 points of a clean-checkout run of `fd9fec2`
  on another install therefore point to another build of the command or its
  tools there; we could not reproduce them. The equivalence of each final
  netlist with its synthesized netlist is a full proof.
- Mutants. The full draw of release 1.0 caught 29 of 30 in r12, r13 and
  later runs here, and 28 of 30 in a clean-checkout run of `fd9fec2` on
  another install. The difference is the mutant without its `trk_start`
  reset, which no bench can catch: `make formal` proves that it changes no
  output, and sign-off replaces it only when its own equivalence proof ends
  within its time limit. That cause is inferred from the proof times of our
  runs (6 to 15 s against a limit of 20 s); the other run's logs were not
  available. So no bench catches it in every run; the proof stands in. The
  patched bench of 1.1 catches the seed forward mutant in all four banks.
  Two control mutants remain survivors in sign-off's count, the report queue
  head without its reset and bit 6 of the idle span counter; `make formal`
  proves that neither changes an output, and refutes a mutation of each that
  does. The proofs run on single modules with the unit tests' latch model of
  the kit's clock gate, and take undefined bits as 0.
- Seed forwarding is placed on purpose only for the first row of a request
  that waits behind another, from the write register; forwarding from the
  second write-back register and to later rows is reached only where traffic
  meets it, and one forwarding branch (`seeds.sv` line 277) is not covered.
- The reset sweeps use one traffic pattern of miss reports; a report made
  while the north side is in reset is not swept. The MISSED_BURSTS sweep
  over the burst-end cycle uses one read position and one terminal.
- The hand-off Liberty views leave out the reset ports' one-period bounds and
  the crossing exceptions. No data port arc is affected; the reset arcs read
  1.7 to 2.6 ns more slack than the block, and the views read up to 0.21 ns
  more port slack than the flat block
  ([doc/integration.rst](doc/integration.rst)).
- The ECO takes out fill only, and sign-off's frozen check compares no fill,
  so the 176 fill cells that made room are counted by the ECO stage
  (`reports/eco_removed.txt`) and not by sign-off; an except that names them
  fails as matching no change.
- The reference model puts the burst end of a miss 2 cycles ahead of the
  design (it calls that cycle nominal), and performs a register read once the
  egress path has room where the design reads when the parser presents it.
  The plan says that the next descriptor is armed in the cycle after the
  report is queued; the design arms it in the same cycle. The count rule of
  MISSED_BURSTS is stated against the cycle in which the miss report is
  queued or dropped, which the bench marks by REPORT_DROPS.
