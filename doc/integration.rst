BSYNC integration notes
=======================

BSYNC is handed to the chip as a flat hard block on IHP SG13G2: one macro
``bsync`` with seven SRAM macros and about 65,000 cells inside (r12), two
asynchronous clocks and eight scan chains. It is placed, powered, timed and
tested as a macro, from the views below. These notes give what the chip
needs for that. Ports, packets, registers and their ordering rules are in
*BSYNC interface*, and the sizes behind the layout in *BSYNC implementation
flow*.

Figures marked r12 come from the 1.0 layout of r12, most of them from
``make handoff`` on it, and were not measured again on 1.2 unless a table
says 1.2. ``make handoff`` prints them again for each layout,
in the reports of the hand-off folder and its ``checks/`` folder.

Releases
--------

=======  ===========  ==================================================
release  commit       change
=======  ===========  ==================================================
1.0      ``ef48ea1``  first release
1.1      ``eb5e365``  register MISSED_BURSTS (0x008), added to the 1.0
                      layout by a functional ECO
1.2      ``2df4e1c``  the 1.1 function in a new layout with clock gates,
                      spare cells and decap placed by switching current
1.3      ``c4dad5e``  a write clears REPORT_DROPS or MISSED_BURSTS; a
                      metal-only ECO on the 1.2 layout from its spare
                      cells
1.4      ``08f1d2c``  the 1.3 function at 160 MHz (``clk_core`` 6.25 ns)
                      in a new layout, which also serves 142 MHz
1.4.1    ``9225ab1``  the 1.4 layout with timing views that bound the
                      flat block and parasitics at the kit's via
                      resistance
1.5      ``eb42cdb``  the 1.4 function, outline and pins in a new layout
                      with more cuts in the rail via stacks and more hold
                      margin at the fast corner
1.6      ``bb47ae2``  the 1.5 function, outline and pins in a new layout
                      with a sixth of the hold cells, lower rail stacks
                      and the synchronizers' failure rate
1.7      ``3364082``  the 1.6 function at every port in a smaller
                      outline, with 11% less cell area and new pin
                      places
1.8      see below    the window after a miss and the reset crossings
                      mended, in a new layout of the 1.7 outline and
                      pins
=======  ===========  ==================================================

Each release rebuilds from its commit with ``make signoff``. ``make
handoff`` writes the views of the checkout's own release into
``build/flow/handoff/``.

Release 1.2 keeps the ports, the registers, the packets and the cycle
behaviour of 1.1 at its ports, at 142 MHz, in the same outline. Its pins
are those of 1.1, placed from a table read from the 1.1 abstract, and its
LEF has the pins, directions, shapes and size of 1.1 (``make handoff``
compares them and fails on any difference). The LEF differs from 1.1's only
in the antenna figures of the pins, which follow the wiring inside the
block. Its GDS, netlist, SPEF and timing views are new. A chip that takes
1.2 in place of 1.1 keeps its floorplan and power connections and takes the
new views, netlist and GDS. The block draws less current (Power below) and
its clock insertion delay is longer (Clock insertion below).

Release 1.3 is the 1.2 layout with its metal changed. A write of any value
to REPORT_DROPS (0x006) or MISSED_BURSTS (0x008) now clears that counter,
in the cycle after the write, and sends no error report; a write to any
other read-only or unmapped register is still answered with error code 5
(*BSYNC interface*, section Event counter clears). Everything else at the
ports is as in 1.2. The outline, pins, base layers and every cell's place
are those of 1.2, and so are Metal1, Via4, Metal5, TopVia1 and TopMetal1
(the release run compared the GDS layer by layer). The six masks that
change are Via1, Metal2, Via2, Metal3, Via3 and Metal4. The LEF's 367 pins
equal those of 1.2, antenna figures included, since no net of a port was
rewired. A chip that takes 1.3 in place of 1.2 keeps its floorplan, power
and mask set below Via1 and takes the new netlist, GDS, SPEF and timing
views. The 1.3 views came from the ECO database. In a checkout of
``c4dad5e``, ``make handoff`` writes them into ``build/eco/flow/handoff/``
beside the 1.2 views.

Release 1.4 is a speed grade: the 1.3 function with ``clk_core`` at
160 MHz (6.25 ns), in a new layout built from the RTL, which is that of
1.3. The same layout serves the 142 MHz grade, so a chip takes either grade
with the same block. The outline, the pins and their shapes are those of
1.3 (``make handoff`` compares the LEF's pins and fails on a difference);
the LEF differs from 1.3's in the antenna figures of 352 of its 367 pins,
which follow the new wiring inside. The GDS, netlist, SPEF and timing views
are new, and so is every mask. For the chip:

* Timing: the views are timed from the 1.4 layout at both corners. The
  constraints come at both periods, ``bsync.sdc`` at 6.25 ns and
  ``bsync_7p04.sdc`` at 7.04 ns, and ``make handoff`` times the layout at
  7.04 ns at both corners too (``bsync_timing_7p04_*.rpt``). The port
  budgets are those of 1.3 but for ``scan_in[6:0]`` and ``scan_out[6:0]``
  in the functional mode, which get 30% of the period on either grade.
* Clock: the mean ``clk_core`` insertion is shorter than in 1.2 and 1.3
  (Clock insertion below).
* Power: 86.1 mW at 160 MHz and 77.0 mW at 142 MHz on the sign-off
  workload (Power below).

Release 1.4.1 is the 1.4 layout, unchanged: its DEF equals that of the 1.4
release run and its GDS does too but for time stamps. It corrects the
hand-off. For the chip:

* Timing views: their clock tree paths give the block's mean register
  arrival, and margins make them read no more port slack than the flat
  block at either grade, before the chip's tree and after it (Views against
  the block). The chip sets the cell delay derate of the block's instance
  to 1.0 and applies its own clock uncertainty once.
* Parasitics: ``bsync_slow.spef`` and ``bsync_fast.spef`` come from the
  final layout extracted again with the technology LEF's via resistance,
  ten times what the layout's stages used. Flat timing with them is within
  0.005 ns of sign-off on 110 worst paths (*BSYNC implementation flow*,
  Timing correlation), where the 1.4 files read up to 0.024 ns more hold
  slack.
