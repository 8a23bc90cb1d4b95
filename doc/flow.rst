BSYNC implementation flow
=========================

The block goes from RTL to GDS in thirteen steps, each a script that reads
the checkpoint of the step before and writes its own. Make drives them
and redoes a step only when the content of its inputs changes. This note
gives the sizes and rules behind the scripts, derived from the plan's
floorplan and the synthesized netlist.

Steps
-----

==================  =========================  ========================================
step                script                     writes (in ``build/flow/``)
==================  =========================  ========================================
synthesis           ``tools/synth.tcl``        ``synth/bsync.v``
floorplan           ``flow/floorplan.tcl``     ``1_floorplan.odb``, ``.def``
macro placement     ``flow/macros.tcl``        ``2_macros.odb``
pin placement       ``flow/pins.tcl``          ``3_pins.odb``, ``reports/pins.csv``
scan flop swap      ``flow/scan_swap.tcl``     ``4_scan_swap.odb``
power grid          ``flow/power.tcl``         ``5_power.odb``
global placement    ``flow/global_place.tcl``  ``6_global_place.odb``, ``.def``
scan stitch         ``flow/scan_stitch.tcl``   ``7_scan_stitch.odb``, ``.def``, ``.v``
detailed placement  ``flow/detail_place.tcl``  ``8_detail_place.odb``, ``.def``, ``.v``
                    ``flow/spares.tcl``
clock tree          ``flow/cts.tcl``           ``9_cts.odb``, ``.def``
global route        ``flow/global_route.tcl``  ``10_global_route.odb``
detailed route      ``flow/detail_route.tcl``  ``11_detail_route.odb``, ``.def``, SPEF
ECO                 ``flow/eco.tcl``           ``12_eco.odb``, ``final/bsync.odb``,
                                               ``.def``, ``.v``, SPEF
GDS                 ``scripts/def2gds.py``     ``final/bsync.gds``
==================  =========================  ========================================

Settings are kept by step in ``flow/settings.mk``. Every step times the
design under ``constraints/func.sdc`` and writes one line to
``reports/STEP.summary``: WNS and TNS at the slow corner (1.08 V, 125 C),
the worst hold slack, WNS on each clock, the worst slack of each
single-cycle loop and the utilization. A loop that fails its check
(Single-cycle loops) shows a word in place of its slack.

Make targets
------------

* ``make synth``, ``make floorplan`` (through the power grid) and
  ``make place`` (through detailed placement, then the floorplan check).
* ``make ci-flow`` runs through the scan stitch and fails on an unconstrained
  endpoint, a constraint that matches nothing, an illegal macro or an
  unconnected supply, in both modes, on any miss of the floorplan check, and
  when the floorplan check's own tests fail.
