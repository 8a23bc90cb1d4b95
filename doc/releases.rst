BSYNC releases
==============

BSYNC is released as a flat hard block. Each release is one commit, which a
clean checkout builds from the RTL to the GDS and signs off with ``make
signoff SIGNOFF_ARGS=--release``. Its run record in ``runs/`` gives the
verdicts, and its hand-off manifest lists the files the chip receives.

=======  ===========  =====  ====================================================
release  commit       run    change
=======  ===========  =====  ====================================================
1.8      ``e122f97``  r148   the window after a miss and the reset crossings
                             mended, the loop check made strict, in a new
                             layout of the 1.7 outline and pins
1.7      ``3364082``  r135   the 1.6 function at every port with 11.2% less cell
                             area, in a smaller outline derived by the rule of
                             RTL freeze, with a new floorplan and pin places
1.6      ``bb47ae2``  r77    the 1.5 function, outline and pins in a new layout
                             with a sixth of the hold cells: margins derived
                             from the droop's need, the repair's own padding
                             off, a calibrated global-route estimate, lower
                             rail stacks and setup repaired in the ECO
1.5      ``eb42cdb``  r51    the 1.4 function, outline and pins in a new layout
                             whose droop estimate passes at the fast corner:
                             rail via stacks with twice the cuts above Via1,
                             hold repaired to 0.16 ns in the routed layout
1.4.1    ``9225ab1``  r44    hand-off corrections of 1.4 on its layout: timing
                             views that bound the flat block, the 142 MHz grade
                             signed off, final parasitics at the kit's via
                             resistance, droop with the SRAMs' charge and a
                             fast-corner verdict
1.4      ``08f1d2c``  r41    the 1.3 function at 160 MHz in a new layout, which
                             also serves 142 MHz
1.3      ``c4dad5e``  r27    a write clears REPORT_DROPS or MISSED_BURSTS, as a
                             metal-only ECO on the 1.2 layout
1.2      ``2df4e1c``  r22    the 1.1 function in a new layout with clock gates,
                             spare cells and decap, 18.6% less power
1.1      ``eb5e365``  r16    register MISSED_BURSTS as a functional ECO on the
                             1.0 layout
1.0      ``ef48ea1``  r13    first release
=======  ===========  =====  ====================================================

Rebuilding a release
--------------------

HEAD builds the newest release. Each older release rebuilds from its own
commit, in a clean clone with ``build/`` linked to a folder of its own. The
clone must stand apart from this tree's locked files, because the lock now
holds the limits and bench of 1.4.1, the limits of the 142 MHz
configuration among them, which no older checkout has:

::

    git clone REPO bsync-1.3 && cd bsync-1.3 && git checkout c4dad5e
    make signoff SIGNOFF_ARGS=--release     # 1.2 layout, the 1.3 ECO, both sign-offs

The same holds with ``9225ab1`` for 1.4.1, ``08f1d2c`` for 1.4,
``2df4e1c`` for 1.2 alone,
``eb5e365`` for the 1.0 layout with the 1.1 ECO and both sign-offs, and
``ef48ea1`` for 1.0 alone, with ``eb42cdb`` for 1.5 and with ``bb47ae2``
for 1.6 (r85 rebuilt its final DEF and netlist byte for byte), and with
``3364082`` for 1.7, where ``make lockstep`` also runs the reset sweep and
the random resets against 1.6. At HEAD, ``make signoff`` builds release 1.8
from the RTL and signs it off at 160 and at 142 MHz. Nothing at HEAD is
read by the older builds. Their figures stand in the run records and in
``runs/runs.csv``, and the table under Figures of 1.4 and earlier releases
keeps those of 1.4, 1.3 and 1.2.

Release 1.8
-----------

Release 1.8 mends four faults found against 1.7 and makes the loop check
strict, in one new layout of the 1.7 outline and pins. On a clean checkout,
``make signoff SIGNOFF_ARGS=--release`` (run r148) built the layout from
the RTL, wrote and read back the hand-off and signed off both grades. Every
project check passed but the timing correlation (+0.011 ns against a
tolerance of 0.010 ns), which is listed below. Release 1.8 is commit
``e122f97``.

* Window after a miss. While a found burst still waited for its load, the
  NCO counted the entry that a miss removes as busy, the next arm waited a
  cycle and took the sample being captured as its start, and the window
  opened up to 13 samples late. The removed entry now counts as free, and
  an arm that follows a burst end keeps the start handed on however long it
  waits (plan, Window start). Bench cases ``miss_wait`` and
  ``miss_wait_l16``.
* Resets. A reset of one domain alone reached the other domain's parser,
  report queue and egress decisions between its clock edges, and a core
  reset reached the SRAMs' inputs between edges, so a configuration,
  context or seed word, a queued descriptor, the drop count or an egress
  packet could be left partly written. Each domain's reset now reaches the
  other domain's north logic through a synchronizer on that domain's clock,
  the logic ahead of the SRAMs is reset on ``clk_core``'s second edge with
  the context and seed SRAMs held from the first, and the ports that must
  act at once do so through a gate or a single sampling flop (*BSYNC
  interface*, Resets). ``make test-reset-edges``; ``make reset-order``
  times the order the mend relies on.
* Loop check. A loop pattern that matched nothing, or a loop without a
  timed path, passed as "none", and an exception on a loop went unseen. The
  final checks and the 142 MHz timing now fail on either (``make
  test-loop-checks``).
* Layout. The clock roots stand beside their ports, FIFO words are
  registers without reset, and placement takes draw 4, the one of five
  that met the clock tree's targets on the new netlist (r141).
* Closure. The ECO gives a clock pin over 0.150 ns at the slow corner a
  buffer at its side, and holds the samplers' paths to 3.0 ns of
  resolution (:doc:`flow`, ECO). Seed banks 0 and 2 see 137 ps of clock
  slew at the slow corner and 91 ps at the typical one, where they saw 230
  and 172 ps, and the SRAM hold's sampler has 3.019 ns to settle, where it
  had 2.469 ns, so the block's failure rate is 4.2e+6 years at the slow
  corner and 6.25 ns (r146).
* Verification. The lockstep with 1.6 takes the window mend into its 1.6
  copy and leaves out the runs whose resets meet traffic, which differ by
  design; the unit proofs leave out the changed reset synchronizers and
  the context unit.

==========================================  ==============  ==============
figure                                      1.7 (r135)      1.8 (r148)
==========================================  ==============  ==============
setup, slow, 6.25 ns, worst path            +0.568 ns       +0.225 ns
                                                            (core reset
                                                            into
                                                            ``mac_in_ready``)