* GDS, LEF and netlist: as in 1.4, the GDS but for its dates. The
  constraints written beside the views (``bsync.sdc``, ``bsync_7p04.sdc``)
  name other reference registers for the port budgets, because the new
  parasitics move the registers' clock arrivals.
* The 142 MHz grade is signed off by a configuration of its own with its
  own constraints, ``bsync_7p04.sdc`` as before.

Release 1.5 is a new layout of the same function, with the outline, the
pins and their shapes of 1.4 (``make handoff`` compares the LEF's pins and
fails on a difference). The LEF differs from 1.4.1's in the antenna figures
of 363 of its 367 pins, which follow the new wiring. The supply pins, the
TopMetal1 straps, are where they were. The GDS, netlist, SPEF and timing
views are new, and so is every mask. For the chip:

* Power grid: the rail via stacks under the straps have two rows of cuts on
  Via2 to Via4, so the block's own grid is about a third lower in
  resistance at each stack. The chip's TopMetal2 grid and TopVia2 are as
  before (Power below).
* Timing: the block's worst hold slack at the fast corner is +0.170 ns
  (+0.084 ns in 1.4.1), and setup at the slow corner +0.475 ns at 160 MHz
  and +1.265 ns at 142 MHz. The mean ``clk_core`` insertion is 1.435 ns by
  sign-off (1.441 ns in 1.4.1). The views are timed from the 1.5 layout and
  bound the flat block as in 1.4.1 (Views against the block).
* Parasitics: ``bsync_slow.spef`` and ``bsync_fast.spef`` are the ECO's
  own extraction at the technology LEF's via resistance, which every timing
  repair after the tree now reads.
* Power: 86.9 mW at 160 MHz and 77.3 mW at 142 MHz on the sign-off
  workload, 0.8 and 0.7 mW more than 1.4.1, most of it in 5,337 hold cells.

Release 1.6 is a new layout of the 1.5 function, with the outline, the pins
and their shapes of 1.5 (``make handoff`` compares the LEF's pins with
1.4's and fails on a difference). The LEF's antenna figures follow the new
wiring. The GDS, netlist, SPEF and timing views are new, and so is every
mask. For the chip:

* Power grid: the rail via stacks under the straps have four rows of cuts
  on Via3 and Via4 and two on TopVia1, so a stack is 9 ohm against 12 in
  1.5. The supply pins, the TopMetal1 straps, are where they were, and the
  chip's TopMetal2 grid and TopVia2 are as before.
* Timing: the block's worst hold slack at the fast corner is +0.129 ns in
  both modes (+0.170 ns in 1.5), which the droop estimate needs down to
  0.096 ns, and setup at the slow corner +0.576 ns at 160 MHz and
  +1.366 ns at 142 MHz (+0.475 and +1.265 ns in 1.5). The mean
  ``clk_core`` insertion is 1.437 ns by sign-off. The views are timed from
  the 1.6 layout and bound the flat block as before (Views against the
  block).
* Hold cells: 833 against 5,337 in 1.5; 69,117 cells are placed.
* Power: 86.2 mW at 160 MHz and 76.6 mW at 142 MHz on the sign-off
  workload, 0.7 mW less than 1.5 at each grade.
* Synchronizers: the block gives its synchronizers' failure rate
  (Synchronizer failure rate below).

Release 1.7 keeps the ports, registers, packets, resets and cycle behaviour
of 1.6 at every functional port, at both grades, in a smaller outline. It
is a new layout from new RTL: the frequency estimator restarts on each new
maximum, and registers behind clock gates load without a multiplexer of
their own. For the chip:

* Outline and pins: the die is 1,938.24 x 1,213.38 um (1.6: 1,988.64 x
  1,243.62 um). Every pin keeps its side, order, layer and shape, and each
  group moves along its edge (Outline and pins below). The chip needs the
  new abstract, a new place for the block and new wires to its pins.
* Power grid: 14 TopMetal1 pairs every 141.60 um, with the stacks of 1.6.
* Timing: setup at the slow corner +0.568 ns at 160 MHz and +1.358 ns at
  142 MHz, hold at the fast corner +0.134 ns in both modes, against a droop
  need of 0.106 ns on this layout. The mean ``clk_core`` insertion is
  1.482 ns by the flow's clock report with 0.293 ns of skew. The views are
  timed from the 1.7 layout and bound the flat block as before.
* Power: 86.8 mW at 160 MHz and 77.2 mW at 142 MHz on the sign-off
  workload, 0.6 mW more than 1.6 at each grade.
* Cells: 60,260 placed without decap and fill (69,117 in 1.6), 1,142 of
  them hold cells.
* Scan: the eight chains are cut again by location on the new core, so
  their lengths and last flops differ from 1.6's; ``scan_out`` in ``func``
  follows the new last flops. Chains 0 to 5 hold 890 flops each (928 in
  1.6), chain 6 887 (926) and chain 7, on ``clk_fab``, 823 (823), by the
  scan shift simulation of r135.

Release 1.8 mends four faults of 1.7 in a new layout of the 1.7 outline
and pins. The window after a miss now opens at the sample after the missed
window while a found burst still waits for its load, as the plan requires
(1.7 opened it up to 13 samples late). A reset of one domain alone no
longer cuts a request, a packet decision or an SRAM input between clock
edges (*BSYNC interface*, Resets). For the chip:

* Resets: both clocks must run while either reset is asserted, for at
  least two of their own edges after it falls. A reset reaches the other
  domain's north logic on that domain's second edge, and the logic ahead of
  the SRAMs on ``clk_core``'s second edge; until then the parser may still
  present a request and the egress buffer may still start a packet, each
  performed whole. ``mac_in_ready``, the south port's valid and ready and
  ``mac_out_valid`` still drop at once, and a counter clear is still cut
  within its write cycle. With ``clk_core`` stopped through a core reset
  the logic ahead of the SRAMs is not cleared.
* Ports and pins: unchanged. The LEF's pins and outline are those of 1.7.
* Timing: the core reset reaches ``mac_in_ready`` through a gate, timed
  within one ``clk_core`` period less the port's 5 ns budget. The views
  leave that arc out, since the chip takes the drop as asynchronous, and
  time ``mac_in_ready`` on ``clk_fab`` alone.
* Clock crossings: three single flops sample the other domain's reset (the
  port hold and the two counter clears), and the block's failure rate
  includes them (Synchronizer failure rate).

