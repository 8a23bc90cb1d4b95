r52 to r79: the 1.6 layout
==========================

Release 1.5 (r51) signed off with 5,337 hold cells. These runs find where
they came from, why the ``clk_core`` tree grows when the tree builder reads
the kit's via resistance, and lay out the 1.6 layout. Every run builds the
whole flow from the synthesized netlist of r48 (the same RTL), on 4 or 8
threads, in a folder of its own. The rows are in ``runs.csv``.

Clock tree
----------

r52 repeats r46 on the 1.5 flow: floorplan, placement and the tree builder
on the LEF's via resistance. r53 to r66 change one thing at a time. The
insertion and skew are the clock report's on the final layout, at the slow
corner:

=====  ==================================  ======  =======  =========  =========
run    placement, tree builder             levels  buffers  mean (ns)  skew (ns)
=====  ==================================  ======  =======  =========  =========
r48    platform, platform                  8-9     1,988    1.487      0.244
r52    LEF, LEF                            8-11    2,109    1.727      0.249
r53    platform, LEF                       9-10    2,019    1.656      0.282
r54    platform, LEF, ``buf_16`` root      7-8     1,904    1.555      0.218
r55    LEF, LEF, ``buf_16`` root           8-9     2,001    1.667      0.317
r59    as r54, slew aim 112 ps             7-8     1,918    1.513      0.308
r60    as r55, slew aim 128 ps             7-8     2,026    1.503      0.373
r61    as r55, slew aim 144 ps             7-8     2,050    1.512      0.298
=====  ==================================  ======  =======  =========  =========

On r51's final layout the placement estimate with the LEF's cut resistance
reads the ``clk_core`` registers' mean late arrival at 1.5791 ns, the
extraction at 1.5792 ns and the platform's value at 1.5424 ns. Per level,
the platform's value reads the leaf nets at a third to a half of their
extracted wire delay. The builder aims at 92.5 ps at the registers; on the
platform's value it thinks eight-sink leaves meet that, and they come out
at about 112 ps. On the LEF's value it buffers more finely and repeats the
trunk. Setting the clock wires' values for the builder alone changed
nothing (r56 and r57 equal r53 and r54), and no slew aim or root brought
the tree under 1.5 ns with skew under 0.30 ns (r58 to r65; the settings of
r58 and r62 to r65 were not kept, only their insertion). r66 stopped in
detailed routing on a pin the router could not reach. The split stays,
with this cause in the flow notes.

Hold cells
----------