setup, slow, 6.25 ns, register paths        +0.568 ns       +0.479 ns
setup, slow, 7.04 ns                        +1.358 ns       +1.015 ns
hold, fast, both modes                      +0.134 ns       +0.127 ns
power at 160 / 142 MHz, sign-off            86.82 / 77.17   87.10 / 77.41
                                            mW              mW
standard cells synthesized                  747,332 um2     755,485 um2
clk_core insertion, skew (clock report)     1.482, 0.293    1.492, 0.284
                                            ns              ns
static drop, 160 MHz                        0.27%           0.18%
==========================================  ==============  ==============

Open from 1.8, with the reasons in the run records r136 and r148:

* The flow's timer reads 0.011 ns more slack than sign-off on the context
  SRAM's read path, over the correlation's tolerance of 0.010 ns: the two
  extractions differ there by +0.029 ns (``make timing-correlation``).
* The worst setup path is the core reset's gate into ``mac_in_ready``,
  timed within one ``clk_core`` period less the port's budget; the timing
  views leave that arc out.
* With ``clk_core`` stopped through a core reset the logic ahead of the
  SRAMs is not cleared; the interface now asks that both clocks run
  through a reset, and the locked bench's stopped-clock pulses do not show
  the difference.
* The lockstep no longer covers resets that meet traffic; the reset edge
  testbench and the bench's reset cases stand in for it.
* The locked bench's clear-cycle check requires ``rst_fab_n`` to cut a
  counter clear within its write cycle, so the two counter clears keep a
  single sampling flop each instead of the synchronized path of the other
  requests.

Tests after 1.8
---------------

The commits after ``e122f97`` add tests and change no RTL, constraint or
layout script, so release 1.8 and its figures stand. Two single faults
changed the ports and passed every CI step of 1.8: a write-back skid entry
whose data is never loaded, and an inverted reset of the tap registers
above tap 31, which exist only when ``MF_TAPS`` is above 32. The bench case
``wb_skid`` (``make bench-cases``) reads back every seed word written while
write-backs wait in the skid, and the tap register bench (``make
tap-regs``) checks the six tap registers at the ports of ``bsync`` built
with 16 and with 48 taps. Each fails on its fault (``make
test-bench-cases``, ``make test-tap-regs``), and so does the north unit
bench (``make -C tests/unit survivors``). CI and ``make signoff`` now run
the unit benches, the new case and the tap register bench with their
faults (:doc:`verification`, Write-back skid and high tap registers).
``make signoff`` on a clean clone of ``6201631`` (r150) ran them all, and
only the timing correlation failed, as in r148 and r149.

Open in these tests:

* The tap register bench reads the registers back but does not check
  their effect on the matched filter, and runs at 16 and 48 taps only.
* In ``wb_skid`` the seed port is always ready, and forwarding from the
  skid entry to a seed read is not reached. The interface does not bound
  how long a seed read holds the banks, so the case cannot require that the
  skid fill.
* The case is outside sign-off's twelve runs, which do not fill the skid,
  so sign-off's own mutant check does not count it.

Release 1.7
-----------

Release 1.7 is commit ``3364082``. It keeps the function of 1.6 at every
port, in every cycle, and takes standard-cell area out where the audit of
1.6 (r80) found it holding no function. The outline is derived again by
the rule of RTL freeze from the smaller netlist, with a new floorplan of the
same data flow and new pin places. On a clean checkout, ``make signoff
SIGNOFF_ARGS=--release`` (run r135) built the layout from the RTL, wrote
and read back the hand-off and signed off both grades. Two release runs
before it signed off both grades on the same layout but failed project
checks: r130 on ``313219c`` stopped in ``make spares``, whose script had
not followed a change of the floorplan check's LEF reader (mended in
``4a780e3``), and r134 on ``4a780e3`` in ``make equiv-units``, whose proof
from reset fails on the units whose registers lost their own enable; from
``3364082`` those units rest on the lockstep and the proof covers the eight
others.

* Area. The frequency estimator restarts on each new maximum with one set
  of iteration registers (35,614 um2); about 2,800 registers behind clock
  gates load on every gated edge without a multiplexer of their own
  (about 39,000 um2 over nine units); synthesis runs at high effort
  (7,088 um2). The synthesized cells fall from 841,850 to 747,332 um2
  (-11.2%), the die from 2,473,112 to 2,351,822 um2 (1,938.24 x
  1,213.38 um). FIFO depths, pipeline registers, widths and the tap count
  stay, for the reasons in the plan.
* Function. ``make lockstep`` runs 1.6's RTL beside 1.7's and compares
  every output port in every cycle over the bench cases, the sustained
  workload, random traffic with 1,467 reset cases and both clock ratios;
  ``make equiv-units`` proves the units that 1.7 leaves unchanged and the
  report queue equal to 1.6's, and ``make equiv-cordic`` the estimator by
  cycle; the six other changed units rest on the lockstep. The release equivalence with 1.3
  is retired. The locked bench, the model and *BSYNC interface* are
  unchanged.
* Floorplan. Macros and pins are placed by one rule on the new core; each
  pin keeps its side, order, layer and shape, and the groups moved 8 to 50
  um along their edges (*BSYNC integration notes*). The outline and pins are
  kept in the settings for later releases.
* Clock tree. On the new core the tree builder's mean insertion missed
  1.5 ns in most of 30 layouts; the buffers over the leaves are made
  ``buf_4`` and placement keeps draw 2 (1.482 ns, skew 0.293 ns), and the
  SRAM read clocks climb four nets so that the DL2 read keeps its floor.

==========================================  ==============  ==============  ==============
figure                                      1.6 (r77)       1.7 (r135)      target
==========================================  ==============  ==============  ==============
standard cells synthesized                  841,850 um2     747,332 um2     757,665 um2
die area                                    2,473,112 um2   2,351,822 um2   smaller, at
                                                                            most 2,473,200
setup, slow corner, 6.25 ns                 +0.576 ns       +0.568 ns       +0.475 ns
hold, fast corner, both modes               +0.129 ns       +0.134 ns       0.106 ns (the
                                                                            need)
power at 160 / 142 MHz, sign-off            86.19 / 76.61   86.82 / 77.17   1.6's (missed)
                                            mW              mW
hold cells placed                           833             1,142           1,000 (missed)
ECO: hold cells added, nets routed again    9; 91, and 238  4; 2,455, and   300; 1,000
                                            from parts      211 from parts  (missed)
clk_core insertion, skew (clock report)     1.482, 0.249    1.482, 0.293    1.5, 0.30 ns
                                            ns              ns