* ``make equiv`` proves the scan-stitched netlist equal to the RTL, with
  ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` taken off.
  ``make equiv-final`` does the same for the final netlist.
* ``make test-flow`` runs the tests of the floorplan check, ``make picture``
  draws the placed layout into ``runs/bsync_placed.png``.
* ``make cts`` and ``make route`` run through the clock tree and through
  detailed routing, ``make final`` through the ECO and the GDS.
* ``make handoff`` writes the views for the chip into ``build/flow/handoff/``,
  reads each back, and holds the LEF's pins and outline equal to those of the
  reference abstract (``PIN_REFERENCE``, ``flow/pins_release_1_1.csv``).
* ``make checks`` runs the final checks and the floorplan check on the final
  DEF, ``make layout-picture`` draws ``runs/bsync_layout.png``.
* ``make signoff`` builds everything to GDS and the views, runs both
  sign-off configurations side by side (``make signoff-runs``: ``bsync`` at
  6.25 ns and ``bsync_142`` at 7.04 ns, each logged in
  ``build/signoff_logs/``), and then the project's checks: the final checks
  and their test, the scan shift through every chain of the final netlist,
  the four-state reset check, the mutant and unit proofs (``make formal``),
  the equivalence with release 1.3 and its failing copy, the spare cell
  list, the droop estimate, the timing correlation, the stricter antenna
  deck and the current density, each with its test, and the power at both
  grades by the project's own script.
* ``make design-grade`` writes ``design_142.json``, the design file of the
  142 MHz configuration, from ``design.json``, and ``make
  check-design-grade`` (in CI) fails when the committed copy differs.
* ``make droop`` estimates the dynamic drop of each region of a sign-off
  run's layout at the clock edge at the slow and the fast corner and fails
  over either bound, ``make test-droop`` feeds it bad inputs, ``make
  sram-charge`` and ``make droop-power`` make its SRAM and fast-corner
  tables, ``make decap-targets`` writes the decap of each region from a
  named sign-off run, and ``make droop-levers`` gives the fast-corner
  verdict of the named regions with one lever changed at a time (Decap and
  dynamic drop).
* ``make handoff-pins`` holds the LEF's pins to those of the reference
  abstract alone, ``make cell-account`` counts the cells that each stage adds,
  ``make power-units`` gives the power of a sign-off run by unit and kind,
  and ``make bank-activity`` each register bank's load share on the
  workload.
* ``make timing-correlation`` times the same worst paths in the flow's
  setting and in sign-off's and fails where the flow reads more slack,
  ``make test-timing-correlation`` feeds it parasitics with less
  capacitance (Timing correlation).
* ``make test-ci-checks`` and ``make test-final-checks`` feed the CI checks
  and the final checks a broken input (constraints without the east output
  delays and with an unknown port, a utilization bound of 10%) and pass only
  when the check fails with its own message. CI runs the first, ``make
  signoff`` the second.
* ``make test-loop-checks`` feeds the loop check its bad inputs
  (Single-cycle loops) and passes only when each fails with its loop named.
  ``make signoff`` runs it after ``make test-final-checks``.
* ``make mtbf`` gives every synchronizer's and sampler's failure rate on the
  final layout (plan, Synchronizer failure rate), and ``make reset-order``
  times, from ``rst_core_n`` through the clear arcs, the latest arrival of
  the core reset at the SRAM hold's sampler against the earliest change that
  a register cleared at once makes at the logic ahead of the SRAMs, at both
  corners, and fails on a lead under 0.1 ns beyond the skew between them.
  ``make test-mtbf`` and ``make test-reset-order`` feed them bad inputs;
  ``make signoff`` runs all four.

Outline
-------

The core holds the standard cells and the macros at 54% of its area. Its
width is that of a 1.6:1 rectangle of that area, on whole sites (0.48 um),
and its height makes the die 1.6:1 with the long edges north and south, on
whole rows (3.78 um). The floorplan step prints the arithmetic. For the
netlist of r08:

* cells 813,321 um2 plus macros 440,976 um2 give 1,254,298 um2;
* at 54% the core needs 2,322,773 um2, which at 1.6:1 is 1,927.8 um wide;
* margins of 30.72 um (64 tracks) across and 15.12 um (36 tracks) up, with
  the die at 1.6:1 and the core on whole sites (0.48 um) and rows (3.78 um),
  give a core of 1,928.16 x 1,213.38 um, 53.6% full, in a die of 1,989.60 x
  1,243.62 um.

The margins are ``CORE_MARGINS``. Both are whole tracks, so the die is on
whole sites and tracks too, and the north and south margins are four rows.
The east and west margins are twice the north and south ones. DL1 and DL2
stand on the west edge of the core and the seed banks on the east, and
north-south wires past them can only use the margin. At 32 tracks the margin
beside DL2 overflowed in global routing by one track over 140 um, with the
sample registers' nets to the delay lines. The macros keep their sizes and
the nets past them do not change with the die, so a smaller die keeps both
margins.

The north edge must hold DL1 (702.83 um), the context SRAM (784.48 um) and
the MAC channel between them, which is two halos and at least 100 um of rows
for the ``clk_fab`` logic. The context SRAM's corner is rounded down to a
whole track, which can take 0.48 um from the channel, so a core narrower
than 1,667.79 um is widened to that, and the floorplan check then fails on
utilization.

Releases 1.1 to 1.6 kept the outline of 1.0: ``CORE_SIZE`` fixed the core
at 1,927.20 x 1,213.38 um, and the step printed the core that the netlist
alone would give (1,950.24 x 1,228.50 um for the 1.6 netlist). Release 1.7
leaves ``CORE_SIZE`` empty and takes the derived core. The setting stays for
an outline fixed by hand, and it must then be whole sites and rows.

==============================  ===================  ===================  ===================
netlist                         cells + macros       core (um)            die (um)
                                (um2)
==============================  ===================  ===================  ===================
1.6 (842,096 um2 of cells)      1,283,072            1,950.24 x 1,228.50  2,011.68 x 1,258.74
the same, cells 10% smaller     1,198,862            1,884.96 x 1,186.92  1,946.40 x 1,217.16
==============================  ===================  ===================  ===================

The second row is the stand-in for 1.7 that the flow was tested on. Its core is 53.6% full
at the lower cell area, and 57.3% with the 1.6 netlist. Cells of 757,665 um2
(10% under synthesis' own figure of 841,850 um2) give the same core.

Macros
------

Every SRAM has its pins on its lower edge, so R0 (N) faces them south and MX
(FS) faces them north. Corners are placed on whole tracks, the macros are
fixed, and the rows within the 40 um halo of each macro are cut. The places
follow the corners of the core by one rule (``macro_places`` in
``flow/libs.tcl``), which the pin step also applies to the reference
outline.

=======  ====================================  ===========  ==============================
role     instance                              orientation  place
=======  ====================================  ===========  ==============================
DL1      ``u_corr.u_dl1.u_mem``                N            north-west corner
DL2      ``u_corr.u_dl2.u_mem``                FS           under DL1, 120 um channel
ctx      ``u_ctx.u_ctx.u_mem``                 N            north-east corner
seed 0   ``u_seeds.g_bank[0].u_seed.u_mem``    N            upper row, west column
seed 1   ``u_seeds.g_bank[1].u_seed.u_mem``    N            upper row, east column
seed 2   ``u_seeds.g_bank[2].u_seed.u_mem``    FS           lower row, west column
seed 3   ``u_seeds.g_bank[3].u_seed.u_mem``    FS           lower row, east column
=======  ====================================  ===========  ==============================

* A channel between facing macros is 120 um: two halos and 40 um of rows,
  about 10 rows, for the registers that take the read data beside the pins.
* The seed columns stand 240 um apart. That leaves 160 um of rows between
  the halos for the south port's registers, and room on the edge for its
  192 pins, which take 92 um on two layers at 0.96 um. At 200 um apart
  global routing overflowed there by one track (see the power grid).
* The lower seed row sits on the south edge of the core and the east column
  on its east edge.

Because the places follow the corners, a smaller core brings the groups
closer together. The macro step checks the placed boxes and stops where a
rule no longer holds: a halo between any two macros, the MAC channel of
180 um, two halos between the upper seed row and the context SRAM, and no
macro in the middle fifth of the core in either direction.

=======  ======================  ======================  ======================
role     1.6 outline             stand-in                derived, 1.6 netlist
=======  ======================  ======================  ======================
DL1      30.72, 1,091.16         30.72, 1,064.70         30.72, 1,106.28
DL2      30.72, 834.54           30.72, 808.08           30.72, 849.66
ctx      1,173.12, 1,163.82      1,130.88, 1,137.36      1,196.16, 1,178.94
seed 0   884.64, 253.68          842.40, 253.68          907.68, 253.68
seed 1   1,541.28, 253.68        1,499.04, 253.68        1,564.32, 253.68
seed 2   884.64, 15.12           842.40, 15.12           907.68, 15.12
seed 3   1,541.28, 15.12         1,499.04, 15.12         1,564.32, 15.12
=======  ======================  ======================  ======================

Lower left corners in um. On the stand-in the MAC channel is 397.33 um and
the east edge has 764.90 um between the upper seed row and the context
SRAM. At the narrowest core the rule allows (1,668.00 um) the west seed
column reaches 31 um west of the core's centre line, so the floorplan check
holds the seed group as a whole, not each bank, to the south-east.

Pins
----

Pins are two tracks apart on each layer: 0.96 um on Metal2 and Metal4, which
run north-south, and 0.84 um on Metal3 and Metal5, which run east-west.
Each group of ports has a region on its side, found from the macro boxes.

=====  ========================================  ================================
side   ports                                     region
=====  ========================================  ================================
west   ``dec_*``, ``clk_core``, ``rst_core_n``   from 60 um up to 40 um under DL2
east   ``fft_*``                                 between the upper seed row and
                                                 the context SRAM, halos kept
north  ``mac_*``, ``clk_fab``, ``rst_fab_n``     between DL1 and the context SRAM,
                                                 10 um from each
south  ``eq_*``                                  between the seed columns, 10 um
                                                 from each
south  ``scan_*``, ``test_mode``                 from 60 um up to 60 um west of
                                                 the seed banks
=====  ========================================  ================================

Releases 1.2 to 1.6 placed each signal pin on the layer and shape of the 1.1
abstract, from a table generated from the LEF of run r16
(``flow/pins_release_1_1.csv``); the 1.6 pins equal it. From 1.7 the pin
step derives the pins for the outline from that table (``PIN_REFERENCE``):

* Each group keeps the side, the order along the edge, the layers, the
  shapes and the spacing of the reference. It moves as a whole by whole
  tracks, so its pins stay on their tracks.
* The group's middle takes the same share of its region as in the
  reference. The reference regions come from the same rules on the
  reference outline, which is its die (``SIZE`` in the table) less
  ``CORE_MARGINS``. A group with an end outside its region is pushed in by
  whole tracks, and one longer than its region stops the step.
* The step reads every pin back and fails if a pin's layer, shape, side or
  track, the order on a side, or the least spacing on a layer differs from
  the reference. It writes the pins in the form of ``scripts/lef_pins.py``
  to ``build/flow/reports/pins.csv``, with the step named on its first line.

On the 1.6 outline the step places all 365 signal pins exactly where the
table has them. On the stand-in (span of each group along its edge, um):

=====  =====  ============================  ============================  =======
group  pins   1.6                           stand-in                      moved
=====  =====  ============================  ============================  =======
west   23     y 617.40 to 793.80            y 591.36 to 767.76            -26.04
east   62     y 425.04 to 780.36            y 417.90 to 773.22            -7.14
north  70     x 831.36 to 1,162.56          x 789.60 to 1,120.80          -41.76
south  192    x 1,352.64 to 1,531.20        x 1,310.40 to 1,488.96        -42.24
test   18     x 721.92 to 823.68            x 680.64 to 782.40            -41.28
=====  =====  ============================  ============================  =======

The west and test groups end at their regions' upper ends, as they nearly
did in 1.6. ``make handoff-pins`` still compares the abstract with
``PIN_REFERENCE``, so on a new outline it fails on every pin and on the
size until a table of the new release's pins, supply pins included, takes
that place. The step's own table leaves the supply pins out. Without a reference (``PIN_REFERENCE`` empty) the pin placer
spreads each group over its region, chain ports in chain order, as for 1.0.

Power grid
----------

* Metal1 rails, 0.44 um, on every row.
* TopMetal1 straps, 2.2 um, in VSS-VDD pairs 5 um apart, the first VSS
  strap 13.6 um inside the core's west edge (``STRAP_OFFSET``), 14 pairs
  every 145.44 um on the 1.6 outline (Grid sizes). They
  are the block's supply pins and reach the rails by via stacks: Via1 of
  1 x 5 cuts, Via2 of 2 x 5, Via3 and Via4 of 4 x 5, all at 0.29 um
  spacing, and TopVia1 of 2 x 2 at 0.42 um (``STACK_CUT_ROWS``; since
  release 1.6, and Via2 to Via4 of 2 x 5 and TopVia1 of 1 x 2 in 1.5).
  Via2 keeps two rows, because a taller Metal2 pad leaves some cell pins
  beside the rail no room for a Via1 landing. TopMetal2 is left to the chip.
* There are no Metal5 straps over the cells. Metal5 runs east-west like the
  rails, and a strap joined to the rail under it gets a via array along its
  whole length on Metal2 to Metal4, which no north-south wire can cross. With
  straps every 90.72 um global routing overflowed on 14,000 gcell edges.
* Over each SRAM, Metal5 straps of 2.0 um every 15 um cross its Metal4
  supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The context SRAM's
  ``VDDARRAY!`` pins are only 19 um tall, which sets the pitch.

Current limits
~~~~~~~~~~~~~~

The kit gives its DC current limits in the SG13G2 Process Specification
(Rev. 1.2, section 2.15, Maximum Current Densities). They come from the
electromigration tests of the process qualification and are set for less
than 0.01% failures in 11 years at 105 C (measurement note A.v). The SG13G2
Layout Rules (Rev. 0.4) hold no current rule and list the process
specification among their reference documents. The kit's EM Simulation
Overview deals with electromagnetic field solvers and gives no limits.

================  ======================  =====================  =========
layer             process specification   technology LEF         cut (um)
================  ======================  =====================  =========
Metal1            0.36 mA up to 0.36 um,  1
                  1 mA/um above
Metal2 to Metal5  0.6 mA up to 0.30 um,   2
                  2 mA/um above
TopMetal1         15 mA/um                15
TopMetal2         16 mA/um                16
Via1 to Via4      0.4 mA a via            0.4                    0.19
TopVia1           1.4 mA a via            1.4                    0.42
TopVia2           10 mA a via             10                     0.90
================  ======================  =====================  =========

The Layout Rules fix every cut at one size (V1.a, Vn.a, TV1.a and TV2.a give
the same minimum and maximum width), so a via array may carry its number of
cuts times the figure for one via. The specification gives no derating for
temperature, lifetime or array size. Apart from the flat limit on narrow
wires, no limit depends on width.

The technology LEF has one ``DCCURRENTDENSITY AVERAGE`` value a layer, the
same in the kit's copy and in the platform copy the flow reads, with neither
a width table nor a ``CUTAREA`` table. LEF syntax takes a cut layer's value
in mA/um2, and read that way the LEF allows 14 uA on a Via1 cut (0.19 x
0.19 um), 0.25 mA on a TopVia1 cut and 8.1 mA on a TopVia2 cut. Its numbers
are exactly the specification's figures for one via, written without
conversion, so ``make em-check`` reads them per cut by default. That reading
rests on the specification's table and not on the LEF syntax. The LEF also
leaves out the flat limit for narrow wires. On Metal1 under 0.36 um and
Metal2 to Metal5 under 0.30 um its per-um figure is lower than the
specification's, and the check, which uses the LEF, errs on the safe side
there.

Grid sizes
~~~~~~~~~~

The block draws 93.5 mW at the typical corner on the sign-off workload
(r09), 78 mA at 1.2 V. With the same switching activity the slow corner
(1.08 V, 125 C) draws 0.818 times the typical power (``make corner-power``,
r11), so about 76 mW or 71 mA. The typical corner sets the currents below,
which are held to the limits of the process specification.

We keep 1% of the 3% drop (12 mV) for the block and leave 2% to the chip's
TopMetal2 grid, bumps and package. Half of the block's share is for static
drop, and the other half is left for the dynamic drop, which the static
analysis does not see.

* Rails. Between two straps of its net a rail carries the current of the
  cells beside it, so its worst current and its drop grow with the strap
  distance, the drop with its square. With a strap of each net every 75.6 um
  (r11) the worst rail carried 86 uA, 0.20 of its 0.44 mA limit, and the
  worst static drop was 1.72 mV, nearly all of it along the rails. A drop of
  6 mV allows 75.6 x (6 / 1.72)^0.5 = 141 um, and half the rail limit
  allows about 190 um, so the drop sets the pitch.
* Pairs. With VDD and VSS straps side by side, both rails of a row end near
  a pair at the core's east and west edges, where the port buffers sit.
  The first VSS strap stands 13.6 um inside the west edge and the last VDD
  strap at least as far inside the east edge. The pitch is rounded down to
  whole Metal2 tracks, and the power step takes the fewest pairs whose
  pitch is at most ``STRAP_PAIR_PITCH_MAX`` (145.44 um, the pitch signed
  off from 1.0 to 1.6). On the 1.6 core the 1,892.8 um between the first
  and last strap's pair give fourteen pairs at 145.44 um (303 tracks), the
  last VDD strap 15.68 um inside the east edge.

  ==========================  =====  =====================  ============
  core width                  pairs  pitch                  east (um)
  ==========================  =====  =====================  ============
  1,927.20 um (1.0 to 1.6)    14     145.44 um, 303 tracks  15.68
  1,884.96 um (stand-in)      14     142.08 um, 296 tracks  17.12
  1,950.24 um (1.6 netlist)   15     136.80 um, 285 tracks  14.24
  ==========================  =====  =====================  ============

* Via stacks. Each stack carries the current of up to 145 um of rail on
  both sides, a few times a rail's, against 2 mA for five cuts.
* Strap width. The chip's TopVia2 (0.9 um cut, 0.5 um enclosure) needs
  1.9 um of TopMetal1. At 2.2 um one column of TopVia2 fits with room to
  spare. Even with the block's whole current in one strap of each net, a
  2.2 um strap is under a fifth of its 33 mA limit.
* Tracks. A stack's landing pads block about five tracks of Metal2 and of
  Metal4 over the strap and beside it. With a strap of each net every
  75.6 um that cost 7% of the north-south tracks, and with a pair every
  145.44 um it costs 3.6%.
* SRAMs. On the 1.6 outline the pairs fall at x = 44.32 + 145.44 k um.
  Every SRAM has at least three pairs over it (each seed column three, DL1
  and DL2 five and the context SRAM six), each joined to the Metal5 straps
  there, and the power step prints the count. Two pairs stand in the
  channel between the seed columns, where the ``eq_*`` wires run north. On
  the stand-in and on the derived outline of the 1.6 netlist the counts
  are the same.
* Seed channel. With the columns 200 um apart global routing overflowed in
  that channel by one track on three gcell edges with this grid, and on one
  edge with the r11 grid and the clock rule. At 240 um apart it has none.

With these sizes sign-off's static drop is 2.41 mV (0.20%) on ``VDD`` and
3.27 mV (0.27%) on ``VSS`` (r12), within the block's share. ``make
em-check`` reads sign-off's currents of every grid wire and via with their
widths and cuts from the final DEF. The straps carry no current in that
analysis, because sign-off feeds each net over its whole TopMetal1 pins.
For r12 (1.0) and r21 (1.2, ``make em-check`` run by hand on the release
run's layout and sign-off currents), as shares of the limit:

============================================  ============  =============  ============  =============
carrier                                       r12, LEF      r12,           r21, LEF      r21,
                                              per cut       specification  per cut       specification
============================================  ============  =============  ============  =============
worst rail, Metal1 0.44 um                    0.22          0.22           0.26          0.26
cells' Metal1 supply pins beside the rails    0.54          0.24           0.66          0.29
via stacks, Via1 to Via4 (5 cuts)             0.05          0.05           0.06          0.06
TopVia1                                       0.07          0.07           0.07          0.07
Metal5 straps over the SRAMs                  0.04          0.04           0.04          0.04
============================================  ============  =============  ============  =============

In r21 the worst cell pin carries 0.105 mA (VSS at 913.58, 801.55) and the
worst rail 0.113 mA: the block draws less in all, but the gated layout puts
more of its current through fewer places. ``make test-em-check`` failed on
both of its bad inputs there too. Read per um2 of cut
(``EM_VIA_LIMIT=per-area``), the via stacks of r21 would be at 1.66 times
their limit.

On the 1.5 layout (r51) the worst carrier is a cell's Metal1 supply pin
at 0.82 of the LEF's figure. With two rows of cuts Via2 to Via4 of the
stacks carry 0.042 of theirs, and Via1, which keeps one row, 0.083.

The check cannot see the cells' pin shapes and holds those resistors to the
minimum Metal1 width of 0.16 um, where the LEF allows 0.16 mA. The
specification allows 0.36 mA on any Metal1 wire from 0.16 um up, which puts
them at 0.24. Against the specification the worst carrier in the grid is
therefore at about a quarter of its limit. Only the literal LEF reading per
um2 of cut would put the via stacks over, at 1.5 times (1.2 times in r11).
These margins hold for the specification's 11 years at 105 C. For a hotter
or longer mission the kit gives no derating, and the limits would have to
be obtained from the foundry.

What the chip must supply
~~~~~~~~~~~~~~~~~~~~~~~~~

* VDD and VSS on TopMetal2 straps across the block, each net at least every
  200 um (six or more over the block's 1,213 um height), with a TopVia2 at
  each crossing of a TopMetal1 pin of its net. A strap then carries 5.6 mA
  at most, and between two TopMetal2 crossings its drop stays under 0.3 mV.
  With TopMetal2 only at the block's north and south edges the drop along
  the straps alone would be 8 mV.
* 78 mA at the typical corner (94 mW on the sign-off workload) and about
  71 mA at the slow corner, within 2% (24 mV) of the supply at the block's
  TopMetal1 pins.

The power step fails unless every shape of ``VDD`` and ``VSS`` is connected.
It finds the straps, the supply pins and the rail stacks in the database
and fails unless each net has one strap a pair where the rule puts it, each
strap is a pin of its net, every crossing of a strap and a rail of its net
holds a stack of Via1 to TopVia1, and the stack vias have the rows of
``STACK_CUT_ROWS``. The stack vias to be made taller are those found at the
crossings. On the 1.6 outline the step's DEF equals that of the 1.6 flow.

Decap and dynamic drop
----------------------

At each rising edge of ``clk_core`` the clock tree, the registers and the
SRAMs draw their charge within a few hundred picoseconds. We estimate the sag
this causes in each region of the core, place the decap by the same charge,
and hold the estimate to the sag that the setup slack tolerates at the slow
corner and the hold slack at the fast corner.

Regions and charge
~~~~~~~~~~~~~~~~~~

``scripts/power_map.py`` maps sign-off's power table (typical corner, the
sign-off workload) onto the core by the placed DEF. A region is a strap
pitch square whose column is centred on a strap pair, so that it holds one
``VDD`` and one ``VSS`` strap. The first and last columns reach the core's
edges, and the rows run up from its lower edge, the last one cut short. The
regions come from the DEF's straps and rows, so they follow the outline: on
the 1.6 outline 14 columns and 9 rows of 145.44 um, on the stand-in 14 by 9
of 142.08 um, and on the derived outline of the 1.6 netlist 15 by 9 of
136.80 um. Per region the script gives the current, the charge a ``clk_core``
cycle, the early charge in both scenarios below, the SRAMs' part of it, the
decap and the intrinsic capacitance.

* Clock tree cells and registers (flops and latches) count all of their
  switching charge, since their outputs rise at the edge, and half of their
  internal charge, since the kit's Liberty gives a register's clock pin the
  same energy on both edges. ``clk_fab`` cells count over its 10 ns period,
  with both clocks' edges taken to coincide.
* Combinational cells count 25%, delay cells (``sg13g2_dlygate4sd*``)
  included. On r16, 23% of the combinational charge is in cells whose
  earliest output change falls within 0.5 ns of the mean leaf arrival at the
  slow corner (``make droop-share``). Counting such a cell's whole charge is
  an upper bound.
* The window is 0.5 ns at the slow corner, from the leaf edge until the
  registers' outputs have switched (``sg13g2_sdfrbpq_1``: 0.44 to 0.47 ns at
  23 fF, slow Liberty). On r41 the 90th percentile of the clock to output of
  the 6,549 ``clk_core`` registers on the layout is 0.506 ns at that corner.
* Each SRAM's early charge is its access charge from its Liberty views at the
  workload's access rates (SRAM charge), spread over the regions it covers
  in proportion to the area of overlap.
* Decap counts its gate oxide (0.044 pF a ``decap_8``). Half the input pin
  capacitance of every cell off the clock tree counts as intrinsic, because
  a quiet net holds its loads' gates against a rail through its driver
  (254 pF on r16). Wires and wells are not counted.
* The cells' early charge is taken to the slow corner by 0.818 (Grid sizes)
  times 1.2 / 1.08, that is by 0.909. The fast corner has its own power
  table (Fast corner).

SRAM charge
~~~~~~~~~~~

Up to release 1.4 the map took an SRAM as a clock tree cell, since its clock
pins are on the clock net. It counted the switching of its outputs and half
of the internal power that sign-off's table gives it. Both parts fall short:

* the views put the whole access energy on the rising edge of the port's
  clock (``fall_power`` is 0), so half of it was left out;
* the clock pins' energy is given by the state of ``MEN``, ``WEN`` and
  ``REN`` (``when`` conditions), and the power analysis takes the three
  pins as independent. For the delay lines, whose enables are high in
  99.1% of the cycles, that hardly matters. For the context and seed SRAMs,
  which are enabled in under 1% of the cycles, the product of three small
  duties gives the table 0.027 pC a cycle for the context SRAM and 0.008 pC
  for a seed bank, against 0.203 and 0.213 pC at their real access rates.

``scripts/sram_charge.py`` (``make sram-charge``) reads each macro's clock
pins' internal energy by state from the kit's views, at every corner, and
divides it by the view's supply. The two macros of 256 x 32
(``RM_IHPSG13_2P_256x32_c2_bm_bist`` and ``RM_IHPSG13_1P_256x32_c2_bm_bist``)
have the same figures per port, and the context SRAM is
``RM_IHPSG13_1P_64x64_c2_bm_bist``.

========================  ========  =====  =====  =========
macro                     corner    write  read   write and
                                    (pC)   (pC)   read (pC)
========================  ========  =====  =====  =========
256 x 32, 1P and 2P port  typical   27.87  21.67  31.44
256 x 32, 1P and 2P port  slow      25.93  20.33  28.11
256 x 32, 1P and 2P port  fast      31.25  25.78  35.25
64 x 64, 1P               typical   42.08  32.54  47.34
64 x 64, 1P               slow      38.51  30.52  43.55
64 x 64, 1P               fast      48.56  35.84  55.14
========================  ========  =====  =====  =========

The kit's fast SRAM views are characterized at -55 C, the cells' at -40 C.
A clock edge with the port disabled draws at most 1.3 pJ, and only while
``WEN`` or ``REN`` is high, which the workload never has. The other input
pins (address, data, mask, enables) add their own energy per edge at their
toggle rates, 0.72 pC a cycle on port A of a delay line at the typical
corner.

The access rates come from sign-off's activity of the workload
(``activity/activity.tcl``), which gives each pin's toggle rate and duty.
Every enable changes once a cycle after the edge of its port's clock, so its
duty is the share of cycles in which it is high. Writes and reads are taken
to overlap no more than their duties force, which gives the most charge,
because a write with a read draws less than the two apart.

============  ====  ==============  ============  ============  ============
SRAM          port  writes a cycle  reads a       typical       sign-off's
                                    cycle         (pC a cycle)  table (pC a
                                                                cycle)
============  ====  ==============  ============  ============  ============
DL1           A     0.9909          0             28.34         49.42 (both
                                                                ports)
DL1           B     0               0.9909        21.48
DL2           A     0.9909          0             28.34         49.46 (both
                                                                ports)
DL2           B     0               0.9909        21.48
ctx           A     0.00241         0.00236       0.203         0.027
seed 0 to 3   A     0.00024         0.00940       0.213 each    0.008 each
============  ====  ==============  ============  ============  ============

In the gates-open scenario every port that the workload uses makes its
largest access in the same cycle: 28.6 pC and 21.7 pC on the delay lines'
ports, 42.1 pC for the context SRAM and 27.9 pC for a seed bank at the
typical corner. In the workload average the delay lines draw 99.6 of the
100.7 pC a cycle of the seven SRAMs at the typical corner, and in the
gates-open case the context and seed SRAMs add 154 pC in the regions they
cover.

All of the access charge is put in the window after the edge, which is an
upper bound. The read data of a macro appears 3.0 ns after the edge at the
typical corner, so its current is spread over more than the window.

Scenarios
~~~~~~~~~

A gated bank draws its charge only in the cycles in which it loads, so the
workload average gives its region a small fraction of what it draws at the
end of a burst. Besides the average, the estimate takes a gates-open case.
Every register and every clock tree cell whose early charge is under 20% of
the median of its kind is raised to that median, as if every gate opened
in the same cycle, and every SRAM port makes its largest access. That is a
superset of the burst-end cycle. Shift mode opens every gate too, but it
runs at 40 ns with more than 26 ns of setup slack, so it sets no bound.

On r16, 1,014 of 7,311 registers are raised to 17.9 fC and 310 of 1,547
tree cells to 46.2 fC, and the block's early charge at the slow corner goes
from 259 to 288 pC. The raised cells are mostly the registers behind the
1.1 clock gates and the buffers of their subtrees. They lie away from the
worst regions, so the worst figures do not change, but some regions rise a
long way (c10r05 from 4.7 to 29.9 mV). Each region is judged on the worse
of the two cases.

Model
~~~~~

``scripts/droop.py`` treats a region as one node with its decap and
intrinsic capacitance C, fed through a resistance R from straps that hold
their voltage, and drawing its early charge Q evenly over the window w. At
the end of the window the node has sagged by (Q / w) R (1 - exp(-w / RC)).
R is that of ``VDD`` and ``VSS`` in series, each from the DEF:

* rails, with the region's current spread evenly along them. A piece
  between two via stacks is fed from both ends, a piece past the last stack
  from that one. The worst piece, with its rail back to the stack and the
  stack's drop for all the pieces it feeds, sets the region's figure;
* via stacks of 9 ohm (Via1 at 20 ohm a cut, five cuts, Via2 at 20 ohm a
  cut, ten cuts, Via3 and Via4 at 20 ohm a cut, twenty cuts each, and
  TopVia1 at 4 ohm, four cuts), 12 ohm in release 1.5 and 18 ohm up to
  1.4.1. The script reads the
  cuts from the DEF's via definitions. These are the technology LEF's
  values and the maxima of the SG13G2 Process Specification (Rev. 1.2,
  section 2.14);
* straps carrying their column's current between the chip's TopMetal2
  crossings, 200 um apart and fed from both;
* rails and straps raised by 1.35 for 125 C at the slow corner (section 2.13
  gives 3,400 to 3,800 ppm/K). At the fast corner they keep the LEF's
  values, although at -40 C the metal is about 20% lower. The vias have no
  coefficient there and stay at their maximum.

An SRAM draws through its own Metal5 straps, so its share of a region's
charge passes the region's TopMetal1 straps but not its rails and via
stacks. A region wholly under an SRAM has no rails and sees the strap alone.

A full region comes to about 3.5 ohm, half of it in the via stacks. The
strips of two or three rows beside DL1 and DL2 reach 18 to 22 ohm, and they
also carry the edge of the SRAM above or below. RC is at most 0.10 ns on
r16 and r17 against the 0.5 ns window, so the grid supplies nearly all of
the early charge and the sag is close to (Q / w) R. For RC to match the
window a full region would need about 140 pF, and its free sites hold 25 pF.

Fast corner
~~~~~~~~~~~

``make droop-power`` runs ``flow/droop_power.tcl`` in OpenROAD on the
sign-off run's DEF and fast parasitics (``fast_1p32V_m40C.spef``), with the
fast views of the cells and SRAMs, sign-off's activity pin by pin and
``constraints/func.sdc``. It writes a power table in the form of sign-off's
and the clock to output of every ``clk_core`` register at that corner. The
same script at the typical corner gives 85.94 mW on r41 against the
86.13 mW of sign-off's table. The layout tool gives 76.2 mW there, because
it gives a register's clock pin half the internal power (as for stage
power), so the script runs in OpenROAD.

On r41 the fast corner draws 106.2 mW, that is 80.5 mA against 71.8 mA at
the typical corner. The window is the 90th percentile of the registers'
clock to output, the figure that gives the 0.5 ns at the slow corner:
0.199 ns (median 0.161 ns). Each region's static drop is taken to the fast
corner by the ratio of the currents, 1.12.

Bound
~~~~~

By the alpha-power law a gate's delay goes as V / (V - Vt)^alpha. ``make
droop-alpha`` runs a fan-out-of-four chain of ``sg13g2_inv_1`` on the kit's
slow models (``mos_ss``, 125 C) in ngspice from 0.96 to 1.35 V. The law fits
every stage delay within 0.1% with Vt = 0.542 V and alpha = 1.586, so the
delay rises 2.02% for 10 mV less supply at 1.08 V. From 1.08 to 1.35 V the
law gives a delay ratio of 0.655, and the slow Liberty gives 0.66 for the
clock to output of ``sg13g2_sdfrbpq_1`` and 0.68 to 0.74 for ``nand2_1`` and
``inv_1``. The fit is on the steep side, which makes the bound smaller.
``make droop-alpha-fast`` runs the same chain on the fast models
(``mos_ff``, -40 C) from 1.14 to 1.50 V. The law fits within 0.04% with
Vt = 0.587 V and alpha = 1.521, and the delay rises 1.32% for 10 mV less
supply at 1.32 V (the slow fit would give 1.28%).

The sag lasts only for the window. In the worst case it slows the whole
clock path to a launching register in the region and the data path within
the window, while the capturing register's clock is not slowed. The setup
bound x is therefore the sag at which

  (T_ins + w) (t(V - x) / t(V) - 1) = S

where V = 1.08 V, T_ins is the mean ``clk_core`` register insertion and S
the setup slack, both at the slow corner and in the functional mode. Both
come from the sign-off run's ``report.json``
(``clock_arrival_clk_core_func_slow_1p08V_125C_ns`` and
``setup_slack_func_slow_1p08V_125C_ns``), and a missing figure is an error.
The clock uncertainty is already inside S.

Hold is the mirror case. A region that sags while its registers capture
delays their clock, and a launching register in another region does not see
it. Its data path is not slowed, so the capturing register's insertion alone
counts, and the hold bound x solves

  T_ins (t(V - x) / t(V) - 1) = S_hold

with V = 1.32 V, the fast fit, and T_ins and S_hold at the fast corner
(``clock_arrival_clk_core_func_fast_1p32V_m40C_ns`` and
``hold_slack_func_fast_1p32V_m40C_ns``). A launching register in the same
region would be slowed too, which helps hold, so it is left out.

=====  ======  ===========  =========  =========  ================
run    corner  T_ins (ns)   S (ns)     x (mV)     region bounds (mV)
=====  ======  ===========  =========  =========  ================
r16    slow    1.356        0.674      129.8      123.6 to 129.8
r17    slow    1.374        0.585      116.0      109.5 to 116.0
r21    slow    1.561        0.443      86.5       81.3 to 86.5
r41    slow    1.441        0.568      110.5      103.8 to 110.5
r41    fast    0.620        0.084      89.3       83.2 to 89.3
r48    slow    1.435        0.475      96.3       89.9 to 96.3
r48    fast    0.611        0.170      160.4      154.9 to 160.4
=====  ======  ===========  =========  =========  ================

Each region keeps its own static drop apart, the worst ``VDD`` and ``VSS``
drop of sign-off's voltage tables in the region, raised by 0.909 x 1.35 at
the slow corner and by 1.12 at the fast one. The first estimate took the sag
over the whole 6.16 ns path, which gave 48.5 mV on r16. The 6 mV that Grid
sizes keeps for the dynamic drop is a budget for the grid, and the estimates
here are well over it.

Up to release 1.4 the hold figure was printed and not judged. It took the
slow fit, the typical charge raised to 1.32 V, the slow window and the hot
grid: 67.8 mV of bound on r16, 61.5 mV on r17 and 92.1 mV on r41, against a
worst region of about 51, 54 and 64 mV.

Decap by region
~~~~~~~~~~~~~~~

``make decap-targets DECAP_RUN=NAME DROOP_SIGNOFF_DIR=DIR`` writes
``flow/decap_targets.csv`` from a sign-off run, with the script and the run
on its first line. Each region gets k Q - C_intrinsic within what its free
sites hold, with Q the gates-open charge at the slow corner, SRAMs included,
and k makes the total ``DECAP_TARGET_PF`` (450 pF). The ``early_pc`` column
holds that Q. A region over its slow bound would get what brings it under,
as far as it fits. The targets in the tree come from r33, the first layout
at 160 MHz, and give 450 pF in 103 regions; those of r18 and r16 are
replaced. They were made with the SRAM charge of the power table,
and the estimate's SRAM charge now differs, so a new run of ``make
decap-targets`` would change them, and with them the layout.

``flow/decap.tcl`` replaces ``insert_decap`` in the global route step. It
cuts the core into regions from the layout's straps and rows, by the same
rule as ``scripts/power_map.py``, and takes each region's target from the
table. A table made on the same outline has exactly those regions. One made
on another outline is stretched onto the core, and each region takes the
share of every stretched region that it overlaps, by area, so the total
stays 450 pF. This assumes that the units keep their places against the
core's corners, as the macros do. The step prints which case it took. It
cuts each gap in the rows into ``decap_8`` slots and one ``decap_4``, takes
each region's slots evenly row by row up to its target, and connects the
supplies. No placed cell moves, ``spare_*`` cells included. Plain fill takes
the rest and ``check_placement`` must pass. Regions whose gaps are too short
for their target are printed. The step runs again when the targets change.
On the flow's layout with ``flow/decap.tcl`` (447.9 pF) sign-off's DRC
passed and the flow's slow-corner WNS was 0.431 ns, against 0.434 ns with
``insert_decap`` at ``cc44205``. The rest of sign-off was not run on it.

The table in the tree was made on the 1.6 outline. On that outline
the step places the same decap cells as before. On a new outline the
stretched targets stand in until a sign-off run of the new layout gives its
own. That run must then provide, in this order:

* ``make decap-targets`` on it, for ``flow/decap_targets.csv`` on the new
  regions, and a layout rebuilt from the global route step with that table;
* the droop estimate and ``make droop-levers`` on the rebuilt layout's
  sign-off run, since the regions, the strap pitch and each region's charge
  and static drop all change with the outline;
* the regions named in the plan and in these notes (such as c11r05 and
  c02r07) are names of the 1.6 grid and must be found again on the new one.

On the stand-in the stretched targets came to 424.7 of 450 pF, 21 regions
short of room, against 445.3 pF and 5 such regions on the 1.6 layout. The
stand-in holds the 1.6 netlist at 57.3%, so its rows have less room than a
1.7 layout will.

Results
~~~~~~~

All runs are sign-off's own power and drop. r16 is the 1.1 release and r17
is the folded 1.1 sources on the 1.2 flow; both have the twelve clock gates
of 1.1. r21 is the 1.2 release run, with 82 gates and the decap placed by
the r18 targets; its rows come from the ``make droop`` and ``make
test-droop`` that ``make signoff`` ran. The first estimate's rows for the
flow's own layouts were not run again with this model. The rows up to r21
are from the estimate without the SRAMs' Liberty charge.

===============================  ======  ======  =======  =========  =====  ====
layout and power                 decap   worst   average  gates      bound  over
                                 (pF)    region  (mV)     open (mV)  (mV)
===============================  ======  ======  =======  =========  =====  ====
r16                              450.0   c03r05  42.2     42.2       126.2  0
r16, decap taken out of the DEF  0       c03r05  42.2     42.2       126.2  0
r16, every power figure x 4      450.0   c03r05  168.9    168.9      126.2  9
r17                              450.0   c01r06  43.7     43.7       110.0  0
r17, every power figure x 4      450.0   c01r07  177.7    177.7      111.5  14
r21                              445.2   c04r05  46.7     47.2       81.3   0
r21, every power figure x 4      445.2   c04r05           188.9      81.3   81
===============================  ======  ======  =======  =========  =====  ====

The worst regions on these runs lie in the channel between DL1 and DL2 and
just under DL2 (c03r05), where the rails are short and the SRAMs' charge
adds to the strap. The SRAM charge raised c03r05 on r16 from 39.0 to
42.2 mV. Taking the decap out leaves the estimate as it was, because the
grid and not the decap carries the window. More cuts in the rail via
stacks, straps closer together or fewer registers in the strips beside the
SRAMs would lower it. With four times the power 9 regions (r16) and 14
regions (r17) are over, one and two more than with the average alone. The
block as a whole draws 259 pC at the edge on r16 against 704 pF of its own,
about 0.37 V if nothing outside supplied the window, so the chip's decap,
grid and package must carry it. ``make droop`` prints that figure without
judging it. On r21 the gated block draws 201 pC at the edge against 702 pF
of its own (286 mV by the same reckoning), and its worst region, c04r05,
sags 47.2 mV with every gate open against a bound of 81.3 mV: the bound
fell with the setup slack, from 126.2 mV on r16, while the worst sag rose
by 5 mV.

Release 1.4 (r41) was run again with the SRAM charge of the views and the
fast corner, on r41's layout and sign-off files (``DROOP_SIGNOFF_DIR`` set
to that run's folder). The worst region of each corner, in the worse
scenario, against its own bound:

===================  ==========  ======  =======  =========  =====  ======  ====  =======
estimate             corner      worst   average  gates      bound  SRAMs'  over  verdict
                                 region  (mV)     open (mV)  (mV)   share
===================  ==========  ======  =======  =========  =====  ======  ====  =======
1.4 (r41's record)   slow        c11r05  4.0      53.3       108.7  0%      0     PASS
1.4 (r41's record)   fast        none    none     about 64   92.1   none    none  none
SRAMs from views     slow        c02r07  51.1     51.2       104.3  21%     0     PASS
SRAMs from views     fast        c11r05  10.3     140.6      87.7   0%      36    FAIL
===================  ==========  ======  =======  =========  =====  ======  ====  =======

* At the slow corner the strips beside DL1 (c01r07, c02r07) rise from 44.0
  and 45.4 mV to 49.7 and 51.2 mV, and c02r07 becomes the region with the
  least margin, 53.2 mV to spare. c11r05, with no SRAM, keeps 53.3 mV. The
  SRAMs draw 94 pC of the block's 250 pC at the edge (45 of 200 pC before).
  The SRAMs' share of the sag in the strips beside the delay lines is 15% to
  27%, because their charge passes the strap only, and the strips' own
  cells through 18 to 22 ohm of rail carry the rest.
* At the fast corner the same charge flows in 0.199 ns instead of 0.5 ns
  and the bound is 89.3 mV, less the static drop. The worst region with
  every gate open is c11r05, gated registers in the east of the core with
  no SRAM, at 140.6 mV against 87.7 mV, and 36 of 126 regions are over. In
  the workload average 7 regions are over, the worst c02r07 at 132.5 mV
  against 83.7 mV, where the SRAMs give 19% of the sag.

Release 1.5 answers this with a lower grid resistance and a larger hold
margin (*BSYNC block specification*, Release 1.5). On r48, the first layout
with both, every region meets its bound at both corners:

===================  ==========  ======  =======  =========  =====  ======  ====  =======
estimate             corner      worst   average  gates      bound  SRAMs'  over  verdict
                                 region  (mV)     open (mV)  (mV)   share
===================  ==========  ======  =======  =========  =====  ======  ====  =======
1.5 (r48)            slow        c02r07  42.6     42.7       92.1   26%     0     PASS
1.5 (r48)            fast        c11r05  8.5      114.5      159.2  0%      0     PASS
1.5 (r48)            fast, avg   c02r07  108.5    108.7      156.6  23%     0     PASS
===================  ==========  ======  =======  =========  =====  ======  ====  =======

* The stacks take c11r05 from 3.09 to 2.48 ohm and the strips beside DL1
  (c01r07, c02r07) from 19.93 to 15.06 ohm at the fast corner.
* c11r05 holds 918 cells against 797 on r44, most of the new ones hold
  cells, and its gates-open charge is 9.27 pC against 9.25 pC. The hold
  cells switch after the registers' outputs, and only a quarter of their
  charge counts.
* The hold bound rises from 89.3 to 160.4 mV with the hold slack, from
  0.084 to 0.170 ns. The setup bound falls from 110.5 to 96.3 mV with the
  setup slack, from 0.568 to 0.475 ns, and the slow sag falls with the
  stacks from 51.2 to 42.7 mV.

Release 1.6 takes Via3, Via4 and TopVia1 of the stacks to four, four and
two rows and lowers the hold margins (*BSYNC block specification*,
Release 1.6). On r76, the layout that the release rebuilds:

===================  ==========  ======  =======  =========  =====  ======  ====  =======
estimate             corner      worst   average  gates      bound  SRAMs'  over  verdict
                                 region  (mV)     open (mV)  (mV)   share
===================  ==========  ======  =======  =========  =====  ======  ====  =======
1.6 (r76)            slow        c02r07  38.4     38.5       108.0  29%     0     PASS
1.6 (r76)            fast        c11r05  7.4      100.0      127.8  0%      0     PASS
1.6 (r76)            fast, avg   c02r07  95.4     95.7       125.2  26%     0     PASS
===================  ==========  ======  =======  =========  =====  ======  ====  =======

* The stacks take c11r05 from 2.48 to 2.17 ohm and c02r07 from 15.06 to
  12.62 ohm at the fast corner, and c11r05's gates-open charge is about
  the same, 9.26 pC, with 836 cells against 918 (fewer hold cells).
* The hold bound falls from 160.4 to 127.8 mV with the hold slack, from
  0.170 to 0.129 ns, and every region meets it at 0.096 ns. The setup
  bound rises to 108.0 mV with the setup slack (+0.576 ns).

The verdicts rest on bounds built from upper bounds, and two of them are
large at the fast corner. The sag is taken as present over the capturing
register's whole clock insertion (0.611 ns), though it follows the edge
and lasts for the window (0.199 ns). Over the window alone the same hold
slack would allow about 329 mV instead of 160.4 mV. All of the SRAMs'
access charge is put in the window, though their read data appears about
3 ns after the edge. Neither refinement is taken in the verdict.

On r41's layout the estimate said that a cycle in which the gated banks
open together can delay a capturing clock by more than the 0.084 ns of hold
slack at the fast corner. It is a bound built from upper bounds (below), and
the sag goes about as 1 / w. With the same charge a window of 0.35 ns would
pass (81.6 mV against 87.7 mV) and 0.32 ns would not, and the fast timing
gives 0.199 ns. ``make droop`` therefore fails on r41's layout.

``make droop`` reads one sign-off run folder, ``DROOP_SIGNOFF_DIR``
(default ``build/signoff/bsync``): its ``power/instances.tsv``, its ``ir``
folder, its ``report.json``, its ``activity/activity.tcl``, its fast
parasitics and its ``layout/final.def``, or ``build/flow/final/bsync.def``
when the run has no layout folder. It first makes the SRAM charge table and
the fast power table and timing in ``build/flow/droop/`` when the run or
their scripts have changed (about 1.5 min with 4 threads), and then takes
about 6 s. It prints the ten worst regions of each corner, and fails when a
region is over its bound at either corner in either case (a line beginning
``droop: FAIL`` with the corner's name), or when an input or a report figure
is missing or unreadable (``droop: ERROR``). ``make test-droop`` must see it
fail at the slow corner with every power figure four times as large and
with every SRAM charge eight times as large, at the fast corner with every
fast power figure four times as large, and with an ``ERROR`` on a power
table with line 1000 cut short and on a ``report.json`` without the setup
or without the hold slack. Twice the power stays under the slow bound on
r16 and r17. On r41 the fast corner failed without any change, so the fast
bad input did not tell a working verdict from a broken one there. On r48
the fast corner passes with 44.7 mV to spare, and four times the fast
power fails it. ``make
signoff`` runs both.

The model leaves out:

* package and bump inductance, the chip's grid and decap, and their
  resonance with the block's capacitance;
* sharing between regions, whose currents through a common stack are not
  added;
* the current's shape in the window. The clock pins draw within about 0.1 ns
  of the edge, a higher peak than the model's, though one that slows only a
  part of a path. The SRAMs' access current is spread over the access, whose
  read data appears 3.0 ns after the edge at the typical corner, and is all
  put in the window;
* the order of events at the edge. The registers' own charge flows after
  their clock has arrived, so it cannot delay that edge at a capturing
  register; the setup and hold bounds take the sag as present while the
  clock passes;
* the block's worst slack, which is taken for every region, instead of the
  slack of the paths that start or end there;
* glitches, since sign-off's activity comes from a run without cell delays;
* the SRAMs' own Metal5 straps and stacks and decoupling, and wire and well
  capacitance;
* the 142 MHz grade, whose setup bound is looser at 7.04 ns and whose hold
  bound is the same.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.60. Signals may use Metal2 to Metal5. The router's capacity is reduced
by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, because a crowded Metal2
slows detailed routing on this kit. Detailed placement adds a buffer at each
data port and repairs slew, capacitance and fan-out, which also builds the
``scan_en`` tree. No timing repair runs before the clock tree. The spare
cells are added before this step (``flow/spares.tcl``, see the integration
notes) and fixed once legal.

Scan
----

* After the floorplan every reset flop becomes its scan twin
  (``sg13g2_dfrbpq_1`` to ``sg13g2_sdfrbpq_1`` and so on), with ``SCE`` on
  ``scan_en``.
* After global placement the flops are sorted by the clock port that reaches
  them. The ``clk_core`` flops are cut into seven bands of equal count from
  west to east, chains 0 to 6. The ``clk_fab`` flops form chain 7.
* Within a band the chain runs up and down columns of about 100 flops, an even
  number of columns, so that it starts and ends on the south side near the
  test pins.
* A chain never ends on a synchronizer's first stage (``meta_q``).
* A hop longer than 60 um starts with a buffer beside the flop that drives
  it, to keep the chain wire off the functional net (run r03).

Clock tree
----------

The tree is built for ``clk_core`` and ``clk_fab`` from the placed design,
and from then on every step times both corners: the slow one (1.08 V,
125 C) for setup and both for hold. The SRAMs take their slow view and their
fast view (1.32 V, -55 C).

* Leaf clusters hold at most 8 sinks within 60 um, because the Liberty
  fanout limit of 8 holds on clock nets too. The tree is built from
  ``sg13g2_buf_2`` to ``sg13g2_buf_16``.
* The root buffer of each clock stands within 50 um of its port. The
  builder places a root among its sinks, and on the 1.8 netlist it put
  ``clk_fab``'s 608 um from the port, which left the port a 0.16 ns edge and
  a tree 0.25 ns deeper; the hand-off views, which read the block through
  that edge, then strayed up to 0.29 ns from the flat block. A root further
  away is moved beside its port before the tree is legalized.
* Skew is bounded to 0.15 ns, so that the tree spends no skew on timing. Port
  registers must stay within 0.3 ns of the mean arrival (2% of 6.25 ns is
  less), and the bound leaves half of that for routing. A bound of 0.10 ns
  made the tree deeper and no tighter at 6.25 ns (r35).
* No buffer distance is set. At 200 um the ``clk_core`` tree had 24 levels
  and 2.9 ns of insertion delay at the slow corner, against 9 levels and
  1.5 ns without one. On a tree that deep the 5% derates on the parts that
  launch and capture do not share cost about 0.3 ns of setup.
* The SRAM clock pins sit on the register tree. With the gates of 1.2 the
  builder left the delay lines' read clocks 0.1 ns after the registers' mean,
  and their read paths became the worst (sign-off +0.193 ns). After the
  tree is built, each SRAM clock pin moves to the net one level above its
  leaf where that net drives fewer than 8 loads, about a buffer delay
  earlier; sign-off's setup slack then rose to +0.385 ns (r18). At 6.25 ns
  the pin of each SRAM port that is read climbs three nets
  (``SRAM_CLOCK_LEVELS``), which brings it 0.5 to 0.6 ns ahead of the
  registers' mean, and the DL2 read rose from +0.17 to +0.53 ns in the
  flow's estimate (r28, r33). The delay lines' write clocks stay on their
  leaves. The SRAM inputs keep more than 0.5 ns of setup slack. On the 1.7
  core the SRAMs' leaves sit a level deeper, so the pins climb four nets:
  with three the DL2 read was sign-off's worst path at +0.467 ns (r127),
  with four it reads +0.568 ns and the SRAM inputs +1.03 ns or more (r128).
* On the 1.7 core the builder's mean ``clk_core`` insertion missed 1.5 ns in
  most placement draws and settings (r85 to r126 in ``runs/``). After the
  tree is built each ``sg13g2_buf_2`` that drives only leaf buffers becomes
  a ``sg13g2_buf_4``, and placement takes draw 2 (``PLACE_SEED``); the mean
  is then 1.482 ns with 0.293 ns of skew (r128).
* ``make clock-report`` fails at the slow corner when the ``clk_core``
  registers' mean insertion exceeds 1.5 ns, their skew 0.30 ns, or a read
  SRAM clock pin stands less than 0.3 ns ahead of their mean (``CLOCK TREE``
  in ``flow/settings.mk``); ``make test-clock-report`` sees it fail on
  tight limits.
* Clock gates are leaves of the tree like registers, and the builder builds
  a subtree behind each. Global placement does not pull a gate toward the
  registers behind it, so detailed placement starts each gate at their
  centre. ``make clock-report`` lists each gate with its distance from its
  registers (at most 100 um), its subtree delay, its registers' offset from
  the clock's mean and its enable slack.
* ``scan_en`` gets its buffer tree from the repair of slew, capacitance and
  fanout in detailed placement, with at most 8 loads on each net.
* The tree builder's own rule (double spacing on the upper half of the
  levels) is turned off. Every clock net above the leaf level, that is every
  net that drives only tree buffers and clock gates, gets ``CLOCK_2W2S``:
  double width and double spacing on Metal3 to Metal5 (0.40 um wide, 0.42 um
  apart), and the router keeps these nets on Metal3 to Metal5. Leaf nets keep
  the default rule and may use Metal2. Before this change, 18 of the 261
  ``clk_core`` nets above the leaf level and 5 of the 38 ``clk_fab`` ones
  carried the builder's double-spacing rule, and the rest none (r11).

Tree structure
~~~~~~~~~~~~~~

``make clock-report`` walks each tree from its port in the final database
and writes ``reports/clock_tree_slow.rpt`` and ``_fast.rpt``. For r12:

* ``clk_core`` enters on Metal3 at the middle of the west edge (y = 617 um),
  between the ``dec_*`` pins. ``clk_fab`` enters on Metal4 on the north edge
  (x = 1,037 um), in the MAC channel.
* ``clk_core`` has 8 levels of buffers and gates and ``clk_fab`` 5. Both
  start with two ``sg13g2_buf_16``.

=====  ===========================================  =========================
level  ``clk_core`` cells                           ``clk_fab`` cells
=====  ===========================================  =========================
1, 2   one ``buf_16`` each                          one ``buf_16`` each
3      ``buf_16``, ``buf_8``                        4 ``buf_16``, 2 ``buf_8``
4      6 ``buf_16``, ``buf_8``, 1 clock gate        2 ``buf_16``, 22 ``buf_8``,
                                                    ``buf_2``
5      8 ``buf_16``, 12 ``buf_8``, 10 clock gates   101 ``buf_4``, 52 ``buf_2``
                                                    (leaf drivers)
6      120: mostly ``buf_4`` (77) and ``buf_2``
       (27), one clock gate
7      752: 565 ``buf_4``, 128 ``buf_2``, 53
       ``buf_8``, 6 ``buf_16``
8      447: 202 ``buf_2``, 192 ``buf_4``, 53
       ``buf_8``
=====  ===========================================  =========================

* The ``clk_core`` registers hang at level 7 (4,153) and level 8 (2,319),
  the ``clk_fab`` ones all at level 5. The port registers are ordinary
  leaves: 117 at level 7 and 213 at level 8 on ``clk_core``, all 136 at
  level 5 on ``clk_fab``. At the slow corner they arrive within 0.055 ns of
  their clock's mean.
* The seven SRAMs have nine clock pins (DL1 and DL2 have two each). Seven
  sit at level 7 and the two east seed banks at level 8, and all arrive
  24 to 70 ps ahead of the registers' mean at the slow corner.

=========  ======  ================  ==========  ================
clock      corner  insertion (ns)    mean (ns)   register skew
=========  ======  ================  ==========  ================
clk_core   slow    1.284 to 1.424    1.355       0.140 ns
clk_core   fast    0.500 to 0.573    0.537       0.073 ns
clk_fab    slow    0.870 to 0.915    0.889       0.045 ns
clk_fab    fast    0.349 to 0.365    0.358       0.016 ns
=========  ======  ================  ==========  ================

Once the tree is built, ``::clock_tree_built`` is set and the SDC is read
again, so the port budgets count from the tree's mean arrival. Timing is
then repaired: limits, setup with 0.05 ns in hand and hold with 0.128 ns
(0.1 ns up to release 1.4.1, 0.18 ns in 1.5), first in the functional mode
and then under the shift mode's constraints. Hold cells are weak and are at
times placed on the far side of an SRAM, so limits and setup are repaired
once more after hold, without taking hold cells out.

The tree and placement are built on the platform's via resistance, and the
repairs from here on read the technology LEF's, ten times as much a cut.
With the LEF's value in both, the ``clk_core`` tree comes out longer:

=====  ================================  =========  ======  =========  ==========
run    placement, tree builder           levels     cells   mean (ns)  skew (ns)
=====  ================================  =========  ======  =========  ==========
r48    platform, platform                8 to 9     1,988   1.487      0.244
r52    LEF, LEF (r46 again)              8 to 11    2,109   1.727      0.249
r53    platform, LEF                     9 to 10    2,019   1.656      0.282
r54    platform, LEF, root ``buf_16``    7 to 8     1,904   1.555      0.218
r55    LEF, LEF, root ``buf_16``         8 to 9     2,001   1.667      0.317
r59    platform, LEF, root, aim 112 ps   7 to 8     1,918   1.513      0.308
r60    LEF, LEF, root, aim 128 ps        7 to 8     2,026   1.503      0.373
r61    LEF, LEF, root, aim 144 ps        7 to 8     2,050   1.512      0.298
=====  ================================  =========  ======  =========  ==========

Levels count buffers and gates from the port to a register, cells are the
tree builder's buffers, and the insertion is the clock report's on the
final layout (the 1.5 flow with the change named, same netlist). The cause is not that either value
misreads the tree. On r51's final layout the placement estimate with the
LEF's cut resistance gives the ``clk_core`` registers a mean late arrival
of 1.5791 ns at the slow corner, and the extraction 1.5792 ns; with the
platform's value it gives 1.5424 ns. Level by level the platform's value
reads the leaf nets at a third to a half of their extracted wire delay,
because a leaf net's delay is mostly its vias. The tree builder aims at a
slew of 92.5 ps at the registers (from the libraries). On the platform's
value it believes it meets that with eight or nine sinks a leaf, and the
leaves come out at about 112 ps in the extraction. On the LEF's value it
sees them as they are, buffers them more finely and adds repeaters on the
trunk, which costs one or two levels. Raising its aim (``-max_slew``, 112
to 144 ps) gives fewer levels but slower ones, and the insertion stays at
1.50 to 1.60 ns, with skew over 0.30 ns in two of three. The placement made
on the LEF's value adds about 0.1 ns more (r54 against r55) by where the
root and trunk buffers land. Placement and the tree builder therefore keep
the platform's value, and the split stands: the builder's own reading of
the leaves is optimistic by 0.037 ns on the mean arrival, and the repairs
and the final checks read the tree at the LEF's value.

The hold margin comes from the fast-corner hold paths (run record r12). Before
hold repair 75 endpoints miss hold, 74 of them SRAM inputs, and 130 more lie
within 0.1 ns, 69 of these on port paths. On the worst endpoints the flow's
final hold slack lies 6 to 30 ps below sign-off's, and nowhere more than
18 ps above it. A margin of 0.1 ns gave 401 hold cells and 0.074 ns at
sign-off; 0.05 ns gave 273 and 0.057 ns. Release 1.0 took 0.05 ns. Release
1.2 takes 0.1 ns again: on its first gated layout (r18) sign-off's hold
slack was 0.036 ns, and the droop estimate's figure at the fast corner, which
it does not judge, has the worst region sag about 57 mV where 38.6 mV would
use that slack up. Release 1.5 takes 0.18 ns after the tree and on the
global routes, and the ECO repairs hold again wherever the routed layout is
under 0.16 ns, because the detailed routes' extraction reads 0.04 to
0.08 ns less hold slack than the global routes' estimate (r48: 0.155 ns on
the global routes, 0.115 ns after detailed routing and 0.165 ns after the
ECO; r46: 0.180 and 0.097 ns). The droop
estimate's hold bound sets the figure (*BSYNC block specification*,
Release 1.5).

Release 1.6 takes 0.128 ns after the tree and on the global routes and
0.117 ns in the ECO, derived from the droop's need with the new stacks,
the correlation tolerance, the ECO's own step and the estimates' spread
(*BSYNC block specification*, Release 1.6). Each hold repair now keeps
nothing in hand at ends that meet its margin, by an option of the layout
tool's own that ``tools/`` sets. Without it the repair also padded every end that met
the margin by less than its own allowance for coupling and variation, up to
0.6% of the cell area a pass: on r51 the ECO found 15 endpoints under its
margin and added 1,924 cells, and on r70 4 endpoints and 1,546 cells. On
r76 the tree stage adds 654 hold cells, the global routes 170 and the ECO
9, 833 in all (5,337 on r51).

Routing
-------

* Signals and leaf clock nets are routed on Metal2 to Metal5, and the clock
  nets above the leaf level on Metal3 to Metal5. Metal1 carries the rails
  and the cell pins.
* Global routing reduces the capacity of Metal2 by 0.65, Metal3 by 0.5 and
  Metal4 and Metal5 by 0.15, as in placement. Over the south pins between
  the seed columns, 120 um deep, Metal2 is reduced by 0.2 only. There 192
  pins leave north on Metal2 and Metal4, two every 0.96 um, and with the full
  reduction their escape overflowed by one track on 19 gcell edges.
* Each SRAM input, and each gate that an SRAM output drives, gets an
  ``sg13g2_antennanp`` beside it before global routing, because the SRAM
  LEFs have no antenna values and the router cannot see such wires.
* Limits, setup and hold are repaired again on the global routes. Antenna
  violations are repaired with diodes at a ratio margin of 30%, and the
  router cures the rest.
* The kit's antenna deck, which sign-off runs, counts a driver that only a
  higher metal joins as protection, so it passes most nets whose only diode
  stands beside an SRAM pin. ``make antenna-strict`` runs a copy of it, made
  at run time in the build folder, that takes this credit away and counts
  only a diode of more than 0.16 um2 on the net. It fails on any marker, on
  a report that is missing or declares no rule, and on a kit deck that the
  edit no longer matches. ``make test-antenna-strict`` must see it mark an
  inverter whose input carries a 1 mm Metal1 strip (14 markers, Ant.b on
  every layer from Metal1 up). ``make signoff`` runs both. On the GDS of the
  1.2 release run (r21) it ran every rule from Ant.a to Ant.i in 15 min and
  reported no marker.
* Decap cells (``sg13g2_decap_8`` and ``_4``) are placed before detailed
  routing, region by region by the charge drawn at the clock edge (Decap and
  dynamic drop), up to 450 pF of gate oxide capacitance. Plain fill
  (``sg13g2_fill_1`` to ``_8``) takes the rest of the free rows. The ECO
  takes out only the plain fill, which leaves its buffers 78% of the free
  area. With the r18 targets ``flow/decap.tcl`` places 7,686 ``decap_8`` and
  4,864 ``decap_4``, 445.2 pF, in the layout of release 1.2. Before it, ``insert_decap`` put the decap
  where the static drop is largest, most of it in the south-west of the core
  (r12: 8,725 ``decap_8`` and 3,004 ``decap_4``, 447 pF).

The extraction rules hold one nominal model. The slow corner takes every
capacitance 12% higher and the fast one 12% lower, and the resistance stays
nominal at both, as in sign-off's extraction corners. Up to release 1.5 the
resistance was scaled with the capacitance.

Global-route estimate
~~~~~~~~~~~~~~~~~~~~~

The repairs on the global routes read an estimate of each net's resistance
and capacitance from its route. Up to release 1.5 it took the platform's
layer values and the LEF's cut resistance at both corners. From 1.6 it
takes the values of ``flow/rc_calibration.tcl``, which ``make rc-fit``
writes from a named run (r51): the capacitance of each layer fitted by net
to the extraction, the LEF's sheet and cut resistance scaled by the wire
and vias that the router drew against those the estimate counts, and one
resistance factor fitted over all paths (1.026 at both corners, since the
extraction keeps the resistance nominal at both). The layout tool misprices the corners
when ``set_layer_rc -corner`` gives them different values, so
``estimate_at`` applies one corner's set to the whole session and estimates
again: the slow set before a setup repair and the setup figures of a stage
summary, the fast set before a hold repair and the hold figure.
``make rc-measure`` and ``make rc-check`` measure a run's estimate against
its extraction on the 1,000 worst endpoints of each kind, and
``make test-rc-check`` sees a calibration with half the capacitance fail.
The figures and the misses (setup's spread, output ports' hold) are in the
plan's Release 1.6 section. The check is a measurement of a named run and
not part of ``make signoff``.

ECO
---

The ECO step reads the routed database with the SPEF of both corners. Where
the setup slack is under 0.485 ns (``ECO_SETUP_SLACK``, since release 1.6)
or the hold slack under 0.117 ns (``ECO_HOLD_SLACK``), both derived in the
plan, a limit is broken, a clock pin's slew is over 0.150 ns at the slow
corner (``ECO_CLOCK_PIN_SLEW``), or a sampler's paths leave it less than
3.0 ns to resolve (``ECO_SAMPLER_RESOLUTION``), it removes the plain fill,
opens an incremental global route and repairs:

* the clock pins over ``ECO_CLOCK_PIN_SLEW`` at the slow corner: the pins of
  one net get one ``sg13g2_buf_8`` (``ECO_CLOCK_BUFFER``) at their centre,
  driving them. The limit at the slow corner leaves room under the final
  checks' 150 ps at the typical one, as the tree is built to meet it there.
  The SRAM read clocks that climb the tree to be early can hang far from
  their driver: in r144 seed banks 0 and 2 read 230 ps slow and 172 ps
  typical on a leaf buffer 340 to 460 um away;
* a net over its slew or capacitance limit gets an ``sg13g2_buf_8`` behind
  its driver. A full repair of limits on the routed block also buffered nets
  that met them, and added 1.2 ns to the reset tree;
* then setup up to ``ECO_SETUP_SLACK``, hold and setup again, each only if
  it still misses;
* last, the samplers of ``flow/samplers.tcl``, which the failure rate check
  reads too. A sampler resolves for the setup slack of its paths, and
  ``ECO_SAMPLER_RESOLUTION`` gives each over a million years at the slow
  corner and its clock's period. The paths that leave less are held, in the
  ECO's session only, to the period less that time; on them a net that
  drives several loads at a slew over 0.300 ns (``ECO_SAMPLER_SLEW``) gets
  an ``sg13g2_buf_8`` behind its driver, and setup repair sizes and buffers
  what is still short. The sampler keeps its cell, the one that the failure
  rate is fitted on. Setup repair alone sized nine cells of the SRAM hold's
  sampler's paths into the five SRAM enables and left them at 2.44 ns after
  routing; the buffer behind the gate that fans out to the five gave them
  3.0 ns (r145).

Only new and resized cells may move in detailed placement. Every net whose
pins changed or moved loses its wires, and the router routes it again. The
step then fills, writes ``final/bsync.odb``, ``.def`` and ``.v``, and
extracts both corners again.

GDS and hand-off
----------------

``scripts/def2gds.py`` streams the final DEF with KLayout and the platform's
technology, and merges in the kit's cell and SRAM layouts. It fails if a
placed master has no layout. The LEFs are given by full path, because those
of the technology file would count from the DEF's folder.

``make handoff`` writes into ``build/flow/handoff/``:

========================================  ==============================================
file                                      contents
========================================  ==============================================
``bsync.gds``                             the final layout
``bsync.lef``                             abstract, every used layer blocked
``bsync_slow.lib``, ``bsync_fast.lib``    timing views, each from a session of its own,
                                          with the margins that bound the block
``bsync.v``                               final netlist
``bsync_slow.spef``, ``bsync_fast.spef``  parasitics of both corners, the ECO's extraction
``bsync.sdc``                             the constraints as timed for the views
``bsync_loops_slow.rpt``, ``_fast.rpt``   worst slack and path of each single-cycle loop
``bsync_views_slow.rpt``, ``_fast.rpt``   port slacks of each view against the block
``bsync_margins_*.rpt``                   margin of each port bit and check
``bsync_exceptions.rpt``                  constraints that the views leave out
========================================  ==============================================

The views are timed without the ``set_driving_cell`` lines, whose cell would
otherwise count into every arc. With both corners loaded, the fast view
would take the slow clock-to-output.

Every view is read back before the step passes, and its logs and working
files go to ``checks/``:

* the loop reports hold each loop to the check of the final checks
  (Single-cycle loops) under the functional constraints, at both corners,
  and give each loop's worst path;
* the abstract is read with the technology LEF and the kit's LEFs. Every
  port of the final netlist must be a pin with the DEF's shapes, and the
  macro name must clash with no kit cell;
* the GDS is read with KLayout: top cell, the kit's layers only, the
  outline against the abstract, and every cell named like a kit cell with
  that cell's content;
* the view as written stays in ``checks/unbounded/``.
  ``scripts/handoff_clock_tree.py`` sets its clock tree paths to the flat
  block's mean register arrival (``checks/mean/``). That view is read by
  the layout tool and by OpenSTA in a wrapper netlist under ``func.sdc``
  and ``func_7p04.sdc``, with ideal and with propagated clocks, with the
  constraints' drive and load and with ``sg13g2_buf_1`` on every data input
  and 50 fF on every output, and its port slacks are set against the flat
  block with its SPEF under the same constraints. ``scripts/handoff_bound.py``
  adds to its arcs the worst difference of each port bit and check, and the
  hand-off view is read back again under the same 16 conditions. It must
  read no more than 0.01 ns (``HANDOFF_BOUND``) above the block at any
  timed bit and no more than 0.20 ns below it at a data or scan bit;
* each exception, case analysis and clock uncertainty of the functional
  constraints is left out in turn, and the views and the block are timed
  again, which shows the lines that the views leave out and the port arcs
  they touch. A clock uncertainty in any data or reset arc fails.

``make test-handoff-checks`` feeds each read-back a broken view (a LEF cut
in half, a pin on another layer, a Liberty without ``dec_valid``, the slow
view as written, with its margins added twice and with the setup constraint
of ``dec_valid`` 0.05 ns lower, a view that moves with the clock
uncertainty, a changed kit cell in the GDS, a multicycle on the NCO loop)
and passes only when each is refused with its own message. ``make manifest MANIFEST_RUN=NAME`` lists
the hand-off files with their sizes and SHA-256 sums in
``runs/handoff_manifest.csv``.

Timing correlation
------------------

Sign-off times the final layout in a session of its own, and the flow's
timer (the ECO's summary, the final checks, ``flow/path_classes.tcl``) reads
the same layout with other inputs. On r41's layout the ECO reported a worst
setup slack of +0.416 ns and sign-off +0.568 ns. To find where the two part,
``make timing-correlation`` times the same paths (same startpoint and
endpoint) in both settings: the worst path of each class at the slow corner
for setup and at the fast corner for hold, and sign-off's eight worst
endpoints of each, one per register bus. It then changes one input at a
time from the flow's setting to sign-off's, so that the difference splits
by cause. Both settings run in the layout tool, and on every register and
SRAM path that sign-off reports, the sign-off setting gives sign-off's own
slack within 4 ps (r41).

The two settings differ in these inputs:

=====================  =====================================  =====================================
input                  flow                                   sign-off
=====================  =====================================  =====================================
cells' Liberty         the kit's views (revision 0.1.4)       the OpenROAD platform's copy (0.1.3)
SRAMs' Liberty         the kit's views                        the same content
via cut resistance     2 ohm on Via1 to Via4, 0.4 and 0.22    the technology LEF: 20 ohm, 4.0 and
                       ohm on TopVia1 and TopVia2             2.2 ohm, 22 ohm on Cont
corner scaling         R and C by 1.12 (slow), 0.88 (fast)    C alone, R stays nominal
                       up to 1.5, C alone from 1.6
extractor              the layout tool's                      OpenROAD's, same rules file
=====================  =====================================  =====================================

The constraints, derates (5% early and late), uncertainty, slew handling
and CRPR are the same in both. The via resistance of the flow comes from
the platform's RC script, which every stage sources. Its ``set_layer_rc
-via`` values are a tenth of the kit's, and the databases keep them, so the
ECO's SPEF holds them too. On the nets of the worst paths sign-off's
resistance is 1.4 to 6 times the ECO's at the slow corner and 2.3 to 8 times
at the fast one, while the capacitance agrees within 12%.

In the tables below a positive figure is slack that the flow reads and
sign-off does not. The flow column is the ECO's own SPEF, as the stages'
repair read it. The steps are the via resistance, the cells' Liberty, the corner
scaling of R, and the rest of the extraction. The SRAM views add nothing,
and the constraints as sign-off held them add nothing except on output
ports (``out_south``, -0.065 ns).

Setup at the slow corner, on r41's layout:

========================  ======  ========  ======  ======  ======  =======  =======
class                     flow    sign-off  diff    vias    cells   R scale  extract
========================  ======  ========  ======  ======  ======  =======  =======
``unit_u_mfilt``          0.416   0.765     -0.349  +0.008  -0.282  -0.001   -0.073
``unit_u_corr``           0.447   0.786     -0.339  +0.009  -0.261  -0.002   -0.085
``unit_u_cfo_est``        0.465   0.723     -0.258  +0.028  -0.211  -0.006   -0.069
``unit_u_detect``         0.470   0.730     -0.260  +0.006  -0.219  -0.003   -0.044
``unit_u_burst_ctrl``     0.491   0.795     -0.304  +0.028  -0.249  -0.004   -0.078
``loop_nco_phase``        0.491   0.833     -0.341  +0.001  -0.242  -0.000   -0.099
``loop_corr_sum_p_re``    0.835   1.161     -0.326  +0.005  -0.258  -0.001   -0.071
``sram_read_dl2``         0.568   0.564     +0.004  +0.018  -0.020  -0.005   +0.011
``sram_read_ctx``         0.712   0.714     -0.002  -0.007  -0.025  +0.001   +0.030
``sram_write_seed2``      0.613   0.700     -0.087  +0.024  -0.101  -0.002   -0.007
``in_south``              0.513   0.633     -0.120  +0.019  -0.101  -0.004   -0.035
``clock_gate_enable``     0.558   0.792     -0.234  +0.026  -0.177  -0.004   -0.079
========================  ======  ========  ======  ======  ======  =======  =======

Hold at the fast corner, on r41's layout:

========================  ======  ========  ======  ======  ======  =======  =======
class                     flow    sign-off  diff    vias    cells   R scale  extract
========================  ======  ========  ======  ======  ======  =======  =======
``sram_write_ctx``        0.081   0.083     -0.002  +0.011  -0.023  +0.002   +0.008
``sram_write_dl2``        0.088   0.096     -0.007  -0.001  -0.009  -0.000   +0.002
``sram_write_dl1`` (a)    0.121   0.097     +0.024  +0.024  -0.023  +0.006   +0.017
``unit_u_mfilt``          0.089   0.110     -0.020  +0.004  -0.019  -0.001   -0.004
``unit_u_burst_ctrl``     0.102   0.113     -0.011  -0.000  -0.015  -0.000   +0.004
``unit_u_sample_in``      0.127   0.110     +0.017  +0.020  -0.019  +0.004   +0.011
``loop_corr_sum_p_re``    0.160   0.160     +0.000  +0.008  -0.018  +0.002   +0.008
``clock_gate_enable``     0.293   0.274     +0.020  +0.018  -0.019  +0.004   +0.017
``in_north``              0.093   0.119     -0.025  -0.004  -0.021  -0.001   +0.001
========================  ======  ========  ======  ======  ======  =======  =======

(a) Sign-off's fourth worst hold endpoint, ``u_corr.u_dl1.u_mem/A_DIN[12]``
from ``u_sample_in.smp_i[2]``, which is not the worst of its class.

The gap in setup is the cells' Liberty. The kit's newer views are slower,
by 0.24 to 0.28 ns on the deep register paths, and the rest of the
extraction adds up to 0.10 ns of pessimism there. Both make the flow
pessimistic, and on the SRAM reads, which have little logic, they nearly
cancel. The via resistance works the other way. It delays the clock tree
and the long nets in sign-off, and the flow misses that by up to 0.041 ns in
setup and 0.024 ns in hold. On hold paths into the SRAMs and clock gates
the ECO's SPEF reads up to 0.024 ns more slack than sign-off, on six of the
55 paths at the fast corner, and on one setup path (``signoff_3``, a
``dl1`` read) 0.012 ns.

Release 1.4.1 mended this in the flow's reading of the final layout. After
the ECO the final layout was extracted again with each cut layer's
resistance from the technology LEF (into ``final_rc/``), with the flow's
own corner scaling. ``read_final_corner`` reads those parasitics, so
the final checks, the clock report, ``flow/path_classes.tcl`` at
``PATHS_STAGE=final``, the timing at 7.04 ns and the hand-off views and
their flat-block timing all use them, and the hand-off's SPEF files are
these. With that reading the flow is within +0.005 ns of sign-off on all
110 paths (r41's layout), and more pessimistic on nearly all. The mean
``clk_core`` insertion at the slow corner reads 1.495 ns in the clock report
on this extraction, against 1.446 ns on the ECO's SPEF and 1.441 ns by
sign-off, because the kit's newer cell views are slower. Release 1.5
gives the stages' timing repair the LEF's via resistance from the clock
tree on, so the ECO's extraction is made at that value and the second
extraction is gone. On r48 the two differ in single elements of 56 of
72,196 nets, by under 3%, and agree in every net's total capacitance.
``read_final_corner`` and the hand-off read the ECO's SPEF, and on r48 the
flow reads at most +0.008 ns more slack than sign-off on the 110 paths
(fast ``signoff_3``). On r72, the first layout with the 1.6 margins, it
read +0.014 ns, over the tolerance, on a fast hold path into the
``A_ADDR`` pins of ``u_corr.u_dl1``, and +0.011 and +0.013 ns on two more.
The flow's fast corner scaled the resistance by 0.88 where sign-off keeps
it nominal, so its wires were faster than sign-off's, and the 1.6 hold
margins left such paths near the worst. From r75 the corners scale the
capacitance alone, and r75 and r76 read at most +0.005 ns.

``make timing-correlation`` reads sign-off's run from
``CORRELATION_SIGNOFF_DIR`` (default ``build/signoff/bsync``) and the final
layout from ``FLOW_OUT``, writes the table and the net-by-net resistance and
capacitance of each path into ``correlation/``, and fails where the flow
reads more than 0.010 ns more slack than sign-off. The same bound applies
between sign-off's own slack and its setting in the layout tool, so a
setting that no longer matches sign-off fails too. The tolerance is above
that agreement (4 ps) and well below the repair margins of 0.05 ns for setup
and 0.1 ns for hold. ``make test-timing-correlation`` runs it again on the
flow's parasitics with 30% less capacitance, which must fail (r41: +0.796
ns).

On paths to output ports sign-off reports 0.01 to 0.11 ns more slack than
its own inputs give in the layout tool, so these paths are left out of that
agreement. The cause is in the two timers, not in the constraints or the
parasitics. An output's budget counts from a reference register's clock pin
(the SDC's ``-reference_pin``, at the mean arrival). Sign-off's timer takes
that pin's late arrival as the required edge, with the late derate and no
common-path credit; the layout tool's timer takes it as a capture clock,
with the early derate and the credit for the trunk that it shares with the
launching register. On r51's layout at the slow corner, ``eq_wb_ready``
reads +0.7784 ns in OpenROAD's timer with sign-off's files and constraints,
sign-off's own figure, and +0.6686 ns in the layout tool. There the
capture clock arrives 0.143 ns earlier (the 10% between the derates, over
1.5 ns of insertion) and gets 0.034 ns of credit back. ``fft_tag[12]``
reads +2.3021 and +2.2116 ns. The gap is the derate spread over the
reference pin's insertion less the shared trunk, so it is about 0.1 ns at
the slow corner and 0.02 to 0.04 ns at the fast one. The flow is the
pessimistic side, and nothing in the flow's constraints or parasitics
changes it. The chip reads the block's outputs from the timing views, which
carry the same budgets.

The rest of the extraction differs by -0.10 to +0.03 ns per path, and we
have not split it further between the two extractors' treatment of
coupling and of wire segments.

Final checks
------------

``make checks`` times the final layout at each corner in a session of its
own, the typical corner with the nominal parasitics, and fails on any miss:

* for each clock the registers' insertion delay (midway between early and
  late arrival), its spread, and each SRAM clock pin against the mean;
* port registers within 0.3 ns of the mean arrival;
* clock pin slew under 150 ps at the typical corner;
* at most 8 loads on each clock net and on each net of the ``scan_en`` tree;
* the check of each single-cycle loop, with its worst setup slack;
* at the slow corner, a utilization of at most 70%.

Single-cycle loops
------------------

Five accumulators feed back into themselves within one ``clk_core`` cycle.
They must close at every grade with no timing exception on their paths, and
``flow/loop_slack.tcl`` names them by register pattern. In each of them bit
i reaches bits i and above.

=================  ======================  ====  =====
loop               registers               bits  pairs
=================  ======================  ====  =====
``nco_phase``      ``u_nco.phase_q*``        24    300
``corr_sum_p_re``  ``u_corr.sum_p_re_q*``    29    435
``corr_sum_p_im``  ``u_corr.sum_p_im_q*``    29    435
``corr_sum_r1``    ``u_corr.sum_r1_q*``      28    406
``corr_sum_r2``    ``u_corr.sum_r2_q*``      28    406
=================  ======================  ====  =====

One procedure, ``loop_check``, serves the stage summaries, the final
checks, the 142 MHz timing and the hand-off loop reports. For each
register it traces the output through every arc, disabled and constant
ones included, to the loop's registers that it reaches, and times each of
these pairs at setup and at hold. A loop passes only when:

* its pattern matches at least one register, and every register it matches
  has a D pin;
* every pair has a setup check captured one period after launch and a hold
  check at the launch edge, both in the group of its own clock and launched
  by that clock;
* every register reaches the loop and is reached from it;
* no arc between the loop's registers is disabled by a constraint, even
  where another arc still times the pair.

A false path, or a disabled arc that cuts a pair, therefore leaves a pair
without a check. A multicycle moves a capture edge, and a max or min delay
puts the pair into the path delay group. Each problem is reported with the
register it starts from and the number of pairs it covers. The summaries
and the 142 MHz line give one word in place of the slack:

==============  ==============================================================
word            meaning
==============  ==============================================================
``unmatched``   the pattern matches no register, or a cell without a D pin
``untimed``     a pair of the loop, or the whole loop, has no setup or hold
                check
``excepted``    a check is relaxed or moved, or an arc of the loop is disabled
==============  ==============================================================

The final checks run the loop check at every corner and fail on any
problem and on negative slack. ``flow/grade_timing.tcl`` fails likewise at
7.04 ns. Only the worst path of each pair and check is timed, so a false
path or a multicycle given through a pin inside a loop's logic is not seen
where it leaves the worst path of every pair alone.

``make test-loop-checks`` gives the final checks the functional
constraints with a false path from ``u_nco.phase_q[5]``, with a two-cycle
multicycle on ``u_corr.sum_r1_q*`` (its hold check put back) and the loop
list with the ``corr_sum_r2`` pattern renamed (``LOOP_REGISTERS``), and the
142 MHz timing the 7.04 ns constraints with a max delay of 14.08 ns on
``u_corr.sum_p_im_q*``. Each must fail with a message that names its loop,
and the final checks write these reports into the test's own folder
(``CHECK_REPORT``).

Release 1.4 at 6.25 ns
----------------------

* Synthesis runs with 0.4 ns more setup uncertainty on ``clk_core`` than the
  constraints (``SYNTH_SETUP_MARGIN`` in the tool include), because at
  6.25 ns its own estimate called the clock met with 0.09 ns to spare and
  stopped improving the deep stages (r28, r31).
* ``flow/path_classes.tcl`` writes the worst setup slack of each class of
  path for any stage: the loops, each SRAM's reads and writes, each edge's
  ports, the clock gate enables and each unit's register paths.
* ``make power-grade`` gives the power of the final layout at 142 MHz, with
  the workload simulated and the clock timed at 7.04 ns, and fails above
  the 1.2 goal of 84.6 mW; ``make test-power-grade`` sees its verdict fail.
  ``make power-stage`` gives the same at 6.25 ns, beside sign-off's figure.
  From release 1.4.1 sign-off's ``bsync_142`` gives the 142 MHz power, and
  this script is a cross-check (76.99 against 76.56 mW, r44).
* ``make handoff`` also times the final layout under the constraints at
  7.04 ns, at both corners, and writes them as ``bsync_7p04.sdc``. From
  1.4.1 this too is a cross-check of ``bsync_142``.
* The decap targets come from sign-off's power table of r33, the first
  layout at 6.25 ns with the synthesis margin and the early SRAM clocks.

Releases and equivalence
------------------------

Release 1.1 was built as an ECO on the 1.0 database. Its patches, stage and
sign-off configuration stay in its release commit (``eb5e365``), which
rebuilds both 1.0 and 1.1; the run is ``runs/r14_eco.rst``. Release 1.3 was
a metal-only ECO on the 1.2 layout, made from its spare cells. Its patches,
stage, checks and sign-off configuration likewise stay in its release
commit (``c4dad5e``), which rebuilds both 1.2 and 1.3; the release run is
``runs/r27_release_1_3.rst``. The sources now hold the 1.3 function, and
the flow above builds release 1.4 from them, in the released outline and
with the released pins, at a clk_core period of 6.25 ns.

* ``make equiv`` proves the scan-stitched netlist equal to the RTL from
  reset, with hints from synthesis.
* Releases 1.4 to 1.6 also proved the synthesized netlist equal to that
  of the 1.3 sources from the history, register by register with a library
  clock gate taken as the enable of its registers (``make equiv-release``).
  The restarting estimator of 1.7 has other registers, so that check is
  retired. ``make lockstep`` runs 1.6's RTL beside the working tree's and
  compares every port in every cycle, ``make equiv-units`` proves every
  other unit equal to its 1.6 module, and ``make equiv-cordic`` proves the
  estimator against 1.6's by cycle (:doc:`verification`).
* Sign-off's equiv check compares the final netlist with the synthesized
  netlist in full. Its rtl check, against the RTL, leaves the correlator's
  split products to 20,000 random cycles (442 of 23,770 points in 1.0, 445
  of 23,821 in 1.1). The check settles points with ABC under a conflict
  limit of 3,000 and a time limit, six minutes for the second step at the
  sign-off configuration's former patience of 3. That step took 3.5 min in
  r16 and 5.6 min in 1.1's check. In a clean-checkout run of ``c8b8f31`` on
  a busy machine it did not end in time, its ABC log was empty and the 1.0
  check left 740 points to random cycles. The count therefore depends on the
  load of the machine, not on the build of the command. The configuration's
  patience is now 6, which gives that step 12 minutes.
