# BSYNC

BSYNC is the upstream burst synchronizer of a HINOC head-end chip. It takes
the decimated upstream samples (10-bit I and Q, up to one per cycle), finds
each scheduled burst by its two-half preamble, estimates the burst's timing
and fractional frequency offset, and hands the delayed, derotated samples to
the FFT with a start marker and a burst tag. Per-terminal context (64 x 64
bits) and equalizer seeds (4 x 256 x 32 bits) live in SRAM. The MAC programs
the block with in-band packets on a 100 MHz port. The block is hardened flat
on IHP SG13G2 at 142 MHz.

![placed layout](runs/bsync_placed.png)

## Targets and results

Status at commit `57c883f`: **not signed off.** The layout has reached
detailed placement; the clock tree, routing and the full sign-off run are the
next work (see Open items).

| target | specification | measured | run |
|---|---|---|---|
| clk_core setup, slow corner, 5% OCV | 7.04 ns, WNS >= 0 | +0.014 ns at detailed placement, ideal clocks | r07 |
| clk_fab setup, slow corner | 10 ns | +2.286 ns at detailed placement | r07 |
| NCO phase loop, worst slack | met without exception | +0.680 ns | r07 |
| moving-sum loops, worst slack | met without exception | +0.384 ns (sum_r2) | r07 |
| hold, slow and fast | >= 0 | not yet measured (no clock tree) | |
| throughput | 1000 east samples per 1,000 cycles | 1000 | sign-off bench check |
| bench runs | 12 pass | 12 of 12 | sign-off bench check |
| mutants | 26 of 30, 14 of 20 control | pass | sign-off mutants check |
| standard cells | about 31,000 (estimate) | 55,466 after synthesis, without buffers and ties | r07 |
| starting utilization | 54% | 54.4% at the floorplan, 60.4% placed | r07 |
| outline | 1.6:1, long edges north and south | 1,975.20 x 1,236.06 um core | r07 |
| static IR drop | 3% per rail | not yet measured | |
| routing layers | signals Metal1 to Metal5 | not yet routed | |

Figures name the run in [runs/](runs/) that made them.

## Building and testing

The test command, which CI runs through `.ci/run`:

    make ci

It runs the sign-off command's function checks (lock, design, bench,
mutants), the reference model's case check and unit tests, the four-state
reset check, the flow through global placement with its constraint, macro
and supply checks, the floorplan and scan check, the equivalence proof of the
placed netlist against the RTL, and the early sign-off run on the placed DEF.

Other targets:

| target | what it does |
|---|---|
| `make bench` | the twelve bench runs in Verilator |
| `make bench-poppy` | the same runs in the four-state simulator |
| `make xcheck` | no control output unknown after reset |
| `make synth`, `make floorplan`, `make place` | the flow step by step |
| `make eqcheck` | placed netlist against the RTL |
| `make signoff` | the whole flow to GDS and the sign-off run |

`build/` is best made a link to a folder under `/var/cache` before the first
run; make creates it otherwise.

## Tools

The project needs the installed sign-off command `signoff`, which is the
project's sign-off; only `SIGNOFF PASS` counts as signed off. Synthesis, place
and route, the four-state simulator and the equivalence checker are the team's
tools, listed with versions in [tools/README.rst](tools/README.rst). Besides
them: Verilator, OpenROAD (pictures), KLayout (GDS), Python 3 with NumPy and
pytest, and the IHP SG13G2 kit under `$PDK_ROOT`.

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

## Open items

- Clock tree, routing, GDS, hand-off views and the full sign-off run.
- The cell count is well above the specification's estimate of 31,000. The
  matched filter is at 24 taps, the nearest to the estimate that keeps L = 16
  unambiguous (doc/plan.rst, Matched filter).
- RTL freeze is not declared yet.