droop, fast, worst region                   100.0 of 127.8  101.9 of 124.8  pass
                                            mV              mV
synchronizers, all, slow at 6.25 ns         21 million      13 million      100,000 years
                                            years           years
static drop                                 0.22%           0.27%           3%
==========================================  ==============  ==============  ==============

The hand-off files are listed, each marked against 1.6's, in
``runs/handoff_manifest_1_7.csv``. Every file changed, and the LEF has a
new outline and new pin places (*BSYNC integration notes*, Outline and
pins). The figures before and after are in the run records r85 and r135.

Release 1.6
-----------

Release 1.6 is commit ``bb47ae2``. It keeps the RTL of 1.3 and the
constraints, outline and pins of 1.5, and lays the block out again so that
the hold repair costs fewer cells and less power. On a clean checkout,
``make signoff SIGNOFF_ARGS=--release`` (run r77) built the layout from the
RTL, wrote and read back the hand-off and signed off both grades:
``bsync`` at 160 MHz and ``bsync_142`` at 142 MHz each gave ``SIGNOFF
PASS`` with 30 checks passed, the lock checked, the record compared and
nothing pending. Every project check passed, ``make droop``, ``make
timing-correlation`` and ``make mtbf`` among them.

* Hold cells. 1.5's 5,337 came from margins of 0.18 and 0.16 ns and from
  the hold repair's own padding of ends that met them narrowly (1,924
  cells in 1.5's ECO for 15 endpoints). The plan derives each stage's
  margin from the droop's need, the correlation tolerance, the ECO's own
  step and the estimates' spread: 0.128 ns after the tree and on the
  global routes, 0.117 ns in the ECO. The repair pads nothing beyond them.
  The layout places 833 hold cells: 654 after the tree, 170 on the global
  routes and 9 in the ECO.
* Grid. Via3 and Via4 of every rail stack stand in four rows and TopVia1
  in two, which takes a stack from 12 to 9 ohm and the droop's need at the
  fast corner from 0.113 to 0.096 ns. Via2 keeps two rows, because four
  would leave 59 cell pins beside the rails no landing (review finding H1).
* Estimates. The global routes' estimate is fitted by ``make rc-fit`` to
  r51's extraction into the generated ``flow/rc_calibration.tcl``. The
  flow's corner extraction scales the capacitance alone, as sign-off's
  does; with the resistance scaled as well, the timing correlation failed
  at the fast corner on r72 (+0.014 ns).
* Setup. The ECO repairs setup on the extraction up to 0.485 ns, 1.5's
  +0.475 ns plus the correlation tolerance. Without it (r75) sign-off read
  +0.426 ns.
* Output ports. The gap between sign-off and the flow on output paths is
  the two timers' reading of an output delay's reference pin, not the
  constraints or the parasitics (*BSYNC implementation flow*, Timing
  correlation).
* Clock tree. Placement and the tree builder still read the platform's
  via resistance. On the kit's value the builder meets its slew aim with
  one or two more levels, and no slew aim brought the tree under 1.5 ns
  with a skew under 0.30 ns (r52 to r66). The split stays, with that cause.
* Synchronizers. ``make mtbf`` gives each synchronizer's failure rate from
  flop constants fitted on the kit's transistor models and the final
  layout's resolution times, and fails under 100,000 years. All eight
  synchronizers together read 21 million years at the slow corner and
  6.25 ns (2.6 million on 1.5's layout), and the pointer synchronizers
  into ``clk_core`` set it.
* The kit's extra DRC rules found nothing on the new layout (r79, 862 rules, no marker),
  and the weak clock driver case of the views was measured again (r78):
  up to 0.062 ns over the block with ideal clocks and 0.107 ns with
  propagated ones at the slow corner.

==========================================  ==============  ==============  ============
figure                                      1.5 (r51)       1.6 (r77)       target
==========================================  ==============  ==============  ============
hold cells placed                           5,337           833             2,600
ECO: hold cells added                       about 1,900     9               300
ECO: nets routed again                      4,443           91, and 238     1,000
                                                            from parts
power at 160 / 142 MHz, sign-off            86.93 / 77.26   86.19 / 76.61   under 1.5's
                                            mW              mW
setup, slow corner, 6.25 ns                 +0.475 ns       +0.576 ns       +0.475 ns
hold, fast corner, both modes               +0.170 ns       +0.129 ns       0.096 ns
                                                                            (the need)
droop, fast, worst region                   114.5 of 159.2  100.0 of 127.8  pass
                                            mV              mV
clk_core insertion, skew (sign-off)         1.435, 0.226    1.437, 0.236    1.5, 0.30 ns
static drop                                 0.19%           0.22%           3%
==========================================  ==============  ==============  ============

r76, which r77 rebuilds, meets every recovery target. r72 met them too
but failed the timing correlation, and r75 missed the setup floor.

The hand-off files are listed, each marked against 1.5's, in
``runs/handoff_manifest_1_6.csv``. The LEF's pins equal 1.4's in name,
direction, layer, shape and place, and differ in antenna figures. The
figures before and after are in the run records r52 and r77.

Release 1.5
-----------

Release 1.5 is commit ``eb42cdb``. It keeps the RTL of 1.3, the
constraints, the outline and the pins of 1.4, and lays the block out again
so that the droop estimate passes at the fast corner, where 1.4 and 1.4.1
failed it. On a clean checkout, ``make signoff SIGNOFF_ARGS=--release``
(run r51) built the layout from the RTL, wrote and read back the hand-off
and signed off both grades: ``bsync`` at 160 MHz and ``bsync_142`` at
142 MHz each gave ``SIGNOFF PASS`` with 30 checks passed, the lock checked,
the record compared and nothing pending. Every project check passed,
``make droop`` and ``make test-droop`` among them.

* Cause. The fast-corner sag is close to (Q / w) R, and its bound rises
  with the hold slack. The plan derives each lever on r44's files (*BSYNC
  block specification*, Release 1.5). Two are taken: Via2 to Via4 of every
  rail stack in two rows of five cuts, which takes a stack from 18 to
  12 ohm, and a hold margin the droop needs. Closer straps would change
  the supply pins, and fewer registers in the worst regions is no setting
  of the flow.
* Hold margin. 1.4's margin of 0.1 ns ended at +0.084 ns in sign-off
  because the detailed routes read less hold slack than the global routes'
  estimate and the ECO repaired only misses below zero. The ECO now repairs
  wherever the routed layout is under 0.16 ns, after repairs to 0.18 ns on
  the tree and the global routes, in the functional and the shift mode.
  Sign-off reads +0.170 ns at the fast corner in both modes.
