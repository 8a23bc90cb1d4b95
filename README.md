# BSYNC

BSYNC is the upstream burst synchronizer of a HINOC head-end chip. It takes
the decimated upstream samples (10-bit I and Q, up to one per cycle), finds
each scheduled burst by its two-half preamble, estimates the burst's timing
and fractional frequency offset, and hands the delayed, derotated samples to
the FFT with a start marker and a burst tag. Per-terminal context (64 x 64
bits) and equalizer seeds (4 x 256 x 32 bits) live in SRAM. The MAC programs
the block with in-band packets on a 100 MHz port. The block is hardened flat
on IHP SG13G2 at 160 MHz (release 1.4; 142 MHz before), with seven SRAM
macros.

![routed layout](runs/bsync_layout.png)

## Status

**Release 1.4 is commit `08f1d2c`.** It is a second speed grade of the 1.3
function: `clk_core` at 160 MHz (6.25 ns), in a new layout built from the
RTL, with the outline and pins of 1.3, so that the chip can take either
grade with no change at the block's edge. The same layout serves 142 MHz.
The RTL is that of 1.3; the paths that 6.25 ns made long are closed by a
synthesis margin on `clk_core` and by clocking the SRAMs' read ports
0.5 ns ahead of their registers ([doc/plan.rst](doc/plan.rst), Release
1.4). On a clean checkout of `08f1d2c`, `make signoff
SIGNOFF_ARGS=--release` gave `SIGNOFF PASS` (30 passed, lock checked,
record compared, nothing pending) and the project's checks passed (run
r41, [runs/r41_release_1_4.rst](runs/r41_release_1_4.rst)). The first
release run, r40 on `fcf4729`, gave `SIGNOFF PASS` too, but two project
checks failed on faults of their own, which `08f1d2c` mends. The 1.4
hand-off files are listed in
[runs/handoff_manifest_1_4.csv](runs/handoff_manifest_1_4.csv). CI passed
on a clean clone of `08f1d2c` with an empty `HOME` (`ci: 8 passed`,
7 min 39 s).

The plan of 1.4, with the trial at 6.25 ns on the 1.2 flow (r28), the SRAM
read floor, the clock targets, power at both grades and the droop bound, is
reviewed in [doc/design_review.rst](doc/design_review.rst) (D1 to D17).
RTL changes for timing were tried and not kept, since sign-off found them
worse (runs r36 to r38). Integration notes for 1.4, with the timing views,
the constraints of both grades and the power at each, are in
[doc/integration.rst](doc/integration.rst).

**Release 1.3 is commit `c4dad5e`.** A write of any value to REPORT_DROPS
(0x006) or MISSED_BURSTS (0x008) now clears that counter, in the cycle
after the write, with no error report and without losing the events of that
cycle ([doc/interface.rst](doc/interface.rst), Event counter clears). The
change was a metal-only ECO on the release 1.2 layout: a scripted stage
took 82 of 1.2's spare cells in 9 islands, rewired them in Via1 to Metal4
and moved, added, removed or resized no cell. Metal1, Via4, Metal5,
TopVia1, TopMetal1 and every base layer are those of 1.2. In that commit
the RTL and bench changes were patches that make applied to copies of the
1.2 sources. They are now folded into `rtl/`, `tb/` and the north unit
bench, and the ECO configuration, patches, stage and checks have left
HEAD. On a clean checkout of `c4dad5e`, `make signoff
SIGNOFF_ARGS=--release` built 1.2 from RTL to GDS and 1.3 from it, and gave
`SIGNOFF PASS` on both configurations with the release bars (30 and 31
passed, lock checked, record compared, nothing pending); the project's
checks passed on both layouts (run r27, 94 min,
[runs/r27_release_1_3.rst](runs/r27_release_1_3.rst)). An earlier try on
`a4b2d76` (r25) was cut off with its machine and has no verdict. The 1.3 hand-off
files are listed in
[runs/handoff_manifest_1_3.csv](runs/handoff_manifest_1_3.csv).

