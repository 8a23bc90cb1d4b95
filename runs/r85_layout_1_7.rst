r85 to r133: the 1.7 RTL and layout
===================================

Release 1.7 takes area out of the 1.6 RTL where the audit (r80) found it
holding no function, derives the outline again from the smaller netlist and
lays the block out on the new floorplan. The rows of these runs are in
``runs.csv``. Each layout built the whole flow from synthesis, on 4 or 8
threads, in a folder of its own.

r85 rebuilt release 1.6 from a clean clone of ``bb47ae2`` with ``make
final`` on 4 threads: its final DEF and netlist are byte-equal to r77's and
its GDS equal but for the dates (same content SHA-256), so 1.6 still
rebuilds after the changes below.

RTL and synthesis
-----------------

Each change cites its line of the audit. The savings are those of block
synthesis, measured on the commit that made the change against the one
before it (``make area-audit``); synthesis moves other units by a few
hundred um2 either way, which the unit column leaves out.

===============================  ====================================  ===========  ====================================
change                           audit line                            saving um2   note
===============================  ====================================  ===========  ====================================
estimator restarts on each new   Frequency estimator                   35,614       351 to 80 registers; proved against
maximum                                                                             1.6 by cycle (``make equiv-cordic``)
FIFO words, report entries and   Enables behind clock gates            26,856       each gate opens only when they load
counters without own enable
burst control                    Enables behind clock gates            see below    arm bank and drain mark get gates
NCO active registers and queue   Enables behind clock gates            3,504        four more gates for the entry
entries                                                                             fields
matched filter maximum           Enables behind clock gates            (2,978)      taken back: 0.22 mW more, below
seeds                            Enables behind clock gates            2,103        request head and tail get gates
configuration registers          Enables behind clock gates            2,224        threshold, floor, tap halves gated
MAC interface and parser         Enables behind clock gates            4,500        parser words get a gate each
high synthesis effort            Synthesis settings                    7,088        r88 against r87, same RTL
===============================  ====================================  ===========  ====================================

By unit, r80 (1.6) against the final netlist of r127 (um2):

=================  =========  =========  =========
unit               1.6 (r80)  1.7        change
=================  =========  =========  =========
``mfilt``          137,482    136,371    -1,111
``detect``         121,841    118,801    -3,040
``corr``           115,709    113,203    -2,506
``derot``          93,931     92,407     -1,524
``burst_ctrl``     58,225     46,180     -12,045
``cfo_est``        56,216     21,621     -34,595
egress FIFO        50,590     39,642     -10,948
``seeds``          49,840     48,260     -1,580
ingress FIFO       47,201     35,490     -11,711
``report``         32,793     27,982     -4,811
``mac_if``         28,215     23,864     -4,351
``nco``            27,338     23,855     -3,483
``cfg_regs``       13,066     10,320     -2,746
``ctx``            4,850      4,959      +109
``sample_in``      4,058      3,887      -171
resets, top        496        490        -6
total              841,850    747,332    -94,518 (-11.2%)
=================  =========  =========  =========

The units that the recovery did not touch (``detect``, ``corr``,
``derot``) lost 1,500 to 3,000 um2 each to the higher synthesis effort.
The target was 757,665 um2 or less. The synthesis estimate is unchanged:
6.25 ns missed by 0.03 ns on the DL2 read, the SRAM read floor that the
early SRAM clocks meet in layout.

The enable of the matched filter's maximum registers was taken back. With
their data pins on P, the metric and the index, which move in every
sample, the flops' internal power rose from 0.041 to 0.261 mW in sign-off's
power of r87 (``best_q``, ``max_p_re``, ``max_p_im``), more than the
2,978 um2 were worth against the power target. No other changed register
group moved by more than 0.03 mW.

Floorplan
---------

The rule of RTL freeze on the r127 netlist gives 747,588 um2 of cells and
440,976 um2 of macros, which at 54% and 1.6:1 need a core 1,874.8 um wide.
On whole sites and rows that is a core of 1,876.80 x 1,183.14 um
(2,220,517 um2, 53.5% full) and, with margins of 30.72 um east and west and
15.12 um north and south, a die of 1,938.24 x 1,213.38 um (2,351,822 um2,
1.597:1), 4.9% under 1.6's 2,473,112 um2 and within the die-area goal.

