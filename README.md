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

Release 1.3's figures are from its release run r27 (commit `c4dad5e`);
r24 and r26 built the same 1.3 layout, and sign-off found the same
figures. Release 1.2's are from r22 (commit `2df4e1c`), and r27 rebuilt
that layout equal to it. The 1.0 and 1.1 figures are from r12 (commit
`ce61d87`, the 1.0 layout, rebuilt equal in r13) and r14 to r16 (1.1).
Each run has a record in [runs/](runs/). The current density, the stage
power and the drc check with the kit's extra rules were measured on the
files of r21, whose layout is r22's; on 1.3 only the extra rules were run
(r24).

| target | specification | 1.3 (r27) | 1.2 (r22) | 1.0 / 1.1 (r12, r16) |
|---|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, extracted | 7.04 ns, slack >= 0 | +0.443 ns | +0.443 ns | +0.674 ns |
| hold, slow / typical / fast | >= 0 | +0.334 / +0.184 / +0.071 ns | +0.334 / +0.184 / +0.071 ns | +0.178 / +0.117 / +0.057 ns |
| shift mode setup, slow | 40 ns | +26.19 ns | +26.19 ns | +26.5 ns |
| NCO phase loop, no exception | met | +0.663 ns | +0.663 ns | +0.742 ns |
| moving-sum loops, no exception | met | +0.841 ns (sum_r1) | +0.841 ns (sum_r1) | +0.733 ns (sum_r2) |
| throughput | 1000 east samples per 1,000 cycles | 1000 | 1000 | 1000 |
| correction reaches the NCO | within 21 cycles | 19 cycles by design; the bound is an RTL assertion in every bench run | the same | the same |
| west-to-east latency | 2L samples plus at most 16 cycles | 2L samples plus 15 cycles, every burst | the same | the same |
| power, workload, typical | goal at most 84.6 mW (plan target 82.0) | 76.55 mW | 76.54 mW | 93.9 / 94.0 mW |
| static IR drop per rail | 3% | 0.28% (3.39 mV); the block keeps 1% | 0.28% (3.39 mV) | 0.27% (3.27 mV) |
| dynamic droop, worst region (estimate) | within the setup margin at 1.08 V | 47.2 mV against 81.3 mV | 47.2 mV against 81.3 mV | not estimated (42.2 mV of 126.2 mV by the later model on r16) |
| grid current density | within the technology LEF's limits | not run (the grid of 1.2) | worst carrier at 0.66 of the LEF's figure, 0.29 of the specification's | 0.54, 0.24 |
| signals / supply layers | Metal1 to Metal5 / Metal5, TopMetal1 | Metal2 to Metal5 / Metal5 over SRAMs, TopMetal1 | the same | the same |
| outline | 1.6:1, long edges north and south; die at most 2,473,200 um2 | as 1.2; pins and LEF equal to 1.2's | die 1,988.64 x 1,243.62 um (2,473,112 um2), core 1,927.20 x 1,213.38 um; pins equal to 1.1's | the same |
| starting utilization | 54% | 62.7% final | 62.7% final | 53.6% at the floorplan, 61.6% final |
| standard cells | about 31,000 (estimate) | 66,687 placed, as 1.2 | 56,120 synthesized, 66,687 placed without decap and fill | 53,843 and 64,979 (1.0) |
| ECO: cells added, removed, moved, resized | 0 each (1.3 goals) | 0, 0, 0, 0 | | |
| ECO: nets rerouted | at most 200 (1.3 goal, from the plan) | 177 (157 with changed pins, 20 neighbours) | | |
| ECO: masks | Metal5, TopVia1, TopMetal1 held | Via1 to Metal4 change (6); Metal1, Via4 and up and every base layer held | | |
| clock gates / clock tree cells | | 82 / 2,412 | 82 / 2,412 | 12 / 1,547 (1.1) |
| clock skew, clk_core / clk_fab, slow | | 0.250 / 0.080 ns (0.197 ns by sign-off); every arrival within 9.1 ps of 1.2's | 0.250 / 0.080 ns (final checks; 0.197 ns by sign-off) | 0.140 / 0.045 ns |
| clock insertion, clk_core / clk_fab, slow | | 1.576 / 1.114 ns mean | 1.576 / 1.114 ns mean | 1.355 / 0.889 ns mean |
| spare cells | about 1% of placed cells | 82 of 675 used, in 9 of 44 islands | 675 in 44 islands | none |
| coverage | 90% lines and branches | 99.5% / 95.3% (patched RTL and bench) | 99.5% / 95.2% | 99.5% / 98.4%; 99.5% / 98.8% |
| mutants | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 | 28 of 30, 19 of 20 | 29 of 30, 18 of 20; 30 of 30, 19 of 20 |
| DRC, LVS, antenna, routing | clean | clean; DRC with the kit's extra rules in r24, on the same stage and inputs | clean; DRC with the kit's extra rules run alone on the same layout | clean |
| stricter antenna deck (diodes beside SRAM pins) | clean | no marker | no marker (`make antenna-strict` in `make signoff`) | no marker (by hand, r12) |