r51's logs: 3,348 endpoints under 0.18 ns after the tree took 2,978 cells,
the global routes 432, and the ECO found 15 endpoints under 0.16 ns and
added 1,924 cells, padding for ends that met the margin narrowly (the
repair's own allowance for coupling and variation). Margin trials on the
1.5 flow placed 395 cells at 0.10 / 0.08 ns (r67), 2,171 at 0.13 / 0.11 ns
(r68) and 3,286 at 0.15 / 0.13 ns (r69). r70 took the calibrated
global-route estimate and 0.115 / 0.106 ns and still placed 2,111, of
which the ECO padded 1,546 for 4 endpoints under its margin. r71 turned the
padding off (the layout tool's option, now in ``tools/``): 564 hold cells,
3 in the ECO. Its droop estimate failed at the fast corner (114.1 of
112.3 mV in c11r05, needs 0.112 ns), as the plan expects without new cuts.

Planned layout (r72) and its correlation
----------------------------------------

r72 added Via3, Via4 and TopVia1 of the rail stacks in four, four and two
rows and the margins 0.128 / 0.117 ns (*BSYNC block specification*,
Release 1.6). A first run with Via2 in four rows as well was stopped at
global placement for the review (finding H1). r73 is r72 without the new
stacks, for their cost. r74 ran sign-off's drc check alone on r72's GDS
(``--only drc``, own ``--out``): the kit's extra rules found nothing in
20 min 30 s.

r72 met every recovery target, but its timing correlation failed at the
fast corner: the flow read up to +0.014 ns more slack than sign-off (from
``smp_index`` to the ``A_ADDR`` pins of ``u_corr.u_dl1``), +0.011 ns to its
``A_DIN`` and +0.013 ns on the scan output paths, against a tolerance of
0.010 ns.
r73 failed the same way (+0.015 ns), so the stacks are not the cause. The
flow's corner extraction scaled the resistance with the capacitance (0.88
at the fast corner), where sign-off keeps the resistance nominal and scales
the capacitance alone, so the flow read the fast corner's wires faster than
sign-off. From r75 the flow scales the capacitance alone, and the
global-route calibration was fitted again from r51 on extractions made
that way.

r75 and r76
-----------

r75 is the flow as committed in ``9d22c39``, with the layout hooks of
``8c21317``. It ran ``make signoff`` in the working tree (not a release
run): every sign-off check passed on ``bsync``, and ``bsync_142`` failed
only ``record``, which still held r72's figures. Every project check
passed, the timing correlation among them (at most +0.005 ns on 110 paths).
Its setup at the slow corner, +0.426 ns, missed the 1.5 floor of
+0.475 ns. The worst path runs from ``u_seeds.forward_q[2]`` to
``u_mac_if.u_parser.word0_q[5]``, with a 1.04 ns ``sg13g2_a21oi_1`` stage
on 92 fF that no repair looked at, since all of them stopped at 0.05 ns.

r76 adds setup repair in the ECO up to 0.485 ns (``f67c5d3``), the floor
plus the correlation tolerance. Its layout equals r75's up to detailed
routing. The ECO resized 28 cells, 26 up and 2 down, added the same 9 hold
cells as r75's and routed 91 nets again in whole and 238 from parts of
their wires. It ran ``make signoff SIGNOFF_ARGS=--record`` in a copy of the
working tree, which renewed ``runs/signoff.csv``. Both configurations gave
``SIGNOFF PASS`` (28 passed each; lock and record are not judged while
recording). Every project check passed but ``make equiv-release``, which
unpacks release 1.3 from the repository's history and could not start in
the copy, which has none. The synthesized netlist is r75's, on which it
passed. The block's synchronizers read 21 million years at the slow
corner and 6.25 ns (2.6 million on r51).

::

    droop: PASS slow_1p08V_125C (setup) 38.5 mV in c02r07 against its bound of 108.0 mV (69.5 mV to spare, SRAMs 29% of it)
    droop: PASS fast_1p32V_m40C (hold) 100.0 mV in c11r05 against its bound of 127.8 mV (27.8 mV to spare, SRAMs 0% of it)
    levers: every region meets its bound at a hold slack of 0.096 ns
    correlation: PASS the flow reads at most +0.005 ns more slack than sign-off on 110 paths (tolerance 0.010 ns)

=============================================  =================  =================  =================  =================
figure                                         r51 (1.5)          r72                r75                r76
=============================================  =================  =================  =================  =================
setup slow / typ / fast, 160 MHz               +0.475 / +1.390 /  +0.506 / +1.499 /  +0.426 / +1.445 /  +0.576 / +1.507 /
                                               +1.910 ns          +1.961 ns          +1.933 ns          +1.969 ns
setup slow / typ / fast, 142 MHz               +1.265 ns (slow)   +1.296 / +2.289 /  +1.216 / +2.235 /  +1.366 / +2.296 /
                                                                  +2.751 ns          +2.723 ns          +2.759 ns
hold slow / typ / fast, func and shift         +0.465 / +0.272 /  +0.352 / +0.213 /  +0.376 / +0.216 /  +0.376 / +0.217 /
                                               +0.170 ns          +0.127 ns          +0.129 ns          +0.129 ns
power at 160 / 142 MHz                         86.93 / 77.26 mW   86.20 / 76.62 mW   86.20 / 76.61 mW   86.19 / 76.61 mW
cells placed, of them hold cells               73,251, 5,337      68,492, 819        69,117, 833        69,117, 833
ECO: hold cells added, nets routed again       about 1,900,       7, 14              9, 18 and 1 from   9, 91 and 238
                                               4,443                                 parts              from parts
global routes against extraction, hold         +0.0016,           not measured       +0.0040, 0.0257    +0.0040, 0.0257
(fast), 1,000 worst: mean, 95% within          0.0100 ns
the same, setup (slow)                         -0.0045,           not measured       -0.0112, 0.0995    -0.0112, 0.0995
                                               0.1025 ns
clk_core insertion, skew (sign-off)            1.435, 0.226 ns    1.432, 0.228 ns    1.437, 0.236 ns    1.437, 0.236 ns
droop fast, gates open, worst                  114.5 of 159.2 mV  100.2 of 126.7 mV  100.0 of 127.8 mV  100.0 of 127.8 mV
                                               c11r05             c11r05             c11r05             c11r05
droop fast, workload average, worst            108.5 of 156.6 mV  95.9 of 124.3 mV   95.5 of 125.2 mV   95.4 of 125.2 mV
                                               c02r07             c02r07             c02r07             c02r07
droop slow, worst (both scenarios)             42.7 of 92.1 mV    38.6 of 97.7 mV    38.5 of 84.3 mV    38.5 of 108.0 mV
                                               c02r07             c02r07             c02r07             c02r07
hold the droop needs (fast)                    0.113 ns           0.096 ns           not run            0.096 ns
utilization, decap                             65.1%, 441.3 pF    63.1%, 445.4 pF    63.3%, 445.3 pF    63.3%, 445.3 pF
static drop, 160 / 142 MHz                     0.19% / 0.17%      0.22% / 0.19%      0.22% / 0.19%      0.22% / 0.19%
global-route overflow                          1 edge             20 edges (Metal2)  20 edges           20 edges
=============================================  =================  =================  =================  =================

The global-route rows come from ``make rc-measure`` and ``make rc-check``
with ``RC_RUN=r76``; r75 has the same global routes and extraction. The
calibration fitted on r51 reads the hold of r76's 1,000 worst fast
endpoints at +0.0040 ns in the mean and within 0.0257 ns for 95% of them,
and its setup at -0.0112 ns and 0.0995 ns: the aim (0.005 and 0.020 ns) is
met in the hold mean alone. The static drop is 0.22% against r51's 0.19%
though the stacks are lower in resistance; r73, without them, reads
0.234%, so the stacks take it down by 0.014 points, and the rest follows
from where the current sits in this placement.

r77 to r79
----------

r77 is the release run (``r77_release_1_6.rst``). r78 measured the weak
clock driver case of r76's views, whose layout the release rebuilds. It
used copies of the hand-off scripts that also drive ``clk_core`` and
``clk_fab`` by an ``sg13g2_buf_1``, read the released views and timed the
flat block that way, both readers, under ``func.sdc``:

======  ==========  ===========================  ===========  ===============
corner  clocks      data and scan ports          reset ports  1.4.1 (r44)
======  ==========  ===========================  ===========  ===============
slow    ideal       +0.062 ns (hold, OpenSTA)    +0.137 ns    +0.063, +0.149
slow    propagated  +0.107 ns (setup of inputs)  not judged   +0.113
fast    ideal       +0.014 ns (hold, OpenSTA)    +0.036 ns    +0.017, +0.044
fast    propagated  +0.026 ns (setup of inputs)  not judged   +0.027
======  ==========  ===========================  ===========  ===============

The figures are the most that a view reads above the block. The
integration notes give them as a limit the chip must respect.

r79 ran sign-off's drc check alone, without the release bar and with its
own ``--out``, on r76's GDS, whose DEF equals r77's: the kit's extra rules,
862 rules, found no marker, in 72 min 36 s on 2 threads beside the release
run.

Not run
-------

* The density rules: the block has no fill.
* The hand-off, the scan shift, equivalence and formal checks on r72 and
  r73, which were partial sign-off runs.