Macros, found by role and placed by one rule on the core (lower-left
corners, um): DL1 30.72, 1,060.92 (R0); DL2 30.72, 804.30 (MX); context
SRAM 1,122.72, 1,133.58 (R0); seed banks 834.24 and 1,490.88 across,
253.68 (R0) and 15.12 (MX) up. The MAC channel is 389.17 um, the seed
column gap 240 um. The grid has 14 TopMetal1 pairs every 141.60 um
(295 tracks) in place of 14 every 145.44 um, with the same stacks.

Pins keep side, order, layer and shape, and each group moves along its
edge to the same share of its region:

=====  ====  ======  ==================  ==================  ========
group  pins  side    1.6 (um)            1.7 (um)            moved
=====  ====  ======  ==================  ==================  ========
west   23    west    y 617.40 to 793.80  y 587.58 to 763.98  -29.82
east   62    east    y 425.04 to 780.36  y 417.06 to 772.38  -7.98
north  70    north   x 831.36 to 1162.56 x 781.44 to 1112.64 -49.92
eq     192   south   x 1352.64 to        x 1302.24 to        -50.40
                     1531.20             1480.80
test   18    south   x 721.92 to 823.68  x 672.48 to 774.24  -49.44
=====  ====  ======  ==================  ==================  ========

Decap targets were taken again from r87's sign-off power and drop (``make
decap-targets``); before that the flow stretched the 1.6 table onto the new
core.

First layouts
-------------

r86 laid out the restarting estimator alone on the derived outline. Its
stage met 6.25 ns: the estimator's class read +0.492 ns at the slow corner
on the final layout, the design's worst being +0.484 ns after the ECO, as
review finding A1 asked before the candidate was kept.

r87 added the enable changes. Sign-off's partial run on it read setup
+0.558 ns and hold +0.1285 ns, 86.98 mW, and the droop estimate passed at
both corners (fast, gates open, 109.1 of 113.6 mV in c01r07); ``make
droop-levers`` put the hold that every region needs at 0.123 ns. Its clock
report failed: mean ``clk_core`` insertion 1.622 ns against 1.5 ns. r88 is
r87 at high synthesis effort: 7,088 um2 and 0.59 mW less.

Clock tree
----------

From r87 on, the tree builder's mean insertion on the new core lay above
1.5 ns in most layouts. We built 30 layouts of the final RTL to find the
cause; each row changes the tree stage or the placement draw alone, with the
flow's clock report on the final layout and sign-off's power:

===========  =====================================  ===========  ===========  ===========  ===========
run          tree stage                             mean (ns)    skew (ns)    power mW     ECO ns
===========  =====================================  ===========  ===========  ===========  ===========
r93          as 1.6                                 1.591        0.252        85.70        0.471
r105-r107,   placement draws 1, 2, 3, 4             1.505-1.634  0.243-0.273  86.23-87.52  0.271-0.476
r111
r89, r94,    cluster diameter 80 um                 1.459-1.646  0.147-0.279  86.30-87.84  0.430-0.486
r97, r101,
r110
r90, r103,   cluster size 12, 7, 6, 5               1.502-1.627  0.219-0.267  85.21-86.52  0.034-0.484
r104, r113
r99, r100,   skew limit 0.25 or 0.30 ns             1.500-1.716  0.169-0.206  87.17-87.46  0.431-0.484
r102
r91, r98     ``buf_16`` root (and trunk)            1.559-1.570  0.187-0.278  85.96-88.88  0.427-0.482
r108, r109,  slew aim 80 or 70 ps, load ratio 0.5   1.548-1.794  0.151-0.280  87.94-88.84  0.453-0.468
r115
r116-r118,   ``buf_4`` or ``buf_8`` at the leaves   1.506-1.700  0.264-0.298  86.08-91.98  0.367-0.473
r123, r124
r119-r121    SRAM clocks two levels up              1.478-1.533  0.225-0.265  not run      0.159-0.355
r122         draw 2, rule on the leaf nets too      1.503        0.279        not run      0.439
r125         draw 2, fanout buffers ``buf_4``       1.481        0.264        86.47        0.472
r126         draw 1, fanout buffers ``buf_4``       1.533        0.249        86.61        0.468
===========  =====================================  ===========  ===========  ===========  ===========

