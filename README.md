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

**Signed off.** `make signoff` on a clean checkout of commit `e932d99`
built the block from RTL to GDS and gave `SIGNOFF PASS` (30 checks passed,
the kit's extra DRC rules included; frozen, rebuilt, levels and faults not
applicable), and the project's own checks passed (run r11). Runs r09 (commit
`ab847f6`, which recorded the figures in `runs/signoff.csv`) and r10 (commit
`5bdc527`) built the same layout and also passed.

The RTL is frozen at commit `f9386e3`. Later RTL changes need a reason from a
report, a review or a failing test.

## Targets and results

Figures are from run r09 (commit `ab847f6`); runs r10 and r11 rebuilt the
same layout and sign-off found their figures equal to them. Each run has a record in [runs/](runs/).

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV, extracted | 7.04 ns, slack >= 0 | +0.723 ns | r09 |
| hold, slow / typical / fast | >= 0 | +0.230 / +0.184 / +0.053 ns | r09 |
| shift mode setup, slow | 40 ns | +25.9 ns | r09 |
| NCO phase loop, no exception | met | +0.771 ns | r09 |
| moving-sum loops, no exception | met | +0.826 ns (sum_p_re) | r09 |
| throughput | 1000 east samples per 1,000 cycles | 1000 | r09 |
| correction reaches the NCO | within 21 cycles | 19 cycles by design; the 21-cycle bound is an RTL assertion in every bench run | r09 |
| west-to-east latency | 2L samples plus at most 16 cycles | 2L samples plus 15 cycles, every burst | r09 |
| static IR drop per rail | 3% | 0.14% (1.72 mV) | r09 |
| signals / supply layers | Metal1 to Metal5 / Metal5, TopMetal1 | Metal2 to Metal5 / Metal5 over SRAMs, TopMetal1 | r09 |
| outline | 1.6:1, long edges north and south | die 1,988.64 x 1,243.62 um, core 1,927.20 x 1,213.38 um | r09 |
| starting utilization | 54% | 53.6% at the floorplan, 61.8% final | r09 |
| standard cells | about 31,000 (estimate) | 53,843 synthesized without buffers, 66,288 placed | r09 |
| clock skew, clk_core / clk_fab, slow | | 0.151 / 0.027 ns | r09 |
| clock insertion, clk_core / clk_fab, slow | | 1.36 / 0.91 ns mean | r09 |
| power, workload, typical | | 93.5 mW | r09 |
| coverage | 90% lines and branches | 98.9% / 97.7% | r09 |
| mutants | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | r09 |
| DRC, LVS, antenna, routing | clean | clean, DRC with the kit's main and extra rules | r11 |
| stricter antenna deck (diodes beside SRAM pins) | clean | no marker | r11 |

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
sign-off run on the placed DEF.

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator |
| `make bench-4state` | the same runs in the four-state simulator |
| `make xcheck` | no control output unknown after reset |
| `make synth`, `place`, `cts`, `route`, `final` | the flow stage by stage |
| `make equiv-final` | final netlist against the RTL |
| `make scan-shift` | a pattern through every scan chain of a netlist |
| `make handoff` | GDS, LEF, Liberty at the slow and fast corners, netlist, SPEF, SDC |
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
(pictures), KLayout (GDS), Python 3 with NumPy and pytest, and the IHP SG13G2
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
- [doc/flow.rst](doc/flow.rst): the implementation flow
- [runs/](runs/): the run table and a record of each run that decided
  something

## Open items and known weaknesses

- The cell count is 1.7 times the specification's estimate of 31,000. The
  matched filter is at 24 taps, the nearest to the estimate that keeps L = 16
  unambiguous ([runs/taps.rst](runs/taps.rst)); the rest is the full-precision
  sample path, its pipelines and the two FIFOs.
- Metal5 straps stand only over the SRAMs. Over the cells, TopMetal1 reaches
  the rails by via stacks, because Metal5 straps on the rails walled off
  north-south routing (run r08).
- The density rules were not run: the block draws no metal fill, which the
  chip adds. The stricter antenna deck was run once by hand (r11) and is not
  part of `make signoff`.
- Sign-off's rtl check proves all but 440 of 23,773 compare points; those, in
  the correlator's split products, rest on 20,000 random cycles (r11). The
  equivalence of the final netlist with the synthesized one is a full proof.
- Three mutants survive: two change no output (a reset of the report queue
  head, the tracker's idle span counter) and one needs a write-back to meet a
  seed read in a cycle that the specification leaves open
  ([doc/verification.rst](doc/verification.rst)).
- A reset-domain crossing between the north logic and the egress packet
  buffer (a core reset asserted on the edge that loads a packet's last word)
  is not checked by any tool here.
- The hand-off Liberty views leave out `-through` and `-to` exceptions, as the
  timing-model writer warns, so they may be tighter than the block.