Views
-----

``make handoff`` writes every view from the final database. Each timing view
comes from a session with that corner alone. The SRAMs' fast view is
characterized at -55 C and the cells' at -40 C, so the fast corner mixes the
two temperatures.

========================  ====================================================  ===================================
file                      contents                                              corner
========================  ====================================================  ===================================
``bsync.lef``             abstract: pins, supply pins, obstructions
``bsync.gds``             final layout, the kit's cells and SRAMs merged in
``bsync.v``               final netlist with scan chains, decap and fill cells
``bsync_slow.lib``        timing view, library ``bsync_slow``                   cells and SRAMs ``slow_1p08V_125C``
``bsync_fast.lib``        timing view, library ``bsync_fast``                   cells ``fast_1p32V_m40C``,
                                                                                SRAMs ``fast_1p32V_m55C``
``bsync_slow.spef``       parasitics, 12% more R and C, kit's via resistance    slow
``bsync_fast.spef``       parasitics, 12% less R and C, kit's via resistance    fast
``bsync.sdc``             functional constraints as the views were timed        slow session
``bsync_7p04.sdc``        the same at the 142 MHz grade (from release 1.4)      slow session
``bsync_timing_7p04_*``   worst setup, hold and loop slack at 7.04 ns           slow, fast
``bsync_loops_*.rpt``     single-cycle loops: slack and worst paths             slow, fast
``bsync_views_*.rpt``     port slacks of each view against the flat block       slow, fast
``bsync_margins_*.rpt``   margin of each port bit that the timing views carry   slow, fast
``bsync_exceptions.rpt``  constraints that the views leave out                  slow, fast
========================  ====================================================  ===================================

The timing views are for the functional mode only. There is no view of the
shift mode and no typical-corner view. From version 1.4.1 on, each timing
view carries clock tree paths at the block's mean clock arrival and margins
that make it read no more port slack than the flat block (Views against the
block below). The views of releases 1.0 to 1.4 carry neither. Version 1.4.1
is the 1.4 layout with these views and with its parasitics extracted again
at the kit's via resistance, with which the views were timed. Version 1.5
is the 1.5 layout, timed with the ECO's own parasitics, which are at the
kit's via resistance. Version 1.6 is the 1.6 layout, timed the same way
with the corners' resistance nominal.

The views' version is that of the release whose checkout wrote them. Those
of release 1.6 were written by ``make handoff`` in its release run (r77)
and are listed with their sizes and SHA-256 in
``runs/handoff_manifest_1_6.csv``, which marks each file as the same as in
1.5 or changed (all 18 changed). Those of release 1.5 were written in its
release run (r51) and are listed in ``runs/handoff_manifest_1_5.csv``,
which marks each file against 1.4.1. Those of release 1.4.1 were written in its release run
(r44) and are listed in ``runs/handoff_manifest_1_4_1.csv``, which marks
each file against 1.4. Those of release 1.4 were written in its release run
(r41) and are listed in ``runs/handoff_manifest_1_4.csv``, those of 1.3 in
``runs/handoff_manifest_1_3.csv``. Those of release 1.2 were written by
``make handoff`` in its release run (r22) and are listed in
``runs/handoff_manifest_1_2.csv``; those of 1.1 and 1.0 are in
``runs/handoff_manifest_1_1.csv`` and ``runs/handoff_manifest.csv``. The
library names (``bsync_slow``, ``bsync_fast``), the cell name ``bsync`` and
the file names are the same in every release, so the 1.2 files replace the
1.1 files one for one; the manifest tells them apart.

Outline and pins
----------------

From release 1.7 the outline is 1,938.24 x 1,213.38 um (r127), the
abstract's ``SIZE``, and the pins lie in the spans of the second table
below. Releases 1.0 to 1.6 had the outline and spans of the first table.

The outline of 1.0 to 1.6 was 1,988.64 x 1,243.62 um (r12), the abstract's ``SIZE``, and
the GDS boundary (``prBoundary``) equals it. The long edges face north and
south. Every signal pin is a 0.20 x 0.72 um shape on the die edge, at
least two tracks from the next pin of its layer: 0.96 um on Metal2 and
Metal4, 0.84 um on Metal3 and Metal5. The pins of each side lie in the span below, counted
from the south-west corner.

=====  ============================================  ==============  ====  ==========================
edge   ports                                         layers          pins  span (um, r12)
=====  ============================================  ==============  ====  ==========================
west   ``dec_valid``, ``dec_i``, ``dec_q``           Metal3, Metal5  21    y 775.3 to 788.8
west   ``clk_core``                                  Metal3          1     y 617.4
west   ``rst_core_n``                                Metal3          1     y 793.8
east   ``fft_*``                                     Metal3, Metal5  62    y 425.0 to 780.4
north  ``mac_*``                                     Metal2, Metal4  68    x 867.8 to 1,162.6
north  ``clk_fab``                                   Metal4          1     x 1,036.8
north  ``rst_fab_n``                                 Metal2          1     x 831.4
south  ``eq_*``                                      Metal2, Metal4  192   x 1,352.6 to 1,531.2
south  ``scan_in``, ``scan_out``, in chain order     Metal2          16    x 721.9 to 736.3
south  ``scan_en``                                   Metal4          1     x 823.7
south  ``test_mode``                                 Metal2          1     x 823.7
=====  ============================================  ==============  ====  ==========================

Release 1.7 keeps every pin's side, its order along the side, its layer and
its shape, and moves each group along its edge to the same share of the
span that the new macro places give it. The chip needs the new abstract and
a new place for the block, and its wires to the block's pins move with
them. Spans of 1.7, counted from the south-west corner:

=====  ============================================  ==============  ====  ==========================
edge   ports                                         layers          pins  span (um, r127)
=====  ============================================  ==============  ====  ==========================
west   ``dec_valid``, ``dec_i``, ``dec_q``           Metal3, Metal5  21    y 745.5 to 758.9
west   ``clk_core``                                  Metal3          1     y 587.6
west   ``rst_core_n``                                Metal3          1     y 764.0
east   ``fft_*``                                     Metal3, Metal5  62    y 417.1 to 772.4
north  ``mac_*``                                     Metal2, Metal4  68    x 817.9 to 1,112.6
north  ``clk_fab``                                   Metal4          1     x 986.9
north  ``rst_fab_n``                                 Metal2          1     x 781.4
south  ``eq_*``                                      Metal2, Metal4  192   x 1,302.2 to 1,480.8
south  ``scan_in``, ``scan_out``, in chain order     Metal2          16    x 672.5 to 686.9
south  ``scan_en``                                   Metal4          1     x 774.2
south  ``test_mode``                                 Metal2          1     x 774.2
=====  ============================================  ==============  ====  ==========================

Each group's move from 1.6 to 1.7:

=====  ====  =====  ======================  ======================  ========
group  pins  edge   1.6 (um)                1.7 (um)                moved
=====  ====  =====  ======================  ======================  ========
west   23    west   y 617.40 to 793.80      y 587.58 to 763.98      -29.82
east   62    east   y 425.04 to 780.36      y 417.06 to 772.38      -7.98
north  70    north  x 831.36 to 1,162.56    x 781.44 to 1,112.64    -49.92
eq     192   south  x 1,352.64 to 1,531.20  x 1,302.24 to 1,480.80  -50.40
test   18    south  x 721.92 to 823.68      x 672.48 to 774.24      -49.44
=====  ====  =====  ======================  ======================  ========

The supply pins are the 14 TopMetal1 VSS-VDD pairs of the grid, every
141.60 um from 13.60 um inside the west edge (1.6: 14 pairs every
145.44 um).

The hand-off check reads the abstract back with the platform's technology
LEF and the kit's cell and SRAM LEFs. Every port of the final netlist is a
pin of it with exactly the DEF's shapes, and the macro name clashes with no
kit cell.

Keep-outs and layers
--------------------

Inside the block, signals and clocks are routed on Metal2 to Metal5. Metal1
carries the rails and the cell pins, Metal5 the supply straps over the
SRAMs, and TopMetal1 the supply straps that are the block's supply pins.
The abstract therefore blocks Metal1 to TopMetal1 over the whole outline,
and the chip routes over the block on TopMetal2 only. The DEF holds no
placement or routing blockage beyond the outline. The chip reaches each pin
from outside the outline on the pin's own layer.

Power
-----

``VDD`` and ``VSS`` are pins on TopMetal1, straps that run north to south
over the whole core. The chip joins them from its TopMetal2 grid, with a
TopVia2 at each crossing of a strap of the same net. The sizes, the currents
and the share of the drop are derived in *BSYNC implementation flow*,
sections Power grid and What the chip must supply.

====================================================  ======================
figure                                                value
====================================================  ======================
TopMetal1 strap width                                 2.2 um
VSS-VDD strap pairs: pitch, gap within a pair         145.44 um, 5.0 um
``VDD`` and ``VSS`` straps                            14 each
current, typical corner, sign-off workload, 160 MHz   72 mA (86.9 mW, 1.5)
current, typical corner, sign-off workload, 142 MHz   64 mA (77.3 mW, 1.5)
current, slow corner, same workload (estimate)        58 mA
static drop inside the block, ``VDD`` / ``VSS``       2.41 / 3.27 mV (r12)
share of the drop kept by the block                   12 mV (1% of 1.2 V)
drop allowed from the supply to the block's pins      24 mV (2%)
TopMetal2 straps of each net over the block, at most  200 um apart
====================================================  ======================

Metal fill and GDS merge
------------------------

The block draws no metal fill. The GDS check finds no fill layer in it. The
chip adds the fill over the block and runs the density rules over it with
the rest of the die. Only the kit's layers are present, and none of
TopMetal2 or TopVia2.

The kit's SRAM layouts give some cell names to different content in
different SRAMs (98 such names in this block, r12, among them the SRAMs'
own ``RSC_IHPSG13_*`` cells). In ``bsync.gds`` every cell named like a kit
cell holds that cell's content, and the block's second versions carry the
suffixes ``$1`` and ``$2``. The chip's GDS merge must keep cells of the same
name apart, or an SRAM of the chip of another size may take this block's
version of a shared name, or the other way round.

Clocks and resets
-----------------

=============  ================  ====================================================
clock          period            use
=============  ================  ====================================================
``clk_core``   6.25 or 7.04 ns   sample path, correlator, SRAMs, chains 0 to 6
``clk_fab``    10 ns             MAC port, chain 7
both           40 ns, shift      scan shift on both clock ports
=============  ================  ====================================================

The two clocks are asynchronous. Only the FIFOs' Gray pointers, the words
they qualify, the synchronized resets and the resets that three single
flops sample cross between them, inside the block. The chip needs no timing
between the two clocks at the block.

Each reset is asserted asynchronously and released on the second rising
edge of its own clock after ``rst_*_n`` rises. It must stay low for three
cycles of the slower clock of the mode: 30 ns in the functional mode and
120 ns in the shift mode (*BSYNC interface*, Resets).

Both clocks must run while either reset is asserted, for at least two of
their own edges after it falls. A reset reaches the other domain's north
logic through a synchronizer on that domain's clock, and the logic ahead of
the SRAMs through two flops on ``clk_core``. With the other clock stopped,
one half of a north FIFO is cleared and the other is not, and the parser
can take stale words after the release.

In the functional mode ``test_mode`` and ``scan_en`` must be held at 0. The
views are written with both held at 0 and have no arc on either pin. With
``test_mode`` at 1 the resets bypass their synchronizers and reach
``eq_wb_ready`` and ``mac_in_ready`` without a clock edge.

Synchronizer failure rate
~~~~~~~~~~~~~~~~~~~~~~~~~

The block's clock crossings are its eight synchronizers (the Gray pointers
of the two north FIFOs, four buses of 5 bits, and the four reset
synchronizers) and three flops that sample the other domain's reset where
a port must act on it at once: the port hold on ``clk_fab`` and the two
counter clears on ``clk_core``. A fourth flop samples the core reset on
``clk_core`` for the SRAM hold. The chip needs no synchronizer of its own
at the block's ports. For its own budget it can take the block as one source of
synchronizer failures with the mean time between failures below, from the
1.8 layout (r146) and the flop constants fitted on the kit's models (*BSYNC
block specification*, Synchronizer failure rate).