Stage power of 1.2 (OpenROAD's `report_power` on the workload's gate-level
activity, `make power-stage`): 65.30 mW after synthesis (no clock tree, no
scan), 66.46 mW after placement and 76.74 mW on the final layout, against
sign-off's 76.54 mW; by unit in the release record.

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
`.ci/run` took 7 min 13 s on commit `f1fd77e` (`ci: 9 passed`).

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator, the reset sweeps included |
| `make bench-4state` | the same runs in the four-state simulator |
| `make xcheck` | no control output unknown after reset |
| `make -C tests/unit` | unit benches of the north interface, memories and synchronizers; `survivors` applies the two surviving mutants to copies of the RTL and must see the north bench fail |
| `make formal` | ten proofs: mutants and clock gates that change no output, each with a twin that must fail |
| `make synth`, `place`, `cts`, `route`, `final` | the flow stage by stage |
| `make equiv-final` | final netlist against the RTL |
| `make equiv-release`, `test-equiv-release` | the 1.2 netlist against the synthesized 1.1 sources, register by register, with each clock gate as its registers' enable; a copy with one FIFO bit swapped must fail. Its verdict is inconclusive, since the clock gate cells have no partner by name, and it names `u_egress_fifo.mem_q[3][4]` as the point that differs, which the test accepts. Both need the git history, for the 1.1 sources as folded in at `cc44205` |
| `make scan-shift` | a pattern through every scan chain of a netlist |
| `make spares` | lists the spare cells of the final DEF and checks each island's mix and ties; a damaged copy must fail |
| `make handoff`, `handoff-pins` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC, loop reports, each view read back; the LEF's pins against 1.1's |
| `make checks`, `make clock-report` | final timing, clock tree and gates, floorplan and utilization checks |
| `make droop`, `test-droop` | the dynamic droop estimate of each region on a sign-off run, and its three bad inputs |
| `make antenna-strict`, `test-antenna-strict` | the kit's antenna deck without the credit for a driver joined only in a higher metal, on the final GDS, and on a GDS that must fail |
| `make em-check`, `make cell-account` | current density of the supply grid, cells added by each stage |
| `make power-units`, `bank-activity`, `power-stage STAGE=...` | power by unit and kind from a sign-off run, each register bank's load share on the workload, and stage power after synthesis, placement or on the final layout |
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
requirements. What follows is left open, estimated or weak. Items of 1.3
come first; the rest hold for the 1.2 layout, which 1.3 keeps, unless they
say otherwise.

- 1.3 changes six masks, Via1 to Metal4. Metal4 and Via3 change because 14
  of the nets whose pins the ECO moves had Metal4 wires in 1.2, and the
  router rewires a net whole; holding them would need a net's wire cut back
  from a pin it loses, which the stage does not do. Masking the counters on
  the D side, which keeps the Q nets, could hold them; it was not tried
  for 1.3 ([doc/plan.rst](doc/plan.rst), Release 1.3, Masks).
- The router shifted the wires of 20 neighbouring nets to reach spare pins
  (Metal1 to Metal4 only, listed in the route compare), so 177 nets were
  rerouted where 157 changed pins. Only nets with no wire on a held layer,
  or that pass over an island in use, were free to move; clock nets were
  fixed. The wire length grew by 19.3 mm (0.65%).
- Four inverters of 1.2 that fed only a count bit's next-state logic now
  drive no load, and the spare cells that 1.3 did not use keep their ties.
  The two strobe flops joined chain 3, which holds 930 flops.
- Masks of REPORT_DROPS and MISSED_BURSTS stand in islands up to 390 um
  from the loads they drive (the near islands hold 60 cells). The block's
  worst setup slack stays that of 1.2; the worst paths through the rewired
  nets have +0.585 ns of setup at the slow corner and +0.146 ns of hold at
  the fast corner (r27, `make eco-paths` at `c4dad5e`).