* Via resistance. The stages' timing repair, from the clock tree on, reads
  the technology LEF's via resistance, so the ECO's extraction is the one
  the final checks and the hand-off read, and the second extraction of
  1.4.1 is gone. Placement and the tree builder keep the platform's
  estimate, since on the LEF's value the tree came out 0.13 to 0.24 ns
  longer (r46, r47).
* Droop. At the fast corner the worst region, c11r05, sags 114.5 mV
  against its bound of 159.2 mV with every gate open, and no region is
  over in either scenario. At the slow corner c02r07 sags 42.7 mV against
  92.1 mV. The fast bad input of ``make test-droop`` now fails a verdict
  that passes without it.
* Cost. 5,337 hold cells (311 in 1.4.1) draw 1.015 mW. Power is 86.93 mW
  at 160 MHz and 77.26 mW at 142 MHz, against 94.0 and 84.6 mW, and setup
  at the slow corner is +0.475 ns (+0.568 ns in 1.4.1). Static drop fell
  from 0.26% to 0.19%, and the ``clk_core`` insertion is 1.435 ns with a
  skew of 0.226 ns by sign-off.
* The kit's extra DRC rules ran on the new layout (r49) and found nothing.

The hand-off files are listed, each marked against 1.4.1's, in
``runs/handoff_manifest_1_5.csv``. The LEF's pins equal 1.4's in name,
direction, layer, shape and place, and differ in antenna figures. Every
other file is new. The figures before and after are in the run records
r48 and r51.

Release 1.4.1
-------------

Release 1.4.1 is commit ``9225ab1``. It keeps the RTL and the layout of
1.4 and corrects its hand-off. On a clean checkout, ``make signoff
SIGNOFF_ARGS=--release`` (run r44) rebuilt the layout, whose DEF equals
r41's and whose GDS equals it but for time stamps, wrote and read back the
hand-off, and signed off both grades. ``bsync`` at 160 MHz and
``bsync_142`` at 142 MHz each gave ``SIGNOFF PASS`` with 30 checks passed,
the lock checked, the record compared and nothing of sign-off's pending.
Every project check passed but the droop estimate's fast-corner verdict,
which fails on this layout as on 1.4's and stands in ``signoff/pending``.

* Timing views. The views' clock tree paths gave the earliest and the latest
  clock arrival inside the block (0.79 and 1.48 ns for ``clk_core`` at the
  slow corner of r41, the earliest set by the SRAM read clocks), where the
  port budgets count from the mean register arrival. A chip timing with
  ideal clocks therefore read up to 0.69 ns more setup slack and 0.65 ns
  more hold slack than the flat block. ``make handoff`` now sets both tree
  paths to the mean arrival, reads each view under 16 conditions a corner
  (both readers, both grades, ideal and propagated clocks, two drives),
  folds a margin per port bit into its arcs, and reads it again. It fails
  on any bit more than 0.01 ns over the block. The 1.4.1 views read 0.01 to
  0.19 ns less than the block at the slow corner and 0.01 to 0.10 ns less
  at the fast one (*BSYNC integration notes*, Views against the block).
* The 142 MHz grade is signed off by the configuration ``bsync_142``, which
  includes its own locked limits, with ``design_142.json`` for the bench's
  period, ``constraints/func_7p04.sdc`` and scan port budgets of 2.112 ns.
  ``signoff/bsync_common.toml`` holds what both configurations share. It
  passed first in r43 (setup +1.358 ns, 76.56 mW). ``make power-grade`` and
  the 7.04 ns timing of ``make handoff`` stay as cross-checks.
* The kit's extra DRC rules ran on the 1.4 layout (r42, 862 rules in
  28 min) and in r43, and found nothing, so the layout stays. The density
  rules are not run, since the chip adds the fill.
* Droop. The estimate now takes each SRAM's access charge from its Liberty
  at the workload's access rates, and judges the fast corner against the
  hold slack with the fast corner's own power (106.2 mW) and window
  (0.199 ns). At the slow corner the worst region sags 51.2 mV against its
  bound of 104.3 mV (53.3 of 108.7 mV in r41). At the fast corner it sags
  140.6 mV against 87.7 mV, 36 of 126 regions over with every gate open
  (about 64 of 92.1 mV in r41, not judged), so ``make droop`` fails. The
  miss stands in ``signoff/pending``.
* Timing correlation. The flow's 0.15 ns of setup pessimism against
  sign-off is the kit's newer cell views. The flow's via resistance, a
  tenth of the technology LEF's, made the ECO's SPEF read up to 0.024 ns
  more hold slack than sign-off. The final layout is now extracted again at
  the LEF's via resistance for the final checks and the hand-off, within
  0.005 ns of sign-off on 110 worst paths (*BSYNC implementation flow*,
  Timing correlation). The hand-off's SPEF files are these.

The hand-off files are listed, each marked as the same as in 1.4 or
changed, in ``runs/handoff_manifest_1_4_1.csv``. The GDS, LEF and netlist
are those of 1.4. The timing views, the SPEF files and the constraints
written beside the views changed. The release record gives the figures
before and after (run record r44).

Release 1.4
-----------

Release 1.4 is commit ``08f1d2c``. It is a second speed grade of the 1.3
function: ``clk_core`` at 160 MHz (6.25 ns), in a new layout built from the
RTL, with the outline and pins of 1.3, so that the chip can take either
grade with no change at the block's edge. The same layout serves 142 MHz.
The RTL is that of 1.3; the paths that 6.25 ns made long are closed by a
synthesis margin on ``clk_core`` and by clocking the SRAMs' read ports
0.5 ns ahead of their registers (*BSYNC block specification*, Release
1.4). On a clean checkout of ``08f1d2c``, ``make signoff
SIGNOFF_ARGS=--release`` gave ``SIGNOFF PASS`` (30 passed, lock checked,
record compared, nothing pending) and the project's checks passed (run
r41, run record r41). The first
release run, r40 on ``fcf4729``, gave ``SIGNOFF PASS`` too, but two project
checks failed on faults of their own, which ``08f1d2c`` mends. The 1.4
hand-off files are listed in
runs/handoff_manifest_1_4.csv. CI passed
on a clean clone of ``08f1d2c`` with an empty ``HOME`` (``ci: 8 passed``,
7 min 39 s).

The plan of 1.4, with the trial at 6.25 ns on the 1.2 flow (r28), the SRAM
read floor, the clock targets, power at both grades and the droop bound, is
reviewed in *Design review* (D1 to D17).
RTL changes for timing were tried and not kept, since sign-off found them
worse (runs r36 to r38). Integration notes for 1.4, with the timing views,
the constraints of both grades and the power at each, are in
*BSYNC integration notes*.