The plan of the change, its gates, spare cells, timing and masks is the
plan's section Release 1.3 ([doc/plan.rst](doc/plan.rst)), reviewed in
[doc/design_review.rst](doc/design_review.rst) (C1 to C14). Integration
notes for 1.3 are in [doc/integration.rst](doc/integration.rst), and
[runs/bsync_eco_1_3.png](runs/bsync_eco_1_3.png) shows the spare cells in
use, the counters and the new nets.

**Release 1.2 is commit `2df4e1c`** (run r22,
[runs/r22_release_1_2.rst](runs/r22_release_1_2.rst)). It is a new layout
of release 1.1's function that draws 18.6% less power: 76.54 mW on the
sign-off workload at the typical corner, against 94.03 mW for 1.1, with 82
clock gates in the RTL, 675 spare cells in 44 islands and decap placed by
the charge drawn at the clock edge. Its layout is the base of 1.3 and
rebuilds from its own commit.

**Release 1.1 is commit `eb5e365`** (run r16,
[runs/r16_release_1_1.rst](runs/r16_release_1_1.rst)). It added the
register MISSED_BURSTS (0x008) to the 1.0 layout as a functional ECO. Its
sources are folded into `rtl/` and `tb/` of 1.2, and its ECO configuration,
patches and stage have left HEAD. **Release 1.0 is commit `ef48ea1`** (run
r13, [runs/r13_release.rst](runs/r13_release.rst)). Each older release
rebuilds from its own commit, in a clean clone with `build/` linked to a
folder of its own. The clone must stand apart from this tree's locked
files, because the lock now holds the limits and bench of 1.4:

    git clone REPO bsync-1.3 && cd bsync-1.3 && git checkout c4dad5e
    make signoff SIGNOFF_ARGS=--release     # 1.2 layout, the 1.3 ECO, both sign-offs

and the same with `2df4e1c` for 1.2 alone, `eb5e365` for the 1.0 layout
with the 1.1 ECO and both sign-offs, and `ef48ea1` for 1.0 alone. At HEAD,
`make signoff` builds release 1.4 from the RTL, with a clk_core period of
6.25 ns. Nothing at HEAD is read by the older builds. Their figures stand
in the run records and in [runs/runs.csv](runs/runs.csv); the table below
keeps them beside 1.3's.

## Targets and results

Release 1.4's figures are from its release run r41 (commit `08f1d2c`),
whose layout and sign-off figures equal those of r40 and of the record run
r39. Release 1.3's are from r27 (commit `c4dad5e`) and 1.2's from r22
(commit `2df4e1c`); 1.0 and 1.1 are in their run records (r12 to r16).
Each run has a record in [runs/](runs/).