- The bench checks the clears against the interface on the RTL, and
  sign-off's gatesim check runs the same twelve runs on the 1.3 final
  netlist without delays. The review asked for bench cases of descriptors,
  context and seed writes whose fields equal 0x006 or 0x008; they are not
  in the bench, and only the equivalence proofs cover that decode.
- The bench cannot put more than one drop in the clear cycle, since the
  interface gives no traffic a way to reach it with more, so a clear cycle
  with several drops is not checked, in the unit bench either. The check
  that places the clear cycle at the ports was seen to fail on a clear one
  cycle early; a clear one cycle late fails other checks first, so that
  check was not seen to fail on it. The check of clears in consecutive
  packets compares against the same pair with a THRESHOLD write, not
  against absolute counts. A report produced while `rst_fab_n` is asserted
  is not swept ([doc/verification.rst](doc/verification.rst)).
- The mutated RTL copies behind these statements (twenty single changes,
  then three for the new checks) were built and run by hand with scratch
  scripts that are not kept.
- The current-density check and stage power were not run on 1.3; its grid
  is that of 1.2, and it adds no cell.
- The first 1.3 release try (r25, on `a4b2d76`) was cut off with its
  machine and left no verdict or log; r27 is the release run.

- The block places 2.2 times the specification's estimate of 31,000 cells
  (66,687 in r22; synthesis gives 1.8 times). The matched filter is at
  24 taps, the nearest to the estimate that keeps L = 16 unambiguous
  ([runs/taps.rst](runs/taps.rst)); the rest is the full-precision sample
  path, its pipelines and the two FIFOs.
- The dynamic drop is estimated, not analysed. `make droop` takes the
  charge that each region's cells draw in the first 0.5 ns after the
  `clk_core` edge (from sign-off's per-instance power) against the region's
  decap and a lumped model of its rails, via stacks and straps, in the
  workload's average and with every gate open. In r22 the worst region
  sags 47.2 mV against its bound of 81.3 mV, the sag that would use up the
  slow corner's setup slack at 1.08 V by an alpha-power fit to the kit's
  slow models ([doc/flow.rst](doc/flow.rst), Decap and dynamic drop). It
  leaves out the package's inductance and resonance, sharing between
  regions beyond the lumped model, glitches, the SRAMs' own current profile
  and the time profile within the window. Its slow-corner charge takes the
  slow-to-typical power ratio 0.818 from the layout tool's power report,
  which gives a register's clock pin half the power that sign-off gives;
  the ratio was not measured with sign-off's figures. Hold at the fast
  corner is printed and not judged: a sag of 73.5 mV would use up the
  0.071 ns of hold slack, and the worst region would sag about 57 mV, but
  the fast corner's power and window were not measured.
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
  stacks over their limit, at 1.66 times in 1.2 (1.5 in 1.0). Against the specification the grid's worst
  carrier is at 0.29 of its limit in 1.2 (a cell's Metal1 supply pin,
  `make em-check` by hand on the r21 layout, the same as r22's; it is not part of
  `make signoff`), and the kit gives no derating above 105 C
  ([doc/flow.rst](doc/flow.rst), Power grid).
- Sign-off's rtl check proves all but 450 of 23,818 compare points of 1.2
  (r22; 442 of 23,770 in 1.0 and 445 of 23,821 in 1.1); those, in the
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
- Branch coverage is 95.2% (99.5% of lines), against 98.8% in 1.1. Of the
  29 uncovered branches, 26 are a gated register's own hold branch, which
  no clock edge reaches because the gate passes no edge when the register
  would hold; two are case defaults; one is forwarding from the seed
  write-back skid (`seeds.sv`), which the locked bench never fills (the
  north unit bench does).
- The CORDIC's hold proof (`cordic_hold`) assumes what the matched filter
  does: its maximum changes only together with `max_valid`. That
  assumption is not proved on the matched filter.
- `make equiv-release` needs the git history (it synthesizes the 1.1
  sources as folded in at `cc44205`), so it runs in `make signoff` and not
  in CI.
- Three clock gates whose registers spread over 364 to 1,201 um stand 114
  to 183 um from their registers, over the clock report's 100 um rule for
  gates with registers within 200 um; the report lists them as spread, with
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
  to 0.39 ns more port slack than the flat block in r22
  ([doc/integration.rst](doc/integration.rst)).
- The reference model puts the burst end of a miss 2 cycles ahead of the
  design (it calls that cycle nominal), and performs a register read once the
  egress path has room where the design reads when the parser presents it.
  The count rule of MISSED_BURSTS is stated against the cycle in which the
  miss report is queued or dropped, which the bench marks by REPORT_DROPS.