r112 left the delays behind clock gates out of the balance (skew 1.034 ns)
and r114 (a lower capacitance share for the leaf cells) built the same tree
as r105. Power is sign-off's ``--only power`` on each layout; where it says
not run, the layout had already failed a target.

The tree builder balances every register to the latest, and a faster tree
costs power: most trees under 1.52 ns drew 10.5 to 12.1 mW in the tree
cells, most over 1.56 ns 9.8 to 10.4 mW, against 10.27 mW in 1.6. Against 1.6 the leaves
drive more registers each (most drive six to eight, against four to six),
since the registers sit closer together without their enable
multiplexers, and the stage above the leaves is often a ``buf_2`` that
drives seven leaf buffers with 0.15 ns edges in 0.24 ns, where 1.6 had a
``buf_4``. Smaller clusters broke the data timing (the ECO ended at 0.03
to 0.25 ns), SRAM clocks moved two levels failed the SRAM read lead, and
larger leaf cells cost up to 5 mW.

The flow now makes every ``buf_2`` that drives only leaf buffers a
``buf_4`` after the tree is built: on the default draw the mean fell from
1.591 to 1.533 ns, on draw 2 from 1.505 to 1.481 ns. The placement draw
moves the tree by up to 0.13 ns on its own, so the flow keeps draw 2
(``PLACE_SEED``). The power of r125, 86.47 mW, is 0.28 mW over 1.6's; the
trees that drew less missed the insertion target. The release layout r128
draws 86.82 mW (below).

r127
----

r127 is the committed flow (``ece26ee``) with the outline and pins kept in
the settings; its final DEF is byte-equal to r125's. Sign-off's partial run with ``--record`` read setup
+0.467 ns at 6.25 ns on the DL2 read into ``east_q`` and ``dl2_q``, under
the 0.475 ns floor: the fanout buffers made the registers' clocks 0.1 ns
earlier, and the DL2 read clock, which had climbed three nets from a leaf
a level deeper than in 1.6, stood 0.453 ns ahead of their mean where 1.6
had 0.554 ns.

r128
----

r128 takes the SRAM read clocks four nets up the tree (``b4e861c``). The
read clocks then stand 0.59 ns (delay lines) and 0.76 ns (context and
seeds) ahead of the registers' mean, the SRAM inputs keep 1.03 ns or more,
and the tree's mean insertion is 1.482 ns with 0.293 ns of skew. Sign-off's
partial runs with ``--record`` on both configurations renewed
``runs/signoff.csv``; ``make release`` of the release commit repeats the
layout and the full sign-off.

=========================================  ===============  ===============  ============
figure                                     1.6 (r77)        1.7 (r128)       target
=========================================  ===============  ===============  ============
standard cells synthesized                 841,850 um2      747,332 um2      757,665 um2
die                                        1,988.64 x       1,938.24 x       smaller, at
                                           1,243.62 um      1,213.38 um      most 2,473,200
                                                                             um2
core, utilization at the start / final     1,927.20 x       1,876.80 x       54% at the
                                           1,213.38 um,     1,183.14 um,     start
                                           53.6% / 63.3%    53.5% / 62.8%
setup slow, 6.25 ns / 7.04 ns              +0.576 / +1.366  +0.568 / +1.358  +0.475 ns
                                           ns               ns