| target | specification | 1.4 (r41) | 1.3 (r27) | 1.2 (r22) |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, extracted | 6.25 ns from 1.4 (7.04 ns before), slack >= 0 | +0.568 ns | +0.443 ns at 7.04 ns | +0.443 ns at 7.04 ns |
| setup, typical / fast | >= 0 | +1.470 / +1.943 ns | +2.024 / +2.615 ns | the same |
| hold, slow / typical / fast, func and shift | >= 0 | +0.281 / +0.164 / +0.084 ns | +0.334 / +0.184 / +0.071 ns | the same |
| shift mode setup, slow / typical / fast | 40 ns | +26.20 / +26.81 / +27.15 ns | +26.19 / +26.84 / +27.21 ns | the same |
| the same layout at 7.04 ns, setup slow / hold fast (flow's timer) | >= 0 | +1.206 / +0.081 ns (`make handoff`) | | |
| NCO phase loop, no exception | met | +0.491 ns | +0.663 ns | +0.663 ns |
| moving-sum loops, no exception | met | +0.835 ns (sum_p_re) | +0.841 ns (sum_r1) | +0.841 ns (sum_r1) |
| SRAM reads, worst (flow's extraction) | met | +0.560 ns (DL2), writes at least +0.613 ns; read clocks 0.5 to 0.6 ns ahead | | |
| throughput | 1000 east samples per 1,000 cycles | 1000 | 1000 | 1000 |
| correction reaches the NCO | within 21 cycles | 19 cycles by design; the bound is an RTL assertion in every bench run | the same | the same |
| west-to-east latency | 2L samples plus at most 16 cycles | 2L samples plus 15 cycles, every burst | the same | the same |
| power, workload, typical | at most 94.0 mW at 160 MHz; at most 84.6 mW at 142 MHz | 86.13 mW at 160 MHz; 76.99 mW at 142 MHz (`make power-grade`) | 76.55 mW at 142 MHz | 76.54 mW |
| static IR drop per rail | 3% | 0.26% (3.11 mV) | 0.28% (3.39 mV) | 0.28% (3.39 mV) |
| dynamic droop, worst region (estimate) | within the setup margin at 1.08 V | 53.3 mV against 108.7 mV | 47.2 mV against 81.3 mV | 47.2 mV against 81.3 mV |
| grid current density | within the technology LEF's limits | worst carrier at 0.81 of the LEF's figure | not run | 0.66 of the LEF's figure |
| signals / supply layers | Metal1 to Metal5 / Metal5, TopMetal1 | Metal2 to Metal5 / Metal5 over SRAMs, TopMetal1 | the same | the same |
| outline | 1.6:1, long edges north and south; die at most 2,473,200 um2 | 1,988.64 x 1,243.62 um (2,473,112 um2); pins equal to 1.3's, LEF antenna figures new | as 1.2 | the same |
| utilization, final | 54% at the start | 63.2% | 62.7% | 62.7% |
| standard cells | about 31,000 (estimate) | 58,080 synthesized, 68,154 placed without decap and fill | 66,687 placed | 56,120 synthesized, 66,687 placed |
| clock gates / clock tree cells | | 82 / 2,416 | 82 / 2,412 | 82 / 2,412 |
| clock insertion and skew, clk_core, slow | insertion at most 1.5 ns, skew at most 0.30 ns (plan) | 1.446 ns mean, skew 0.252 ns (0.242 ns by sign-off) | 1.576 ns, 0.250 ns | the same |
| spare cells | about 1% of placed cells | 675 in 44 islands, none used | 82 of 675 used | 675 in 44 islands |
| wire length / vias | | 2.946 m / 489,224 | 3.005 m / 480,677 | 2.986 m / 479,851 |
| coverage | 90% lines and branches | 99.5% / 95.3% | 99.5% / 95.3% | 99.5% / 95.2% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 |
| DRC, LVS, antenna, routing | clean | clean | clean | clean |
| stricter antenna deck (diodes beside SRAM pins) | clean | no marker | no marker | no marker |

Stage power of 1.4 on the final layout (OpenROAD's `report_power` on the
workload's gate-level activity, `make power-stage`, in r41): 86.62 mW at
6.25 ns against sign-off's 86.13 mW, and 76.99 mW at 7.04 ns (`make
power-grade`). Stage power of 1.2: 65.30 mW after synthesis (no clock tree,
no scan), 66.46 mW after placement and 76.74 mW on the final layout, against
sign-off's 76.54 mW.

The outline follows from the 1.0 RTL's synthesized area at 54%
([doc/plan.rst](doc/plan.rst), Floorplan): 812,055 um2 of cells and 440,976
um2 of macros give a core of 2,320,428 um2, 1,926.8 um wide at 1.6:1, which
rounds to whole sites and rows. 1.2 takes that released core
(`CORE_SIZE`) and 1.1's pins from a table of the 1.1 abstract, since its
own netlist would have sized the core one site column and one row larger
(r17).

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
coverage, mutants), the reference model's case check and unit tests, the
four-state reset check, the flow through global placement with its
constraint, macro and supply checks, the floorplan and scan check, the
equivalence proof of the placed netlist against the RTL, and the early
sign-off run on the placed DEF. On a clean clone with an empty `HOME`,
`.ci/run` took 7 min 39 s on commit `08f1d2c` (`ci: 8 passed`).

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator, the reset sweeps included |
| `make bench-4state` | the same runs in the four-state simulator |
| `make xcheck` | no control output unknown after reset |
| `make -C tests/unit` | unit benches of the north interface, memories and synchronizers; `survivors` applies the two surviving mutants and the late and early counter clears to copies of the RTL and must see the north bench fail |
| `make formal` | ten proofs: mutants and clock gates that change no output, each with a twin that must fail |
| `make synth`, `place`, `cts`, `route`, `final` | the flow stage by stage |
| `make equiv-final` | final netlist against the RTL |
| `make equiv-release`, `test-equiv-release` | the synthesized netlist against the synthesized 1.3 sources, register by register, with each clock gate as its registers' enable; a copy with one FIFO bit swapped must fail, and is found not equivalent in r41 (against the 1.1 sources of 1.2 the verdict was inconclusive, naming `u_egress_fifo.mem_q[3][4]` as the point that differs, which the test also accepts). Both need the git history, for the 1.3 sources as folded in at `5bc4f35` |
| `make scan-shift` | a pattern through every scan chain of a netlist |
| `make spares` | lists the spare cells of the final DEF and checks each island's mix and ties; a damaged copy must fail |
| `make handoff`, `handoff-pins` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC at 6.25 and 7.04 ns, loop reports, timing at 7.04 ns, each view read back; the LEF's pins against 1.1's |
| `make checks`, `make clock-report`, `test-clock-report` | final timing, clock tree and gates, floorplan and utilization checks; the clock report fails on the clock targets (insertion, skew, SRAM read clocks), and on tight limits in its test |
| `make droop`, `test-droop` | the dynamic droop estimate of each region on a sign-off run, and its three bad inputs |
| `make antenna-strict`, `test-antenna-strict` | the kit's antenna deck without the credit for a driver joined only in a higher metal, on the final GDS, and on a GDS that must fail |
| `make em-check`, `make cell-account` | current density of the supply grid, cells added by each stage |
| `make power-units`, `bank-activity`, `power-stage STAGE=...` | power by unit and kind from a sign-off run, each register bank's load share on the workload, and stage power after synthesis, placement or on the final layout |
| `make power-grade`, `test-power-grade` | power of the final layout at 142 MHz (workload and timing at 7.04 ns) against 84.6 mW, and its verdict seen to fail |
| `flow/path_classes.tcl` | worst setup slack by class of path for a stage (`PATHS_STAGE`, `PATHS_SPEF`): loops, SRAM reads and writes, ports, clock gate enables, each unit |
| `make decap-targets` | the decap of each region from a named sign-off run (`flow/decap_targets.csv`) |
| `make manifest MANIFEST_RUN=NAME MANIFEST=FILE` | names, sizes and SHA-256 of the hand-off files |
| `make signoff` | the whole flow to GDS, the hand-off, sign-off and the project's own checks |

`build/` is best made a link to a folder under `/var/cache` before the first
run; make creates it otherwise. Each stage reruns only when the content of
its inputs changes.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off; only `SIGNOFF PASS` counts as signed off. Synthesis,
place and route, the four-state simulator and the equivalence checker are
the team's tools, listed with their versions and steps in
[tools/README.rst](tools/README.rst); the simulator's Verilator-compatible
build also runs the gate-level workload for stage power. Besides them:
Verilator, OpenROAD (pictures, stage power), OpenSTA (views read back),
KLayout (GDS, the stricter antenna deck), Yosys with its ABC (proofs),
ngspice (the droop bound's fit), Python 3 with NumPy and pytest,
and the IHP SG13G2 kit under `$PDK_ROOT`.

## Documents

- [doc/plan.rst](doc/plan.rst): the specification, with floorplan, clocking,
  derived sizes and the power plan of 1.2
- [doc/interface.rst](doc/interface.rst): ports, packets, registers, ordering
  and resets
- [doc/design_review.rst](doc/design_review.rst): review findings and the run
  or test that covers each
- [doc/model.rst](doc/model.rst), [doc/verification.rst](doc/verification.rst):
  reference model, testbench, proofs and mutants
- [doc/flow.rst](doc/flow.rst): the implementation flow, with the clock tree,
  the power grid's derivation, decap and the droop estimate
- [doc/integration.rst](doc/integration.rst): integration notes for the chip
  team, with the views, power and spare cells
- [runs/](runs/): the run table and a record of each run that decided
  something

## Open items and known weaknesses

Nothing is pending in `signoff/pending`, and no locked limit misstates the
requirements. What follows is left open, estimated or weak. Items of 1.4
come first.

- The RTL was not changed for 160 MHz. Changes aimed at the trial's worst
  paths were built and judged by sign-off, and lowered its slack (a loaded
  DL2 output, and 155 more registers that took the `clk_core` tree to
  1.70 ns of mean insertion), so they were not kept (runs r36 to r38). The
  deep datapath stages close on the synthesis margin alone, at +0.42 to
  +0.48 ns by the flow's estimate, and the NCO loop at +0.491 ns.
- The flow's own timing stands 0.15 ns under sign-off's on the 1.4 layout
  (+0.416 against +0.568 ns), against 0.07 ns in 1.2; the flow's figures in
  the plan and the run records are its own.
- The SRAM read clocks stand 0.5 to 0.6 ns ahead of the registers, which
  takes that much from the macros' input setup (still over 0.5 ns) and adds
  it to their read paths' hold. The droop estimate treats a read path's
  macro access like logic under the alpha-power fit, and does not model the
  SRAMs' own current, so the figures of the regions beside the delay lines
  are estimates.
- The droop bound takes sign-off's worst setup slack for the whole block,
  not each region's own.
- The 142 MHz power comes from the project's script on the 160 MHz layout,
  not from sign-off, which reads one period. The workload brings a sample
  in 99% of the cycles at either period; a real 128 MS/s input at 160 MHz
  fills 80% of them and draws less.
- The 142 MHz grade's timing at 7.04 ns is the flow's timer on the final
  layout and extraction (`make handoff`), not sign-off's.
- The clock tree's skew target is 0.30 ns, against 0.250 ns in 1.2; the
  skew is 0.252 ns (0.242 ns by sign-off).
- The kit gives no resolution time constant for the synchronizers, so no
  failure rate is computed at 6.25 ns; the plan gives the resolution time.
- The review's first reading ended after its eleventh finding, and a
  second reading supplied the rest (D12 to D17).
- Items of 1.3 stand as its record gives them
  ([runs/r27_release_1_3.rst](runs/r27_release_1_3.rst)), but those of its
  ECO, which 1.4 does not carry. The north unit bench now puts two to five
  drops and a miss into the clear cycle and is seen to fail on a late and
  an early clear. The check at the ports that places the clear cycle was
  still not seen failing on a late clear, which other checks catch first.

- The block places 2.2 times the specification's estimate of 31,000 cells
  (68,154 in r41, 66,687 in r22; synthesis gives 1.9 times). The matched filter is at
  24 taps, the nearest to the estimate that keeps L = 16 unambiguous
  ([runs/taps.rst](runs/taps.rst)); the rest is the full-precision sample
  path, its pipelines and the two FIFOs.
- The dynamic drop is estimated, not analysed. `make droop` takes the
  charge that each region's cells draw in the first 0.5 ns after the
  `clk_core` edge (from sign-off's per-instance power) against the region's
  decap and a lumped model of its rails, via stacks and straps, in the
  workload's average and with every gate open. In r41 the worst region
  sags 53.3 mV against its bound of 108.7 mV (47.2 of 81.3 mV in 1.2), the
  sag that would use up the
  slow corner's setup slack at 1.08 V by an alpha-power fit to the kit's
  slow models ([doc/flow.rst](doc/flow.rst), Decap and dynamic drop). It
  leaves out the package's inductance and resonance, sharing between
  regions beyond the lumped model, glitches, the SRAMs' own current profile
  and the time profile within the window. Its slow-corner charge takes the
  slow-to-typical power ratio 0.818 from the layout tool's power report,
  which gives a register's clock pin half the power that sign-off gives;
  the ratio was not measured with sign-off's figures. Hold at the fast
  corner is printed and not judged: in r41 a sag of 92.1 mV would use up
  the 0.084 ns of hold slack, and the worst region would sag about 64 mV,
  but the fast corner's power and window were not measured.
- Metal5 straps stand only over the SRAMs. Over the cells, TopMetal1 reaches
  the rails by via stacks, because Metal5 straps on the rails walled off
  north-south routing (run r08).
- The density rules were not run: the block draws no metal fill, which the
  chip adds. At a release sign-off leaves out the kit's extra DRC rules for
  a design of over 10,000 cells; they were run alone on the same layout
  (sign-off's drc check on r21's files) and passed in 23 min.
- The current-density check reads the technology LEF's via limits per cut,
  as the SG13G2 Process Specification (Rev. 1.2, section 2.15) gives them:
  mA a via, for 11 years at 105 C. The LEF holds those figures unconverted
  where its syntax means mA/um2; only that literal reading would put the via
  stacks over their limit, at 1.66 times in 1.2 (1.5 in 1.0). `make
  em-check`, part of `make signoff` from 1.4, puts the grid's worst carrier
  at 0.81 of the LEF's figure in r41 (a cell's Metal1 supply pin; 0.66 in
  1.2, which was 0.29 of the specification's), and the kit gives no
  derating above 105 C ([doc/flow.rst](doc/flow.rst), Power grid).
- Sign-off's rtl check proves all but 450 of 23,821 compare points of 1.4
  (r41; 450 of 23,818 in 1.2, 442 of 23,770 in 1.0 and 445 of 23,821 in
  1.1); those, in the
  correlator's split products, rest on 20,000 random cycles. The
  equivalence of the placed and final netlists with the RTL is a full
  proof. The count also depends on whether the check's second ABC step ends
  within its time limit: in a clean-checkout run of `c8b8f31` the 1.0
  check's step had not ended, with other checks busy, and left 740 points
  to random cycles, where the 1.1 check's step ended after 5 min 37 s. The
  earlier README blamed another build of the command or its tools, which
  was wrong. `patience = 6` now gives that step 12 minutes.
- Mutants: sign-off caught 28 of 30 and 19 of 20 in control. Survivors 15
  (the seed write-back skid gate's clock stuck at 0) and 18 (the egress
  buffer's later words waiting for an idle port) change outputs that the
  locked bench does not reach; they stay as misses of the bench, and `make
  -C tests/unit survivors`, in `make signoff`, sees the north unit bench
  fail on each. Control survivor 90 (`u_report.head_q` without reset) is
  proved to change no output by `make formal`. Mutants that sign-off sets
  aside by rule are redrawn by it and not proved here.
- Branch coverage is 95.3% (99.5% of lines) in 1.4, against 98.8% in 1.1. Of the
  29 uncovered branches, 26 are a gated register's own hold branch, which
  no clock edge reaches because the gate passes no edge when the register
  would hold; two are case defaults; one is forwarding from the seed
  write-back skid (`seeds.sv`), which the locked bench never fills (the
  north unit bench does).
- The CORDIC's hold proof (`cordic_hold`) assumes what the matched filter
  does: its maximum changes only together with `max_valid`. That
  assumption is not proved on the matched filter.
- `make equiv-release` needs the git history (it synthesizes the 1.3
  sources as folded in at `5bc4f35`), so it runs in `make signoff` and not
  in CI.
- In 1.2, three clock gates whose registers spread over 364 to 1,201 um stood 114
  to 183 um from their registers, over the clock report's 100 um rule for
  gates with registers within 200 um; the report listed them as spread, with
  their subtree delay and offset, all within 0.1 ns of the clock's mean
  ([doc/design_review.rst](doc/design_review.rst), P3).
- The 59 spare flops sit on clock leaves so that a metal-only change needs
  no new clock buffer; they draw about 0.35 mW.
- Stage power uses the simulator's Verilator-compatible build for the
  gate-level workload runs, because Verilator 5.046 stops with an internal
  error on the gated netlists ([tools/README.rst](tools/README.rst)). Its
  final-layout figure is within 0.3% of sign-off's.
- Seed forwarding is placed on purpose only for the first row of a request
  that waits behind another, from the write register; forwarding from the
  skid and to later rows is reached only where traffic meets it.
- The reset sweeps use one traffic pattern of miss reports; a report made
  while the north side is in reset is not swept. The MISSED_BURSTS sweep
  over the burst-end cycle uses one read position and one terminal.
- The hand-off Liberty views leave out the reset ports' one-period bounds and
  the crossing exceptions. No data port arc is affected; the views read up
  to 0.39 ns more port slack than the flat block in r22, and up to 0.69 ns
  in r41, where the widest differences were not traced to their ports
  ([doc/integration.rst](doc/integration.rst)).
- The reference model puts the burst end of a miss 2 cycles ahead of the
  design (it calls that cycle nominal), and performs a register read once the
  egress path has room where the design reads when the parser presents it.
  The count rule of MISSED_BURSTS is stated against the cycle in which the
  miss report is queued or dropped, which the bench marks by REPORT_DROPS.