Release 1.3
-----------

Release 1.3 is commit ``c4dad5e``. A write of any value to REPORT_DROPS
(0x006) or MISSED_BURSTS (0x008) now clears that counter, in the cycle
after the write, with no error report and without losing the events of that
cycle (*BSYNC interface*, Event counter clears). The
change was a metal-only ECO on the release 1.2 layout: a scripted stage
took 82 of 1.2's spare cells in 9 islands, rewired them in Via1 to Metal4
and moved, added, removed or resized no cell. Metal1, Via4, Metal5,
TopVia1, TopMetal1 and every base layer are those of 1.2. In that commit
the RTL and bench changes were patches that make applied to copies of the
1.2 sources. They are now folded into ``rtl/``, ``tb/`` and the north unit
bench, and the ECO configuration, patches, stage and checks have left
HEAD. On a clean checkout of ``c4dad5e``, ``make signoff
SIGNOFF_ARGS=--release`` built 1.2 from RTL to GDS and 1.3 from it, and gave
``SIGNOFF PASS`` on both configurations with the release bars (30 and 31
passed, lock checked, record compared, nothing pending); the project's
checks passed on both layouts (run r27, 94 min,
run record r27). An earlier try on
``a4b2d76`` (r25) was cut off with its machine and has no verdict. The 1.3 hand-off
files are listed in
runs/handoff_manifest_1_3.csv.

The plan of the change, its gates, spare cells, timing and masks is the
section Release 1.3 of *BSYNC block specification*, reviewed in
*Design review* (C1 to C14). Integration
notes for 1.3 are in *BSYNC integration notes*, and
runs/bsync_eco_1_3.png shows the spare cells in
use, the counters and the new nets.

Releases 1.2, 1.1 and 1.0
-------------------------

Release 1.2 is commit ``2df4e1c`` (run r22,
run record r22). It is a new layout
of release 1.1's function that draws 18.6% less power: 76.54 mW on the
sign-off workload at the typical corner, against 94.03 mW for 1.1, with 82
clock gates in the RTL, 675 spare cells in 44 islands and decap placed by
the charge drawn at the clock edge. Its layout is the base of 1.3 and
rebuilds from its own commit.

Release 1.1 is commit ``eb5e365`` (run r16,
run record r16). It added the
register MISSED_BURSTS (0x008) to the 1.0 layout as a functional ECO. Its
sources are folded into ``rtl/`` and ``tb/`` of 1.2, and its ECO configuration,
patches and stage have left HEAD.

Release 1.0 is commit ``ef48ea1`` (run
r13, run record r13).

Figures of 1.4 and earlier releases
-----------------------------------

Release 1.4's figures are from its release run r41 (commit ``08f1d2c``),
whose layout and sign-off figures equal those of r40 and of the record run
r39. Release 1.3's are from r27 (commit ``c4dad5e``) and 1.2's from r22
(commit ``2df4e1c``). 1.0 and 1.1 are in their run records (r12 to r16).

.. csv-table::
   :header-rows: 1
   :widths: 22 18 22 19 19

   "target", "specification", "1.4 (r41)", "1.3 (r27)", "1.2 (r22)"
   "clk_core setup, slow corner, 5% OCV, extracted", "6.25 ns from 1.4 (7.04 ns before), slack >= 0", "+0.568 ns", "+0.443 ns at 7.04 ns", "+0.443 ns at 7.04 ns"
   "setup, typical / fast", ">= 0", "+1.470 / +1.943 ns", "+2.024 / +2.615 ns", "the same"
   "hold, slow / typical / fast, func and shift", ">= 0", "+0.281 / +0.164 / +0.084 ns", "+0.334 / +0.184 / +0.071 ns", "the same"
   "shift mode setup, slow / typical / fast", "40 ns", "+26.20 / +26.81 / +27.15 ns", "+26.19 / +26.84 / +27.21 ns", "the same"
   "the same layout at 7.04 ns, setup slow / hold fast (flow's timer)", ">= 0", "+1.206 / +0.081 ns (``make handoff``)", "", ""
   "NCO phase loop, no exception", "met", "+0.491 ns", "+0.663 ns", "+0.663 ns"
   "moving-sum loops, no exception", "met", "+0.835 ns (sum_p_re)", "+0.841 ns (sum_r1)", "+0.841 ns (sum_r1)"
   "SRAM reads, worst (flow's extraction)", "met", "+0.560 ns (DL2), writes at least +0.613 ns; read clocks 0.5 to 0.6 ns ahead", "", ""
   "throughput", "1000 east samples per 1,000 cycles", "1000", "1000", "1000"
   "correction reaches the NCO", "within 21 cycles", "19 cycles by design; the bound is an RTL assertion in every bench run", "the same", "the same"
   "west-to-east latency", "2L samples plus at most 16 cycles", "2L samples plus 15 cycles, every burst", "the same", "the same"
   "power, workload, typical", "at most 94.0 mW at 160 MHz; at most 84.6 mW at 142 MHz", "86.13 mW at 160 MHz; 76.99 mW at 142 MHz (``make power-grade``)", "76.55 mW at 142 MHz", "76.54 mW"
   "static IR drop per rail", "3%", "0.26% (3.11 mV)", "0.28% (3.39 mV)", "0.28% (3.39 mV)"
   "dynamic droop, worst region (estimate)", "within the setup margin at 1.08 V", "53.3 mV against 108.7 mV", "47.2 mV against 81.3 mV", "47.2 mV against 81.3 mV"
   "grid current density", "within the technology LEF's limits", "worst carrier at 0.81 of the LEF's figure", "not run", "0.66 of the LEF's figure"
   "signals / supply layers", "Metal1 to Metal5 / Metal5, TopMetal1", "Metal2 to Metal5 / Metal5 over SRAMs, TopMetal1", "the same", "the same"
   "outline", "1.6:1, long edges north and south; die at most 2,473,200 um2", "1,988.64 x 1,243.62 um (2,473,112 um2); pins equal to 1.3's, LEF antenna figures new", "as 1.2", "the same"
   "utilization, final", "54% at the start", "63.2%", "62.7%", "62.7%"
   "standard cells", "about 31,000 (estimate)", "58,080 synthesized, 68,154 placed without decap and fill", "66,687 placed", "56,120 synthesized, 66,687 placed"
   "clock gates / clock tree cells", "", "82 / 2,416", "82 / 2,412", "82 / 2,412"
   "clock insertion and skew, clk_core, slow", "insertion at most 1.5 ns, skew at most 0.30 ns (plan)", "1.446 ns mean, skew 0.252 ns (0.242 ns by sign-off)", "1.576 ns, 0.250 ns", "the same"
   "spare cells", "about 1% of placed cells", "675 in 44 islands, none used", "82 of 675 used", "675 in 44 islands"
   "wire length / vias", "", "2.946 m / 489,224", "3.005 m / 480,677", "2.986 m / 479,851"
   "coverage", "90% lines and branches", "99.5% / 95.3%", "99.5% / 95.3%", "99.5% / 95.2%"
   "mutants", "26 of 30, 14 of 20 in control", "28 of 30, 19 of 20", "28 of 30, 19 of 20", "28 of 30, 19 of 20"
   "DRC, LVS, antenna, routing", "clean", "clean", "clean", "clean"
   "stricter antenna deck (diodes beside SRAM pins)", "clean", "no marker", "no marker", "no marker"


