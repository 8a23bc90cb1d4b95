r12: closure review of the signed-off layout
============================================

The layout that r09 to r11 signed off was reviewed as a block is reviewed
before hand-off: clock tree, power grid, decoupling, the account of placed
cells, the hold margin and the reset-domain crossing at the egress buffer.
The changes that came out of it moved the layout, so the whole flow was run
again from a clean checkout of commit ce61d87 with ``make signoff
SIGNOFF_ARGS=--record``, which wrote the new figures to
``runs/signoff.csv``. Trial layouts were judged at global route and with
sign-off's timing checks alone before that run.

Verdict
-------

::

    PASS  slack        39 of 39 items passed, 140 s
    PASS  clocks       16 of 16 items passed, 256 s
    PASS  ir           2 of 2 items passed, 522 s
    PASS  gatesim      24 of 24 items passed, 528 s
    PASS  lvs          12 of 12 items passed, 644 s
    PASS  mutants      2 of 2 items passed, 817 s
    PASS  rtl          7 of 7 items passed, 1180 s
            note: not a full proof: 442 of 23770 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1751 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The other checks (lock, design, size, bench, placement, structure, antenna,
grid, crossings, equiv, coverage, macros, parasitics, electrical, corners,
constrained, exceptions, sdc, power, routing) passed as well. DRC ran the
kit's main and extra rules. The run took 34 minutes.

The project's own checks passed after it: the final checks at three
corners, the floorplan check, the tests of the final checks and of the
hand-off read-back, the scan shift through all eight chains and the
four-state reset check.

Before and after
----------------

====================================  ===========================  ============================
figure                                r09 to r11                   r12
====================================  ===========================  ============================
setup slack, func, slow / typ / fast  +0.723 / +2.041 / +2.628 ns  +0.674 / +1.917 / +2.516 ns
hold slack, func, slow / typ / fast   +0.230 / +0.184 / +0.053 ns  +0.178 / +0.117 / +0.057 ns
setup slack, shift, slow              +25.887 ns                   +26.543 ns
NCO loop / worst moving sum, slow     +0.771 / +0.826 ns           +0.742 / +0.733 ns
clk_core insertion, slow, mean        1.36 ns, skew 0.151 ns       1.355 ns, skew 0.140 ns
clk_fab insertion, slow, mean         0.91 ns, skew 0.027 ns       0.889 ns, skew 0.045 ns
clock nets above leaf with 2W2S       none (23 with 2S)            273
TopMetal1 straps a net                25 / 26, every 75.6 um       14 in pairs, every 145.44 um
static drop, worst net                1.72 mV (0.14%)              3.27 mV (0.27%)
power, workload, typical              93.5 mW                      93.9 mW
decap                                 none                         447 pF, 11,729 cells
placed cells, without decap and fill  66,288                       64,979
hold cells / tie cells / diodes       355 / 1,914 / 1,752          273 / 958 / 794
cell area (sign-off)                  1,004,356 um2                999,128 um2
utilization, final                    61.8%                        61.6%
wire length / vias                    2.86 m / 471,673             2.82 m / 466,172
global route overflow, tightest       0, 97%                       0, 97%
seed column gap                       200 um                       240 um
coverage, lines / branches            98.9% / 97.7%                99.5% / 98.4%
mutants, all / control                29 of 30 / 18 of 20          29 of 30 / 18 of 20
====================================  ===========================  ============================

Outline goal
------------

The limits now bound the die to 2,473,200 um2. The die of 1,988.64 x
1,243.62 um is 2,473,112 um2, and the goals check passed.

Clock tree
----------

In r11 the tree builder's own rule gave double spacing to 18 of the 261
``clk_core`` nets above the leaf level and to 5 of the 38 ``clk_fab`` ones,
and every clock net could use Metal2 to Metal5. Now every net above the leaf
level (239 on ``clk_core``, 34 on ``clk_fab``) carries ``CLOCK_2W2S``,
double width and spacing on Metal3 to Metal5, and is routed on those layers
only. Global route had no overflow with it, and the router reported no
violation.

The tree's structure, from ``make clock-report`` on the final database, is
written down in the flow notes (Clock tree, Tree structure): 8 levels on
``clk_core`` and 5 on ``clk_fab``, both rooted in two ``sg13g2_buf_16``; the
SRAM clock pins at levels 7 and 8, 24 to 70 ps ahead of the registers' mean;
the port registers as ordinary leaves within 0.055 ns of the mean.

Power grid
----------

The TopMetal1 straps were sized from the block's current, the limits of the
rails, via stacks and straps, the block's share of the drop (1% of the 3%)
and the tracks that each via stack takes. The derivation is in the flow
notes (Power grid, Grid sizes). It gives VSS-VDD pairs of 2.2 um straps
every 145.44 um, 14 of each net, against a strap of each net every 75.6 um
before.