=========  ==========  ===========================
corner     clk_core    MTBF of all synchronizers
=========  ==========  ===========================
slow       6.25 ns     4.2e+6 years
slow       7.04 ns     1.9e+7 years
fast       6.25 ns     6.2e+49 years
fast       7.04 ns     6.2e+49 years
=========  ==========  ===========================

At the slow corner and 6.25 ns the SRAM hold's sampler sets most of the
figure, with 3.019 ns to settle before seed bank 2's enable, which the
layout holds to at least 3.0 ns. Every synchronizer and sampler meets the
block's 100,000 years at every corner and grade.

The block's figure is at least 100,000 years, a tenth of a chip budget of
10,000 years (a 0.1% chance of a synchronizer failure in a 10-year life).
The figures hold under these conditions, which the chip must keep:

* ``clk_fab`` at 10 ns and ``clk_core`` at 6.25 or 7.04 ns, as timed.
* At most one word per ``clk_fab`` cycle on the MAC port in each
  direction, which the port's handshake already enforces.
* At most one release a second of each of ``rst_core_n`` and
  ``rst_fab_n``, averaged over the chip's life.

The figures assume the slow corner at 125 C for the whole life. ``make
signoff`` computes them again on its own layout with ``make mtbf``.

Timing
------

Port budgets
~~~~~~~~~~~~

The views are written under the functional constraints, so they assume the
budgets below. Each budget counts from the mean clock arrival at the
block's registers. Every input is driven by an ``sg13g2_buf_4`` and every
output drives 10 fF. The setup uncertainty is 0.21 ns on ``clk_core`` and
0.30 ns on ``clk_fab``, the hold uncertainty 0.05 ns on both, and cell and
net delays are derated by 5% either way.

==================================================  =========  =================  ============
ports                                               clock      input (ns)         output (ns)
==================================================  =========  =================  ============
``dec_valid``, ``dec_i``, ``dec_q``                 clk_core   0.0 to 2.5
``fft_*``                                           clk_core                      0.0 to 2.5
``eq_seed_ready``, ``eq_wb_valid``,                 clk_core   0.0 to 3.2
``eq_wb_addr``, ``eq_wb_data``
``eq_seed_valid``, ``eq_seed_data``,                clk_core                      0.0 to 3.2
``eq_seed_beat``, ``eq_seed_tag``, ``eq_wb_ready``
``mac_in_valid``, ``mac_in_data``,                  clk_fab    0.0 to 5.0
``mac_out_ready``
``mac_in_ready``, ``mac_out_valid``,                clk_fab                       0.0 to 5.0
``mac_out_data``
``scan_in[6:0]``, ``scan_out[6:0]``                 clk_core   0.0 to 1.875 (a)   0.0 to 1.875 (a)
``scan_in[7]``, ``scan_out[7]``                     clk_fab    0.0 to 3.0         0.0 to 3.0
``rst_core_n``, ``rst_fab_n``                       own clock  0.0, with a bound
                                                               of one period
==================================================  =========  =================  ============

(a) 30% of the ``clk_core`` period: 1.875 ns at 6.25 ns and 2.112 ns at
7.04 ns.

Clock insertion
~~~~~~~~~~~~~~~

From version 1.4.1 on, the views carry the block's mean clock arrival at
its registers on ``clk_core`` and ``clk_fab`` as both clock tree paths
(Views against the block). Clock tree synthesis of the chip should take it
as the insertion delay of these pins, so that the block's registers are
clocked with the chip's. The port budgets assume that. The earlier views
carry the earliest and the latest arrival inside the block instead.

==========  ==================  ==================  ==================  ==================
clock       slow (ns, 1.6)      fast (ns, 1.6)      slow (ns, 1.5)      fast (ns, 1.5)
==========  ==================  ==================  ==================  ==================
clk_core    1.31 to 1.56        0.56 to 0.66        1.33 to 1.57        0.55 to 0.65
clk_fab     0.95 to 1.01        0.39 to 0.42        0.95 to 1.01        0.39 to 0.41
==========  ==================  ==================  ==================  ==================

These are the registers' arrivals in the final layouts (``make
clock-report``); those of 1.2 were 0.2 to 0.3 ns later than in 1.1,
because the gated registers sit behind a gate and its subtree, and those
of 1.4 are 0.13 to 0.17 ns earlier than 1.2's. The 1.5 and 1.6 figures
are read at the kit's via resistance, which adds about 0.05 ns at the slow
corner against the 1.4 figures read at the platform's (1.4: 1.27 to
1.52 ns); sign-off gives a mean of 1.437 ns for 1.6, 1.435 ns for 1.5 and
1.441 ns for 1.4. In 1.4 the clock pins of the
SRAM ports that are read arrive 0.5 to 0.6 ns ahead of the registers'
mean. The views carry them.
The 1.0 views gave a minimum period of 6.49 ns on ``clk_core`` and 6.28 ns
on ``clk_fab`` at the slow corner (r12); those of 1.2 were not read for it.

Views against the block
~~~~~~~~~~~~~~~~~~~~~~~

Each view is read back in a wrapper netlist by the layout tool and by
OpenSTA, under the functional constraints of both grades (``func.sdc`` at
6.25 ns and ``func_7p04.sdc`` at 7.04 ns), and its port slacks are set
against those of the flat block with its SPEF under the same constraints.
The flat block's budgets count from the register nearest the mean clock
arrival. The view writer instead gives each clock pin a minimum and a
maximum clock tree path, the earliest and the latest clock arrival inside
the block. For ``clk_core`` at the slow corner these were 0.79 and 1.48 ns
in r41, the earliest set by the SRAM read clocks that run 0.5 ns ahead of
the registers, against a mean of 1.446 ns. A chip with ideal clocks places
the block's registers at the shorter path for a setup capture and a hold
launch, and at the longer one for a setup launch and a hold capture. The
views of releases 1.0 to 1.4 therefore read up to 0.69 ns more slack than
the block, mostly for setup at the inputs and hold at the outputs.

``make handoff`` removes the cause before it adds any margin:

* Both clock tree paths of each clock pin are set to the flat block's mean
  register arrival at that corner, at the rising transition that the clock
  port sees with the budgets' driver. Each table is shifted as a whole, so
  its slope over transition stays as written.
* The views are then read under 16 conditions at each corner: both readers,
  both grades, ideal and propagated clocks, and two drive conditions (the
  budgets' ``sg13g2_buf_4`` and 10 fF, or an ``sg13g2_buf_1`` on every data
  and reset input with 50 fF on every output, the clock ports driven as
  before).
* Each port bit gets its own margin for setup and for hold, the worst view
  minus block over the 16 readings plus 0.01 ns, rounded up to 0.01 ns. A
  setup margin is added to the input's setup constraint or to the output's
  late clock-to-output arc, a hold margin to the input's hold constraint or
  taken from the output's early clock-to-output arc.
* The bounded view is read again under all 16 conditions. ``make handoff``
  fails if any timed bit reads more than 0.01 ns above the block, or a data
  or scan bit more than 0.20 ns below it.

=========  ==========================  ===============  ===============
clock      arrival                     slow (ns)        fast (ns)
=========  ==========================  ===============  ===============
clk_core   mean, as the tree paths     1.486            0.604
clk_core   reference register, early   1.392            0.561
clk_core   reference register, late    1.581            0.646
clk_fab    mean, as the tree paths     0.977            0.400
clk_fab    reference register, early   0.912            0.372
clk_fab    reference register, late    1.042            0.429
=========  ==========================  ===============  ===============

These figures are from the 1.5 layout (r51) with the ECO's parasitics
(Views), and ``make handoff`` writes them again in ``checks/flat_*.clocks``
for each layout. On the 1.4 layout the ``clk_core`` mean was 1.495 and
0.612 ns.

How the chip times the views
^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Before its clock tree is built the chip times the block with ideal clocks.
The view then places the block's registers at the tree-path value above.
Once its tree is built the chip times with propagated clocks, the tree
paths play no part, and the arcs count from the block's clock pin. The
chip's clock tree must balance each of the block's clock pins to the
tree-path value, so that the pin is clocked that much ahead of the chip's
own registers. ``make handoff`` stands in for that tree by keeping the pin at
the clock edge and moving the budgets instead: an input's maximum delay by
the reference register's late arrival and its minimum delay by the early
one, an output's maximum delay back by the early arrival and its minimum
delay back by the late one.

The arcs with their margins hold the block's own clock insertion and its
own on-chip variation, as the flat block is timed with 5% derates on cells
and nets. The chip must not derate them again. It must set the cell delay derate of the
block's instance to 1.0 after reading its constraints, as ``make handoff``
does for the instance ``u_block`` of its wrapper:

.. code-block:: tcl

   set_timing_derate -cell_delay -early 1.0 [get_cells u_block]
   set_timing_derate -cell_delay -late 1.0 [get_cells u_block]

All margins were derived that way. The view writer leaves the derate out of
the clock-to-output arcs, so the output margins carry it. That part was 0.10
to 0.17 ns of the slow outputs' setup margins in a single OpenSTA run with
ideal clocks on r41's layout, which ``make handoff`` does not repeat.

No clock uncertainty is in the arcs, and the chip applies its own once.
``make handoff`` leaves out each ``set_clock_uncertainty`` line in turn and
writes the views again. No data or reset arc changes, and ``make handoff``
fails if one does. Only the clock pins' minimum period holds the block's
setup uncertainty (5.84 ns with it and 5.63 ns without it for ``clk_core``
at the slow corner), because the block's internal paths were closed with
it.

Remaining pessimism
^^^^^^^^^^^^^^^^^^^

The bounded views read no more slack than the block at any of the 720
timed checks of the 365 port bits under any of the 16 conditions, and at
least 0.01 ns less at every data and scan check. The table gives the
lowest difference (view minus block, ns, rounded down) of each port group
with ideal and with propagated clocks. Both grades gave the same figures.

======  ===  ===============  ===============  ===============  ===============
group   dir  slow setup       slow hold        fast setup       fast hold
======  ===  ===============  ===============  ===============  ===============
dec_*   in   -0.06 / -0.09    -0.06 / -0.19    -0.03 / -0.05    -0.03 / -0.09
eq_*    in   -0.06 / -0.09    -0.06 / -0.19    -0.03 / -0.05    -0.03 / -0.09
eq_*    out  -0.07 / -0.19    -0.07 / -0.10    -0.04 / -0.10    -0.04 / -0.06
fft_*   out  -0.07 / -0.19    -0.06 / -0.10    -0.04 / -0.10    -0.04 / -0.06
mac_*   in   -0.06 / -0.05    -0.06 / -0.17    -0.03 / -0.03    -0.03 / -0.08
mac_*   out  -0.07 / -0.17    -0.07 / -0.06    -0.04 / -0.08    -0.04 / -0.04
scan_*  in   -0.06 / -0.09    -0.06 / -0.19    -0.03 / -0.05    -0.03 / -0.09
scan_*  out  -0.07 / -0.19    -0.07 / -0.10    -0.04 / -0.10    -0.04 / -0.06
======  ===  ===============  ===============  ===============  ===============

The pessimism has two causes. With ideal clocks the view places the
registers at the mean arrival, while the flat block launches and captures
its budgets at the reference register's early or late arrival. The two
clock modes therefore read up to 0.17 ns apart, most of all for hold at the
inputs and setup at the outputs, and one set of arcs must bound both. The
rest is the margins' guard and rounding (0.01 to 0.02 ns) and the spread of
the readers and drive conditions. We could not bound both modes within
0.15 ns. The margins take the worst of both, so a chip after its tree sees
up to 0.19 ns of pessimism at the slow corner, and a chip before it up to
0.07 ns. ``bsync_views_*.rpt`` gives the differences for each port group and
``bsync_margins_*.rpt`` the margin of each bit with the reading that set it.
``make test-handoff-checks`` sees the bound refuse the slow view as written,
with its margins added twice, and with the setup constraint of
``dec_valid`` 0.05 ns lower.