Stage power of 1.4 on the final layout (OpenROAD's ``report_power`` on the
workload's gate-level activity, ``make power-stage``, in r41): 86.62 mW at
6.25 ns against sign-off's 86.13 mW, and 76.99 mW at 7.04 ns (``make
power-grade``). Stage power of 1.2: 65.30 mW after synthesis (no clock tree,
no scan), 66.46 mW after placement and 76.74 mW on the final layout, against
sign-off's 76.54 mW.

The outline follows from the 1.0 RTL's synthesized area at 54%
(*BSYNC block specification*, Floorplan): 812,055 um2 of cells and 440,976
um2 of macros give a core of 2,320,428 um2, 1,926.8 um wide at 1.6:1, which
rounds to whole sites and rows. 1.2 takes that released core
(``CORE_SIZE``) and 1.1's pins from a table of the 1.1 abstract, since its
own netlist would have sized the core one site column and one row larger
(r17).



Open items and known weaknesses
-------------------------------

These are the items that stand at release 1.7, new ones first. Nothing is
pending in ``signoff/pending``, and no locked limit misstates the
requirements.

- Power is 86.82 mW at 160 MHz and 77.17 mW at 142 MHz by sign-off,
  0.63 and 0.55 mW over 1.6's, against the recovery's target of no more
  than 1.6. Most of it is the faster clock tree that meets 1.5 ns on the
  new core: of 30 layouts, the trees that drew less than 1.6's missed the
  insertion target (r85 to r129). The ECO's 640 buffers add the rest.
- 1,142 hold cells are placed against the target of 1,000 (833 in 1.6).
  The registers that lost their enable multiplexers also lost a gate on
  their data paths, which we take as the main cause without having
  measured it path by path, and the hold margins stay those of 1.6, under
  what the plan's rule gives for the layout's need of 0.106 ns.
- The ECO routes 2,455 nets again and 211 from parts of their wires,
  against 1,000, because the hold repair on the global routes took setup
  from +0.319 to +0.162 ns and the ECO's setup repair (aim 0.485 ns) then
  inserted 640 buffers and resized 251 cells. Repairing setup to 0.4 ns
  before routing (r129) left the ECO 12 nets but took the tree's skew to
  0.304 ns, over 0.30 ns.
- The tree builder's mean insertion on the new core moves by up to 0.13 ns
  with the placement draw. The release layout reads 1.482 ns with 0.293 ns
  of skew by the flow's clock report, close to both limits, on draw 2 with
  the fanout buffers over the leaves upsized; a change anywhere before the
  tree can move it over.
- The lockstep's random runs write all 64 contexts before other traffic.
  With unwritten context words, which are unknown in the four-state
  simulator, 1.7's context write data takes the unknown word where 1.6's
  held its value behind an unknown change flag; both load the same value
  whenever it is known, so silicon is not affected, but a difference that
  only unknown SRAM words would show is not looked for.
- The lockstep's windows around a counter clear (one ``clk_core`` cycle)
  and between a write-back and a MAC seed write (32 cycles) are the
  bench's choice, not the interface's.
- ``equiv-cordic`` proves the estimator at its own ports; that no unit
  reads a superseded estimate rests on the plan's argument and the lockstep
  run, not on a proof.
- Six units whose registers lost their own enable (``burst_ctrl``,
  ``cdc_fifo``, ``cfg_regs``, ``mac_if``, ``nco``, ``seeds``) have no
  equivalence proof against 1.6 in the repository: the unit proof from reset
  sees the loads inside the reset that the circuit holds off. They rest on
  the lockstep run.
- Sign-off's mutant draw on the 1.7 RTL leaves a new survivor in the NCO
  queue's confirm guard (mutant 29). ``make formal`` proves that it changes
  no output of burst control and the NCO together; the proof does not
  cover the rest of the block.

- The global routes' estimate, fitted to r51's extraction, misses the
  agreement it aims at (mean within 0.005 ns and 95% of the 1,000 worst
  endpoints within 0.02 ns) on the layout that was repaired on it. On r76
  hold at the fast corner reads +0.0040 ns in the mean and 0.0257 ns at
  the 95th percentile, and setup at the slow corner -0.0112 and 0.0995 ns.
  On the 1.7 layouts hold meets the aim and setup misses it on the spread,
  with r51's fit and with one refitted on r87 alike (r133: setup 0.0978
  and 0.1010 ns at the 95th percentile); the refit was not applied.
  The setup spread comes from single nets whose route differs from the
  estimate's (the reset tree's high-fanout nets, long detours), and the
  hold spread mostly from the output ports. No layer value brings both
  sides in. The margins cover the hold spread, and the ECO repairs setup on
  the extraction.
- ``make test-rc-check`` sees a calibration with half the capacitance
  fail, but the committed calibration fails the same check on its setup
  spread, so the test shows that the check can fail and not that it tells
  the two apart.
- The ECO's setup margin of 0.485 ns rests on the timing correlation's
  bound of 0.010 ns between the flow and sign-off, which is checked on 110
  paths, not on every path.
- Placement and the tree builder read the platform's via resistance, a
  tenth of the technology LEF's. On the LEF's value the builder sees the
  leaf nets' via delay, meets its slew aim of 92.5 ps with one or two more
  levels, and the ``clk_core`` tree comes out 0.07 to 0.24 ns longer; no
  slew aim or root buffer brought it under 1.5 ns with a skew under
  0.30 ns (r52 to r66). The repairs from the tree on, the final checks and
  sign-off read the LEF's value, and the builder's own reading of the
  leaves is 0.037 ns optimistic on the mean arrival.