hold fast, both modes                      +0.129 ns        +0.134 ns        0.106 ns
                                                                             (r128's need)
power 160 / 142 MHz, sign-off              86.19 / 76.61    86.82 / 77.17    1.6's
                                           mW               mW
cells placed without decap and fill        69,117           60,260
hold cells (tree, global route, ECO)       833 (654, 170,   1,142 (837, 301, 1,000
                                           9)               4)
spare cells                                675              675
ECO: cells added, resized, nets routed     9 hold, 28       4 hold, 640      300 hold,
again                                      resized; 91      buffers, 251     1,000 nets
                                           nets and 238     resized; 2,455
                                           from parts       nets and 211
                                                            from parts
clk_core insertion, skew (clock report)    1.482, 0.249 ns  1.482, 0.293 ns  1.5, 0.30 ns
droop, fast corner, gates open, worst      100.0 of 127.8   101.9 of 124.8   pass
                                           mV (c11r05)      mV (c02r06)
droop, slow corner, worst                  38.5 of 108.0    39.6 of 104.7    pass
                                           mV               mV (c02r06)
decap                                      450 pF target    450 pF target
MTBF of the block, slow, 6.25 ns           2.1e7 years      see the release  1e5 years
                                                            run
=========================================  ===============  ===============  ============

Three recovery targets are missed on r128, each with its cause:

* Power, 0.63 mW over 1.6's at 160 MHz and 0.55 mW at 142 MHz. The
  faster clock tree that meets 1.5 ns draws about 0.3 to 0.5 mW more than
  1.6's, and the ECO's 640 buffers add to it; the trees that drew less
  missed the insertion target (table above).
* Hold cells, 1,142 against 1,000. Without their enable multiplexers the
  data paths into about 2,800 registers lost a gate, which we take as the
  main cause; it was not measured path by path. The hold margins stay those
  of 1.6 (0.128 ns after the tree, 0.117 ns in the ECO), under what the
  plan's rule gives for r128's need of 0.106 ns.
* ECO nets, 2,455 routed again against 1,000. On the global routes the
  hold repair took setup from +0.319 to +0.162 ns, so the ECO's setup
  repair (aim 0.485 ns) buffered and resized its way back. r129 repaired
  setup to 0.4 ns before routing: the ECO then touched 12 nets, but the
  tree's skew rose to 0.304 ns and failed the clock report.

Calibration, weak clock driver and extra DRC
--------------------------------------------

r133 measured the global routes' estimate against the extraction on the
first layout of the recovered RTL (r87) and on r128, with ``make
rc-measure``, ``rc-fit`` and ``rc-check`` in a copy of the checkout. Mean and
95th percentile of the estimate's error over the 1,000 worst endpoints, in
ns:

============================  ===============  ===============  =======
calibration, layout           hold, fast       setup, slow      check
============================  ===============  ===============  =======
r51's fit (in the flow), r87  +0.0030, 0.0154  +0.0047, 0.0978  FAIL
refit on r87, r87             +0.0030, 0.0163  +0.0015, 0.1029  FAIL
refit on r87, r128            +0.0016, 0.0091  -0.0037, 0.1010  FAIL
============================  ===============  ===============  =======

Hold meets the aim (mean within 0.005 ns, 95% within 0.02 ns) with either
calibration, and setup misses it on the spread with either, as on 1.6. The
refit was not applied: the release layout had been chosen on r51's fit,
and a new calibration moves the layout. ``make test-rc-check`` on the refit
sees a calibration with half the capacitance fail, but the refit fails the
same check on its setup spread, so the test still does not show that the
check tells the two apart.

r132 read r128's views with the clock and data ports driven by
``sg13g2_buf_1``, with copies of the hand-off scripts as for r78: with
ideal clocks up to +0.068 ns over the block at a data port (hold of the
``mac_*`` and ``scan_*`` inputs, OpenSTA) and +0.131 ns at the reset ports
at the slow corner, +0.017 and +0.046 ns at the fast corner; with
propagated clocks up to +0.098 ns at the slow corner (setup of the
``mac_*`` inputs) and +0.029 ns at the fast one. The 142 MHz constraints
were not read in this case.

r131 ran sign-off's drc check alone, without the release bar and with its
own ``--out``, on r128's GDS, whose DEF equals r135's: the kit's extra
rules, 862 rules, found no marker, in 85 min 56 s on 2 threads beside the
release runs.