======  ======  ===============================  ===============================
corner  check   before, r41 (1.4 views)          after, r41's layout (1.4.1 views)
======  ======  ===============================  ===============================
slow    setup   +0.06 to +0.69 ns                -0.19 to -0.01 ns
slow    hold    +0.03 to +0.65 ns                -0.19 to -0.01 ns
fast    setup   +0.03 to +0.28 ns                -0.10 to -0.01 ns
fast    hold    +0.03 to +0.26 ns                -0.09 to -0.01 ns
======  ======  ===============================  ===============================

Both columns cover the ``dec_*``, ``eq_*``, ``fft_*``, ``mac_*`` and ``scan_*``
bits and both readers, rounded outward to 0.01 ns. The before column is the
1.4 views read with ideal clocks under ``func.sdc``, its derates on every
cell (r41). In 1.0 (r12) they
were at most +0.21 ns, and in 1.2 at most +0.39 ns. The after column covers
all 16 conditions. A chip that still uses the views of 1.0 to 1.4 should
keep the before figures as margin at the ports.

The bound has limits that the chip must respect:

* The clock ports must be driven at least as strongly as the budgets assume.
  With an ``sg13g2_buf_1`` on ``clk_core`` and ``clk_fab`` as well, the
  1.7 views read more than the block. With ideal clocks that is up to
  0.068 ns at a data port (hold of the ``mac_*`` and ``scan_*`` inputs,
  OpenSTA) and 0.131 ns at the reset ports at the slow corner, and up to
  0.017 and 0.046 ns at the fast corner. With propagated clocks it is up to
  0.098 ns at the slow corner (setup of the ``mac_*`` inputs) and 0.029 ns
  at the fast one, where the budgets still move by the arrivals of the
  strong driver. These come from a single run under ``func.sdc`` on r128's
  views (r132), with copies of the hand-off scripts that also drive the
  clock ports weakly, which ``make handoff`` does not repeat. The 1.6 views
  read up to 0.062, 0.137, 0.014, 0.036, 0.107 and 0.026 ns in the same
  cases (r78), the 1.4.1 views 0.063, 0.149, 0.017, 0.044, 0.113 and
  0.027 ns.
* The reset ports are held to the bound as well, but their arcs are
  recovery checks against the clock while the block bounds them by one
  period from the pin (next section). Their margins are 2.95 ns on
  ``rst_core_n`` and 1.88 ns on ``rst_fab_n`` at the slow corner, so after
  the chip's tree the views read 1.0 to 1.6 ns below the block there. The
  chip must still bound its reset nets itself.

Constraints the views leave out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make handoff`` writes each view again with one exception, case analysis
or clock uncertainty of the functional constraints left out, and times the
flat block at every port bit without it. A line whose absence leaves the
view as written (before its margins) unchanged is not in the view. Where
the block's port slacks still change, a port arc lacks that constraint,
except for the clock uncertainty, which the chip applies itself.
``bsync_exceptions.rpt`` holds the run. Both corners gave the same answer.