- The droop estimate passes, but on bounds built from upper bounds: every
  gate open in one cycle, the charge spread evenly over a 0.200 ns window,
  all SRAM access in the window, the block's worst hold slack for every
  region, and the sag taken as present over the capturing clock's whole
  insertion. It leaves out the package, sharing between regions and the
  order of events at the edge, as before.
- The droop estimate's hold bound takes the functional mode's hold slack
  alone, although shift mode opens every gate at each edge, and the shift
  scenario's charge is not estimated (review finding H4). On r76 the shift
  mode's slack equals the functional one (+0.1293 ns).
- Global routing leaves 20 edges one track over on Metal2 (1 in 1.5),
  most of them east of the core's middle, where the taller rail pads take
  tracks. Detailed routing closes with no violation.
- The flow reads the kit's cell views and sign-off the OpenROAD platform's
  copy of an older revision, which is 0.24 to 0.28 ns faster on the deep
  paths. The flow's setup figures are therefore pessimistic. Its mean
  ``clk_core`` insertion at the slow corner reads 1.482 ns against the
  clock report's target of 1.5 ns, where sign-off gives 1.437 ns.
- On paths to output ports sign-off reports 0.01 to 0.11 ns more slack than
  the flow. The cause is the two timers' reading of an output delay's
  reference pin (*BSYNC implementation flow*, Timing correlation), so the
  timing correlation still leaves those paths out. The rest of the
  extraction differs by -0.10 to +0.03 ns a path and was not split further.
- The views' margins come from the same comparison that then checks them,
  so at the 16 conditions the bound holds largely by construction. With a
  weak clock driver the 1.7 views read up to 0.068 ns over the block at a
  data port with ideal clocks and 0.098 ns with propagated ones (r132, on
  r128's views; 0.062 and 0.107 ns for 1.6). The propagated-clock reading is an emulation of the chip's
  tree, with no common path credit.
- One set of arcs bounds ideal and propagated clocks, so a chip after its
  tree sees up to 0.19 ns of pessimism at the slow corner (r77). The reset
  ports' arcs are recovery checks and read well below the block with
  propagated clocks.
- The synchronizers' failure rate takes flop constants from the kit's cell
  netlist, which has no layout parasitics inside the cell, with no local
  mismatch and only the slow and fast corners simulated. Supply droop
  during the resolution is not modelled.
- The slow-corner droop bound still takes the block's worst setup slack
  for every region, and the estimate's slow charge still uses the ratio
  0.818 where the fast-corner script measured 0.829.
- The kit's density rules were not run, because the block draws no fill.

Closed at 1.7: the area recovery (747,332 um2 of cells against 841,850,
a die 4.9% smaller), the first line of the hand-off manifests, which now
names the folder as the checkout sees it. The weak clock driver case was
measured again on the 1.7 views, and the global routes' calibration on the
1.7 layouts, where it still misses its spread aim on setup.

Closed at 1.6: the hold repair's cost (833 hold cells against 5,337, 9
added in the ECO against about 1,900, and 86.19 mW against 86.93 mW at
160 MHz), the gap between the global routes' estimate and the extraction
as a cause of ECO hold cells, the unexplained output-port gap, the
uninvestigated tree split, and the missing synchronizer failure rate. The
weak clock driver case of the views was measured again, on 1.6's views.

Closed at 1.5: the droop estimate's fast-corner verdict (it failed at
140.6 of 87.7 mV on 1.4 and 1.4.1 and passes at 114.5 of 159.2 mV), and
the stages' repair on the platform's via resistance (the second extraction
of the final layout is gone).

The items of 1.4 that 1.4.1 did not change stand as listed below.

Items as listed at release 1.4
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The list below is the one that release 1.4 gave, unchanged. Where 1.4.1
changed an item, a note in brackets after it says how.

