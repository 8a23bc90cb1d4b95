r48: the 1.5 layout, and the trials r45 to r47
==============================================

Release 1.4.1 (r44) failed the droop estimate at the fast corner: c11r05
sagged 140.6 mV against a hold bound of 87.7 mV, because sign-off's hold
slack was only +0.084 ns and a rail via stack was 18 ohm. The plan's
Release 1.5 section derives the two fixes on r44's files: Via2 to Via4 of
every rail stack in two rows of five cuts (12 ohm a stack), and hold
repaired to 0.18 ns after the tree and on the global routes, and by the ECO
wherever the routed layout is under 0.16 ns, in both modes. The timing
repairs read the technology LEF's via resistance. Each run below is the
whole flow from the floorplan on (about 1.5 min on 8 threads), on the same
synthesized netlist.

Trials
------

==========  ======================================  =============================================
run         change                                  result
==========  ======================================  =============================================
r45         both fixes, the LEF's via resistance    103,785 cut spacing markers on Via2 to Via4:
            in every stage, cuts 0.22 um apart      a cut with three neighbours within 0.311 um
                                                    needs 0.29 um (ADJACENTCUTS)
r46         cuts 0.29 um apart                      routed clean; the ``clk_core`` tree 8 to 11
                                                    levels deep, mean insertion 1.727 ns in the
                                                    clock report, over the plan's 1.5 ns
r47         the tree built on the platform's via    8 to 9 levels, 1.620 ns; placement had moved
            estimate                                on the LEF's value, with the tree builder's
                                                    own latency 1.50 to 1.63 ns against 1.40 to
                                                    1.52 ns on r44
r48         placement on the platform's estimate    the placement and tree of r44 (its tree
            too; repairs from the tree on at the    builder's figures to the picosecond),
            LEF's value                             1.487 ns, routed clean
==========  ======================================  =============================================

A partial sign-off of r46 (timing and power, ``--out build/signoff/s26a``)
was stopped before its drop analysis once r47 had shown the tree's cause.

r48
---

Sign-off ran the timing, clocks, parasitics, power, drop and electrical
checks on r48 (``--out build/signoff/s26b``, 5 min 15 s), and the record
run r50 ran those and the bench, size, placement, routing, exceptions and
constraint checks on both configurations with ``--record``. Both gave the
same figures. Then ``make droop`` and ``make test-droop`` on s26b, and
``make timing-correlation`` and ``make test-timing-correlation``:

::

    droop: PASS slow_1p08V_125C (setup) 42.7 mV in c02r07 against its bound of 92.1 mV (49.4 mV to spare, SRAMs 26% of it), 0 of 126 regions over in the worse scenario
    droop: PASS fast_1p32V_m40C (hold) 114.5 mV in c11r05 against its bound of 159.2 mV (44.7 mV to spare, SRAMs 0% of it), 0 of 126 regions over in the worse scenario
    test-droop: PASS, all six bad inputs failed as they must
    correlation: PASS the flow reads at most +0.008 ns more slack than sign-off on 110 paths (tolerance 0.010 ns)

==============================================  =====================  =====================
figure                                          r44 (1.4.1)            r48 / r50 (1.5)
==============================================  =====================  =====================
setup, slow / typical / fast, 160 MHz           +0.568 / +1.470 /      +0.475 / +1.390 /
                                                +1.943 ns              +1.910 ns
setup, slow / typical / fast, 142 MHz           +1.358 / +2.260 /      +1.265 / +2.180 /
                                                +2.734 ns              +2.700 ns
hold, slow / typical / fast, both grades        +0.281 / +0.164 /      +0.465 / +0.272 /
                                                +0.084 ns              +0.170 ns
hold, fast, shift mode                          +0.084 ns              +0.170 ns
power, 160 / 142 MHz                            86.13 / 76.56 mW       86.93 / 77.26 mW
cells placed (sign-off)                         68,154                 73,251
hold cells among them                           311 (0.19 mW)          5,337 (1.02 mW)
utilization (sign-off)                          63.2%                  65.1%
decap                                           444.9 pF               441.3 pF
static drop, 160 / 142 MHz                      0.26% / 0.23%          0.19% / 0.17%
``clk_core`` insertion, skew (sign-off, slow)   1.441 ns, 0.242 ns     1.435 ns, 0.226 ns
droop, slow, worst (both scenarios)             c02r07 51.1 / 51.2     c02r07 42.6 / 42.7
                                                of 104.3 mV            of 92.1 mV
droop, fast, workload average                   c02r07 132.5 of        c02r07 108.5 of
                                                83.7 mV, 7 over        156.6 mV, 0 over
droop, fast, gates open                         c11r05 140.6 of        c11r05 114.5 of
                                                87.7 mV, 36 over       159.2 mV, 0 over
flow's hold: global routes / detailed / ECO     0.100 / 0.081 /        0.155 / 0.115 /
                                                0.081 ns               0.165 ns
==============================================  =====================  =====================

The hold cells are mostly ``sg13g2_buf_1`` (4,271), with 933 delay cells.
The setup slack fell by 0.093 ns, since the tree is the same and the hold
cells sit on paths that had setup slack to spare. The slow droop bound fell
with it from 104.3 to 92.1 mV, and the slow sag fell more, with the stacks.
The Metal3 capacity of global routing fell by 1.2% under the taller stack
pads, and global routing overflowed on one edge by one track, as on r44.

The flow's final checks passed at all three corners, and the clock report
gave a ``clk_core`` mean insertion of 1.487 ns and skew 0.244 ns at the
slow corner. The ECO's extraction and a second extraction of the final
layout at the LEF's via resistance agree in every net's total capacitance
and differ in single elements of 56 of 72,196 nets, by under 3%, so the
second extraction was taken out of the flow.

Not run on r48: the hand-off, the scan shift simulation, the equivalence
checks, DRC, LVS and the antenna decks. They run in the release run.