With the pairs in place global routing overflowed by one track on three
gcell edges of the channel between the seed columns, where the ``eq_*``
wires run north::

    [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 3 tracks; all have free tracks.
    [INFO GRT-9011] Tightest area (1396.8, 302.4) (1425.6, 331.2) um: 101% of what detailed routing can fill

The old grid with the new clock rule overflowed there on one edge. The
columns now stand 240 um apart instead of 200, and global routing has no
overflow (tightest area 97%).

=======================================  ==============  ==============
figure                                   r09 to r11      r12
=======================================  ==============  ==============
static drop, ``VDD`` / ``VSS``           1.72 mV worst   2.41 / 3.27 mV
worst rail current, share of its limit   0.20            0.22
via stacks, share of the limit (a cut)   0.05            0.05
TopVia1, share of the limit              0.04            0.07
Metal5 over the SRAMs                    0.02            0.04
cell supply pins at 0.16 um              0.37            0.54
=======================================  ==============  ==============

The current densities come from ``make em-check``, which reads sign-off's
current in every grid wire and via and takes widths and cuts from the final
DEF (r09 to r11 column: the same check on r11's currents). It reads the cut
limits as milliamperes per cut. Per um2 of cut area the via stacks would be
at 1.5 times their limit in r12 and 1.2 times in r11. The check was seen to
fail on a current raised a thousandfold and on a resistor that matches no
wire (``make test-em-check``).

Decoupling
----------

Decap cells (``sg13g2_decap_8`` and ``_4``) are now placed before detailed
routing where the static drop is largest, up to 450 pF of gate oxide
capacitance: 8,725 and 3,004 cells, 447 pF, on 132,600 um2. Plain fill takes
the remaining 474,600 um2, which the ECO may use for buffers. On the first
layout with decap cells, a trial before the last two changes, sign-off's
main deck and five of its six extra decks found no M1.b marker and no other
(the sixth was stopped unfinished). In r12 the whole DRC check passed.
Most of the decap stands in the southern 250 um of the core (6,462 cells),
4,930 of them in its western 800 um, where sign-off finds the worst ``VDD``
drop (at x 416, y 207 um). The band from 500 to 750 um, where the logic is
densest, holds 134. The drop shown above is the static one; no dynamic drop
was analysed.

Placed-cell account
-------------------

``make cell-account`` diffs the stage databases and sorts every new
instance by its name and master. It fails on an instance that fits no kind
(``make test-cell-account``). For r12:

================================== =========== ============== ============= ============== ===== =============== ======= ======= =======
kind                               1_floorplan 6_global_place 7_scan_stitch 8_detail_place 9_cts 10_global_route   added removed   final
================================== =========== ============== ============= ============== ===== =============== ======= ======= =======
synthesized logic                       55,439              0             0              0     0               0  55,439   2,632  52,807
port buffers                                 0              0             0            359     0               0     359       0     359
design repair                                0              0             0            633   116           1,066   1,815       2   1,813
setup repair                                 0          6,241             0              0   246               0   6,487     285   6,202
hold cells                                   0              0             0              0   186              87     273       0     273
scan hop buffers                             0              0           233              0     0               0     233       0     233
clock buffers and gates                     12              0             0              0 1,535               0   1,547       0   1,547
tie cells                                    2              0             0            956     0               0     958       0     958
antenna diodes                               0              0             0              0     0             794     794       0     794
decap cells                                  0              0             0              0     0          11,729  11,729       0  11,729
fill cells                                   0              0             0              0     0          63,665  63,665       0  63,665
tap cells                                    0              0             0              0     0               0       0       0       0
total                                   55,453          6,241           233          1,948 2,083          77,341 143,299   2,919 140,380
placed without decap, fill and tap                                                                                                64,986
placed with decap, fill and tap                                                                                                  140,380
================================== =========== ============== ============= ============== ===== =============== ======= ======= =======

Synthesis gives 53,843 cells besides 1,601 buffers, 2 tie cells and the 7
SRAMs. Global placement rebuffers (6,241 cells) and takes out 2,352
synthesized buffers and inverters. Of the 1,066 design-repair buffers at
global route, 351 come from the repair of limits and the rest from the
setup repair's last sizing pass.

The account of r11 showed two faults, both mended:

* Each of the 956 tied SRAM inputs got a diode beside the SRAM at global
  route, and the repair then split the tie net, so a second tie cell drove
  the SRAM pin and the first drove only its diode. Tied inputs now get no
  diode, which takes 956 tie cells and 958 diodes out (1,914 tie cells and
  1,752 diodes in r11, 958 and 794 now).
* The hold margin. Before hold repair, on the r11 database, 75 endpoints
  missed hold at the fast corner (74 SRAM inputs) and 130 lay between 0 and
  0.1 ns, 69 of them port paths, which only the margin asked to repair. At
  the worst endpoints the flow's final hold slack lay 6 to 30 ps below
  sign-off's, and nowhere more than 18 ps above it. On the r12 layout a
  margin of 0.1 ns gave 401 hold cells and +0.074 ns at sign-off, and
  0.05 ns gave 273 hold cells and +0.057 ns. The 128 cells that the larger
  margin buys are not needed for sign-off, so HOLD_SLACK_MARGIN is now
  0.05 ns, more than twice the flow's largest optimism.

Reset-domain crossing
---------------------

``reset_core`` and ``reset_fab`` now end with a reset sweep (verification
notes, Reset sweeps). ``rst_core_n`` is pulsed for its minimum of 30 ns
before every ``clk_core`` edge of three reports' path from the framer into
the egress FIFO and buffer and out on ``mac_out``, at three phases and with
two MAC speeds (474 trials), and ``rst_fab_n`` before every ``clk_fab`` edge
of the same reports leaving on ``mac_out`` (138 trials). No trial showed a
partial, repeated or reordered packet, or a transfer on a port whose logic
was in reset. Copies of the RTL with seven reset faults each fail the
``rst_core_n`` sweep. No RTL change was needed.

Stricter antenna deck
---------------------

The stricter copy of the kit's antenna deck (run r11) was run by hand on
the r12 GDS (SHA-256 58557f8c...). It ran all rules from Ant.a to Ant.i in
14 minutes and reported no marker. It was not seen to fail on a bad input
and is not part of ``make signoff``.

Not checked
-----------

* No dynamic drop analysis; the decap's effect is not measured.
* The current-density check reads the cut limits per cut, as argued in the
  flow notes. The kit's rule document was not read.
* The density rules were not run. The block draws no metal fill.
* The hold margin was judged on one run at each margin; hold-cell counts
  move by tens between runs.