Nothing is pending in ``signoff/pending``, and no locked limit misstates the
requirements. What follows is left open, estimated or weak. Items of 1.4
come first. [1.4.1: ``signoff/pending`` holds one project row, the droop
estimate's fast-corner verdict.]

- The RTL was not changed for 160 MHz. Changes aimed at the trial's worst
  paths were built and judged by sign-off, and lowered its slack (a loaded
  DL2 output, and 155 more registers that took the ``clk_core`` tree to
  1.70 ns of mean insertion), so they were not kept (runs r36 to r38). The
  deep datapath stages close on the synthesis margin alone, at +0.42 to
  +0.48 ns by the flow's estimate, and the NCO loop at +0.491 ns.
- The flow's own timing stands 0.15 ns under sign-off's on the 1.4 layout
  (+0.416 against +0.568 ns), against 0.07 ns in 1.2; the flow's figures in
  the plan and the run records are its own. [1.4.1: the gap is the cells'
  Liberty, since the flow reads the kit's newer views, 0.24 to 0.28 ns
  slower on the deep paths. The flow's via resistance, a tenth of the
  technology LEF's, worked the other way, by up to +0.024 ns of hold. The
  final checks and the hand-off now read the final layout extracted at the
  LEF's via resistance, within +0.005 ns of sign-off on 110 paths
  (*BSYNC implementation flow*, Timing correlation).]
- The SRAM read clocks stand 0.5 to 0.6 ns ahead of the registers, which
  takes that much from the macros' input setup (still over 0.5 ns) and adds
  it to their read paths' hold. The droop estimate treats a read path's
  macro access like logic under the alpha-power fit, and does not model the
  SRAMs' own current, so the figures of the regions beside the delay lines
  are estimates. [1.4.1: the estimate takes each SRAM's access charge from
  its Liberty at the workload's access rates.]
- The droop bound takes sign-off's worst setup slack for the whole block,
  not each region's own.
- The 142 MHz power comes from the project's script on the 160 MHz layout,
  not from sign-off, which reads one period. The workload brings a sample
  in 99% of the cycles at either period; a real 128 MS/s input at 160 MHz
  fills 80% of them and draws less. [1.4.1: the configuration ``bsync_142``
  signs off the same layout at 7.04 ns, power included, and ``make
  power-grade`` stays as a cross-check.]
- The 142 MHz grade's timing at 7.04 ns is the flow's timer on the final
  layout and extraction (``make handoff``), not sign-off's. [1.4.1: signed
  off by ``bsync_142``.]
- The clock tree's skew target is 0.30 ns, against 0.250 ns in 1.2; the
  skew is 0.252 ns (0.242 ns by sign-off).
- The kit gives no resolution time constant for the synchronizers, so no
  failure rate is computed at 6.25 ns; the plan gives the resolution time.
- The review's first reading ended after its eleventh finding, and a
  second reading supplied the rest (D12 to D17).
- Items of 1.3 stand as its record gives them
  (run record r27), but those of its
  ECO, which 1.4 does not carry. The north unit bench now puts two to five
  drops and a miss into the clear cycle and is seen to fail on a late and
  an early clear. The check at the ports that places the clear cycle was
  still not seen failing on a late clear, which other checks catch first.

- The block places 2.2 times the specification's estimate of 31,000 cells
  (68,154 in r41, 66,687 in r22; synthesis gives 1.9 times). The matched filter is at
  24 taps, the nearest to the estimate that keeps L = 16 unambiguous
  (runs/taps.rst); the rest is the full-precision sample
  path, its pipelines and the two FIFOs.
- The dynamic drop is estimated, not analysed. ``make droop`` takes the
  charge that each region's cells draw in the first 0.5 ns after the
  ``clk_core`` edge (from sign-off's per-instance power) against the region's
  decap and a lumped model of its rails, via stacks and straps, in the
  workload's average and with every gate open. In r41 the worst region
  sags 53.3 mV against its bound of 108.7 mV (47.2 of 81.3 mV in 1.2), the
  sag that would use up the
  slow corner's setup slack at 1.08 V by an alpha-power fit to the kit's
  slow models (*BSYNC implementation flow*, Decap and dynamic drop). It
  leaves out the package's inductance and resonance, sharing between
  regions beyond the lumped model, glitches, the SRAMs' own current profile
  and the time profile within the window. Its slow-corner charge takes the
  slow-to-typical power ratio 0.818 from the layout tool's power report,
  which gives a register's clock pin half the power that sign-off gives;
  the ratio was not measured with sign-off's figures. Hold at the fast
  corner is printed and not judged: in r41 a sag of 92.1 mV would use up
  the 0.084 ns of hold slack, and the worst region would sag about 64 mV,
  but the fast corner's power and window were not measured. [1.4.1: the
  fast corner's power (106.2 mW) and window (0.199 ns) are measured, and the
  fast verdict is judged. It fails, and stands among the open items.]
- Metal5 straps stand only over the SRAMs. Over the cells, TopMetal1 reaches
  the rails by via stacks, because Metal5 straps on the rails walled off
  north-south routing (run r08).
- The density rules were not run: the block draws no metal fill, which the
  chip adds. At a release sign-off leaves out the kit's extra DRC rules for
  a design of over 10,000 cells; they were run alone on the same layout
  (sign-off's drc check on r21's files) and passed in 23 min. [1.4.1: they
  ran on the 1.4 layout in r42, 862 rules in 28 min, and found nothing. The
  density rules are still not run.]
- The current-density check reads the technology LEF's via limits per cut,
  as the SG13G2 Process Specification (Rev. 1.2, section 2.15) gives them:
  mA a via, for 11 years at 105 C. The LEF holds those figures unconverted
  where its syntax means mA/um2; only that literal reading would put the via
  stacks over their limit, at 1.66 times in 1.2 (1.5 in 1.0). ``make
  em-check``, part of ``make signoff`` from 1.4, puts the grid's worst carrier
  at 0.81 of the LEF's figure in r41 (a cell's Metal1 supply pin; 0.66 in
  1.2, which was 0.29 of the specification's), and the kit gives no
  derating above 105 C (*BSYNC implementation flow*, Power grid).
- Sign-off's rtl check proves all but 450 of 23,821 compare points of 1.4
  (r41; 450 of 23,818 in 1.2, 442 of 23,770 in 1.0 and 445 of 23,821 in
  1.1); those, in the
  correlator's split products, rest on 20,000 random cycles. The
  equivalence of the placed and final netlists with the RTL is a full
  proof. The count also depends on whether the check's second ABC step ends
  within its time limit: in a clean-checkout run of ``c8b8f31`` the 1.0
  check's step had not ended, with other checks busy, and left 740 points
  to random cycles, where the 1.1 check's step ended after 5 min 37 s. The
  earlier README blamed another build of the command or its tools, which
  was wrong. ``patience = 6`` now gives that step 12 minutes.
- Mutants: sign-off caught 28 of 30 and 19 of 20 in control. Survivors 15
  (the seed write-back skid gate's clock stuck at 0) and 18 (the egress
  buffer's later words waiting for an idle port) change outputs that the
  locked bench does not reach; they stay as misses of the bench, and ``make
  -C tests/unit survivors``, in ``make signoff``, sees the north unit bench
  fail on each. Control survivor 90 (``u_report.head_q`` without reset) is
  proved to change no output by ``make formal``. Mutants that sign-off sets
  aside by rule are redrawn by it and not proved here.
- Branch coverage is 95.3% (99.5% of lines) in 1.4, against 98.8% in 1.1. Of the
  29 uncovered branches, 26 are a gated register's own hold branch, which
  no clock edge reaches because the gate passes no edge when the register
  would hold; two are case defaults; one is forwarding from the seed
  write-back skid (``seeds.sv``), which the locked bench never fills (the
  north unit bench does).
- The CORDIC's hold proof (``cordic_hold``) assumes what the matched filter
  does: its maximum changes only together with ``max_valid``. That
  assumption is not proved on the matched filter.
- ``make equiv-release`` needs the git history (it synthesizes the 1.3
  sources as folded in at ``5bc4f35``), so it runs in ``make signoff`` and not
  in CI.
- In 1.2, three clock gates whose registers spread over 364 to 1,201 um stood 114
  to 183 um from their registers, over the clock report's 100 um rule for
  gates with registers within 200 um; the report listed them as spread, with
  their subtree delay and offset, all within 0.1 ns of the clock's mean
  (*Design review*, P3).
- The 59 spare flops sit on clock leaves so that a metal-only change needs
  no new clock buffer; they draw about 0.35 mW.
- Stage power uses the simulator's Verilator-compatible build for the
  gate-level workload runs, because Verilator 5.046 stops with an internal
  error on the gated netlists (*Tools*). Its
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
  (*BSYNC integration notes*). [1.4.1: traced to the views' clock tree
  paths, which gave the earliest and latest clock arrival in the block where
  the port budgets count from the mean. The views of 1.4.1 are bounded by
  the flat block (*BSYNC integration notes*, Views against the block).]
- The reference model puts the burst end of a miss 2 cycles ahead of the
  design (it calls that cycle nominal), and performs a register read once the
  egress path has room where the design reads when the parser presents it.
  The count rule of MISSED_BURSTS is stated against the cycle in which the
  miss report is queued or dropped, which the bench marks by REPORT_DROPS.
