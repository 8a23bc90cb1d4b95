r08: first pass to GDS
======================

The flow now runs from the placed design through the clock tree, global and
detailed routing and an ECO step to a final database, DEF and GDS. Three
layouts decided the settings. r08a and r08b were built in the working tree
with RTL edits that were not yet committed. r08 is a clean checkout of
commit 3ef7b82.

Figures
-------

WNS, TNS and hold are the flow's own, at the slow corner with 12% more R
and C for setup, and at the fast corner with 12% less for hold.

==============================  ===============  ===============  ===============
item                            r08a             r08b             r08
==============================  ===============  ===============  ===============
global route overflow           33,366 tracks    2 tracks         0
detailed route violations       not routed       0                0
WNS after detailed route        not routed       +0.128 ns        +0.542 ns
WNS after the ECO               not routed       -0.729 ns        +0.542 ns
hold after the ECO              not routed       +0.049 ns        +0.024 ns
clk_core tree levels            24               24               8
clk_core insertion, slow        3.2 ns           2.9 ns           1.4 ns
cells (no fill or diodes)                                         64,536
cell area (sign-off)                                              1,004,400 um2
utilization                                                       61.4%
worst loop slack                                                  +0.771 ns
==============================  ===============  ===============  ===============

Sign-off's timing on r08 (``--only slack,electrical,clocks``) passed:

======================================  ============
figure                                  r08
======================================  ============
setup slack, worst mode and corner      +0.723 ns
hold slack, worst mode and corner       +0.053 ns
clk_core latency, slow                  1.388 ns
clock skew                              0.151 ns
port skew                               0.074 ns
clock pin slew                          71 ps
======================================  ============

Core straps closed the north-south routes
-----------------------------------------

r08a's global route ended with overflow on 14,821 gcell edges::

    [WARNING GRT-1285] 1930 nets must cross the edge of the area from (0.0, 338.4)
    to (1976.2, 928.8) um, but at these settings the router counts 156 tracks across it

The DEF of the grid held via arrays such as ``via1_2_1945440_220_1_4745``:
one via 1,945 um long under each Metal5 core strap. A strap lay over a rail
of its own net and both run east-west, so the strap and the rail were joined
along their whole length, on Metal2 to Metal4 as well. No north-south wire
could cross these lines. The core straps on Metal5 were taken out, and the
rails now join TopMetal1 at its straps only. The overflow fell to 19 gcell
edges.

Margins beside the delay lines
------------------------------

With the straps gone, 20 edges were left. 19 of them lay in a column at
x = 0 to 7.2 um, from y = 814 to 950 um, in the die margin beside DL2::

    comment: capacity:15 usage:16 congestion:1
    bbox = (0.0000, 813.6000) - (7.2000, 820.8000)

The nets there were the sample registers' outputs and scan hops on their way
to the channel between DL1 and DL2. DL2 stands on the core's west edge, so
they have only the 15 um margin to climb past it. East and west margins are
now 64 tracks (30.72 um). A strip of 120 um over the south pins keeps more of
Metal2's capacity, because the escape of those 192 pins overflowed too. r08b
was left with 2 edges one track over, and r08, with its smaller clock tree,
routes globally without overflow.

The ECO made the reset tree slower
----------------------------------

In r08b the ECO found two pins over their slew limit and ran repair_design
on the routed block. That repair also buffered nets that met their limits,
among them a net of the ``rst_core_n`` tree, where it strung eight buffers::

    1    0.065    0.083    0.310    6.967 ^ load_slew13272/X (sg13g2_buf_8)
    1    0.034    0.077    0.208    7.175 ^ load_slew13271/X (sg13g2_buf_4)
    ...
                                    -0.729   slack (VIOLATED)

The recovery check to ``u_corr.east_q[5]`` went from +0.82 ns to -0.73 ns,
and setup repair could not take it back. One of the two pins was
``u_corr.u_dl2.u_mem/A_DIN[15]``, driven by a hold delay cell that had been
placed south of DL2 while the pin faces north. Two changes followed:

* after hold repair, the tree and global route steps repair limits and then
  setup once more, keeping the hold cells;
* the ECO puts one ``sg13g2_buf_8`` behind the driver of each net over a
  limit, and repairs setup and hold only where they still miss.

A deep clock tree
-----------------

With a buffer distance of 200 um the clk_core tree had 24 levels and 2.9 to
3.2 ns of insertion delay at the slow corner. Without a distance it has 8 or
9 levels and about 1.4 ns, and the 5% derates on the parts that launch and
capture do not share cost less. On the netlist of r08b, with the repair
order already changed, WNS after detailed routing went from -0.143 to
+0.459 ns with this one change. The SRAM clock pins land within 50 ps
of the registers' mean arrival, so they stay on the tree as it is built.

Checks
------

* ``make final handoff checks`` from the clean checkout: the final checks
  pass at all three corners (clk_core skew 0.151 ns at slow, port registers
  within 0.080 ns of the mean, clock pin slew 76 ps at typical, fanout at
  most 8 on the clock and ``scan_en`` nets), and the floorplan check passes
  123 of 123 on the final DEF.
* Sign-off's ``--only placement,macros,grid,routing,antenna`` passed on
  r08: no router marker, no open or short, every supply pin on the grid.
* The ECO found nothing to repair in r08. Run on r08's routed database with
  its triggers raised to +0.6 ns of setup and +0.06 ns of hold, it added 411
  hold cells, routed 788 nets again without violations and raised hold from
  +0.024 to +0.110 ns. With a slew limit of 0.45 ns put in by hand it
  buffered 1,053 nets, and 69 pins stayed over that limit.
* the equivalence check of the final netlist proved the final netlist of the same commit, built
  again in the working tree with identical figures, equal to the RTL
  (EQUIVALENT, exit 0; 72,747 fill cells dropped, 1,752 diodes let off).
* Not run on r08: drc, lvs, power and ir of sign-off.

.. image:: bsync_layout.png