===================================================  ===========  =============================
constraint                                           in the view  port arcs affected
===================================================  ===========  =============================
``set_case_analysis 0`` on ``scan_en`` and           yes          none
``test_mode``
``set_max_delay`` of one period from ``rst_core_n``  no           ``rst_core_n``, ``rst_fab_n``
and from ``rst_fab_n``, clock latency ignored
``set_false_path -hold`` from ``rst_core_n`` and     yes          none
from ``rst_fab_n``
``set_max_delay`` of one ``clk_core`` period         no           none
between the clocks, both ways
``set_false_path -hold`` between the clocks          no           none
``set_clock_uncertainty``, setup and hold, both      no           none
clocks (in the clock pins' minimum period only)
``set_case_analysis 1`` of the shift mode            no view      none
===================================================  ===========  =============================

The crossing exceptions are left out, as the view writer warns for
``-through`` and ``-to`` exceptions, but no port path crosses the clocks.
The reset bounds are left out as well, although they name only a start
point. Their arcs in the views are the recovery checks at the first stages
of the reset synchronizers, timed against the clock. In the block the bound
also ends on the inputs of the test-mode bypass multiplexers, which
``test_mode`` at 0 cuts off. The block meets the bound with 3.40 ns to spare
on ``rst_core_n`` and 8.04 ns on ``rst_fab_n`` at the slow corner (r41), and
the views as written read 2.84 and 1.83 ns more. The margins of the reset
ports take that out of the views, but their arcs are still recovery checks
against the clock. The chip must bound its own reset nets to these pins and
must not take the views' reset arcs for the block's bound.

Test
----

Scan flops, clock gates and chain order are in the final netlist. In the
shift mode ``scan_en`` and ``test_mode`` are at 1 and both clock ports
carry the 25 MHz shift clock. Each chain starts at ``scan_in[n]`` and ends
at ``scan_out[n]``, on the south edge in chain order. The chains are cut
from west to east by the clock that reaches their flops.

=====  ==========  =====
chain  clock       flops
=====  ==========  =====
0      clk_core    928
1      clk_core    928
2      clk_core    928
3      clk_core    928
4      clk_core    928
5      clk_core    928
6      clk_core    924
7      clk_fab     823
=====  ==========  =====

The lengths are those of the scan stitch of release 1.2, 7,315 flops in
all; the 59 spare flops are on no chain. In release 1.3 the two spare flops
that hold the counters' clear strobes join chain 3, which then holds 930
flops (7,317 in all), and 57 spare flops stay off the chains. ``make scan-shift`` traces each
chain in the final netlist from ``scan_in[n]`` to ``scan_out[n]`` through
the scan flops' ``SCD`` inputs and ``Q`` outputs and the buffers between
them. A load of all chains takes 928 shift cycles, 37.1 us at 25 MHz. Every
clock gate opens while ``scan_en`` is high, so every gated register shifts.

In the shift mode the scan ports have 12 ns of the 40 ns period on each
side, with a minimum of 0 ns.

Spare cells
-----------

The block carries 675 spare cells for a later metal-only change. They stand
in 44 islands of 15 cells, and the 15 islands at the units most likely to
change carry a second flop (``flop2``). They take about 8,700 um2, 0.9% of
the cell area. The
islands were added ahead of detailed placement and legalized with the logic,
so the clock tree, decap and fill were built around them. Each island holds
the cells below.

========================  ===================================  =====  =============================
kind                      cell                                 count  inputs
========================  ===================================  =====  =============================
``flop`` (``flop2``)      ``sg13g2_sdfrbpq_1``                 1 (2)  ``CLK`` on a clock leaf,
                                                                      the others low
``inv1a``, ``inv1b``      ``sg13g2_inv_1``                     2      high
``inv4``                  ``sg13g2_inv_4``                     1      high
``nand2a``, ``nand2b``    ``sg13g2_nand2_1``                   2      high
``nor2a``, ``nor2b``      ``sg13g2_nor2_1``                    2      low
``ao21``                  ``sg13g2_a21oi_1``                   1      high
``oa21``                  ``sg13g2_o21ai_1``                   1      high
``xnor2``                 ``sg13g2_xnor2_1``                   1      low
``mux2``                  ``sg13g2_mux2_1``                    1      low
``buf4``                  ``sg13g2_buf_4``                     1      low
``tiehi``, ``tielo``      ``sg13g2_tiehi``, ``sg13g2_tielo``   2
========================  ===================================  =====  =============================

Every output is open. The island's ``tiehi`` drives 13 inputs on the net
``spare_<island>_hi`` and its ``tielo`` 14 inputs on ``spare_<island>_lo``.
The spare flops are held in reset and are on no scan chain. Its clock pin is on
a leaf of the clock that reaches the nearest functional flop, so 41 spare
flops are clocked by ``clk_core`` and 3 by ``clk_fab``. A leaf net carries
up to 8 sinks, the kit's fanout limit, and some leaves are full. A flop
joined to a leaf in metal could need a new clock buffer and would be off
the tree's balance, so the spare flop has its own balanced place instead.
The spare cells are in the hand-off netlist and GDS and have no path to a
port.

Count and placement
~~~~~~~~~~~~~~~~~~~

The layout of the commit before the spares had 65,532 placed cells
without decap and fill, by sign-off's count. One percent of that is 655 cells, or 44 islands
of 15, and the second flop at the unit islands lets a 16-bit register such
as the 1.1 counter take a flop, an XNOR and a carry gate from each of 15
islands near its unit, plus one more.

* 15 islands serve the units most likely to change. Five stand around the
  centroid of the flops of each of ``u_cfg_regs``, ``u_report`` and
  ``u_burst_ctrl``, one at the centroid and four 60 um east, north, west
  and south of it. These units hold 1,167 of the 7,311 flops and get a
  third of the islands.
* The other 29 stand on a grid of 10 columns and 6 rows over the core, at
  least 60 um from a unit island. No island point lies within 60 um of an
  SRAM (its 40 um halo and 20 um more) or in the channel between two SRAMs
  that face each other, where their pin registers sit.

The legalized cells of one island lie within 42 x 23 um. The island points
and the settings behind them are printed by the detailed placement step
and kept in ``flow/settings.mk``.

Finding them
~~~~~~~~~~~~

Every spare cell is named ``spare_<island>_<kind>``. The islands are
``cfg0`` to ``cfg4``, ``report0`` to ``report4``, ``burst0`` to ``burst4``
(index 0 at the centroid) and ``g00`` to ``g28``, numbered row by row from
the south-west. ``make spares`` writes ``build/flow/reports/spares.csv``
from the final DEF, one line per cell.

==========  ======================================================
column      contents
==========  ======================================================
``name``    instance name
``cell``    kit cell
``x``       origin in um
``y``       origin in um
``island``  island name
``state``   ``free`` with the output open, ``used`` once it drives a net
==========  ======================================================

The same script fails when an island lacks one of its cells, when a cell
has another master, or when an input of a free cell is not on its island's
tie net (the flop's clock aside). ``make spares`` then runs it on a copy of
the DEF with one spare cell removed and one input untied, which must fail.

Using them in a metal-only change
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A change takes the nearest free island cells of the kinds it needs from
``spares.csv``. In the metal and via layers, an input is cut from its tie
net and joined to the new logic, and the open output is joined to its
loads. No cell moves, so the base layers stay as they are. A spare flop
needs its data and reset inputs rewired (``RESET_B`` to the reset of its
clock's domain). To join a scan chain, its ``SCD`` takes the previous link,
its ``SCE`` goes to ``scan_en`` and its ``Q`` feeds the next flop's
``SCD``. Left off the chains, its ``SCE`` stays low and scan does not test
it. A tie cell may be left with no load, and the unused cells of the island
keep their ties. After the change ``make spares`` lists the cells it took
as ``used`` and still checks the free ones.

The flow marks every spare cell but the flop and both tie nets
``dont_touch``, so no repair resizes, buffers or removes them. The
detailed placement check and the scan shift test leave the idle spare flops
out of the chain count, and fail if one of them sits on a chain. The scan
shift test counts a spare flop whose ``SCE`` has left its tie as a scan
flop, which must then be on a chain.

Cells used by release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3 takes 82 of the 675 spare cells, in nine islands, and leaves
the other 35 islands as they were. ``runs/spares_used_1_3.csv`` keeps the
list of cells in use from the release run (r27), with each cell's role and
its distance from the cells it joins. In a checkout of ``c4dad5e``, ``make
spares-eco`` lists each cell with its state, its role and its nets in
``build/eco/flow/reports/spares.csv``.

======  ====  ====  ===============================================================
island  used  left  what the change took
======  ====  ====  ===============================================================
cfg1    13    3     the REPORT_DROPS strobe flop and its root buffer, its decode,
                    the error report's gates, masks of REPORT_DROPS
cfg4    12    4     the MISSED_BURSTS strobe flop and its root buffer, its decode,
                    both clock gate enables, masks of REPORT_DROPS
cfg0    11    5     masks of MISSED_BURSTS and the island's strobe buffers
cfg3    11    5     masks of MISSED_BURSTS and the island's strobe buffers
cfg2    10    6     masks of REPORT_DROPS and the island's strobe buffers
g18     11    4     masks of MISSED_BURSTS and the island's strobe buffers
burst4  7     9     masks of REPORT_DROPS and the island's strobe buffers
burst3  5     11    masks of REPORT_DROPS and the island's strobe buffers
burst0  2     14    one mask of MISSED_BURSTS and its strobe buffer
======  ====  ====  ===============================================================

The left column counts the island's tie cells too. The report islands, the
other three burst islands and 28 of the 29 grid islands are untouched.
