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
pin placement       ``flow/pins.tcl``          ``3_pins.odb``
scan flop swap      ``flow/scan_swap.tcl``     ``4_scan_swap.odb``
power grid          ``flow/power.tcl``         ``5_power.odb``
global placement    ``flow/global_place.tcl``  ``6_global_place.odb``, ``.def``
scan stitch         ``flow/scan_stitch.tcl``   ``7_scan_stitch.odb``, ``.def``, ``.v``
detailed placement  ``flow/detail_place.tcl``  ``8_detail_place.odb``, ``.def``, ``.v``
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
the worst hold slack, WNS on each clock,
the worst slack from each single-cycle loop register back to itself
(``u_nco.phase_q``, ``u_corr.sum_p_re_q``, ``u_corr.sum_p_im_q``,
``u_corr.sum_r1_q``, ``u_corr.sum_r2_q``) and the utilization.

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
* ``make handoff`` writes the views for the chip into ``build/flow/handoff/``.
* ``make checks`` runs the final checks and the floorplan check on the final
  DEF, ``make layout-picture`` draws ``runs/bsync_layout.png``.
* ``make signoff`` builds everything to GDS and the views, runs the whole
  sign-off, and then the final checks, the test of the final checks, the scan
  shift through every chain of the final netlist and the four-state reset
  check.
* ``make test-ci-checks`` and ``make test-final-checks`` feed the CI checks
  and the final checks a broken input (constraints without the east output
  delays and with an unknown port, a utilization bound of 10%) and pass only
  when the check fails with its own message. CI runs the first, ``make
  signoff`` the second.

Outline
-------

The core holds the standard cells and the macros at 54% and keeps 1.6:1 with
the long edges north and south. The floorplan step prints the arithmetic. For
the netlist of r08:

* cells 813,321 um2 plus macros 440,976 um2 give 1,254,298 um2;
* at 54% the core needs 2,322,773 um2, which at 1.6:1 is 1,927.8 um wide;
* margins of 30.72 um (64 tracks) across and 15.12 um (36 tracks) up, with
  the die at 1.6:1 and the core on whole sites (0.48 um) and rows (3.78 um),
  give a core of 1,928.16 x 1,213.38 um, 53.6% full, in a die of 1,989.60 x
  1,243.62 um.

The east and west margins are twice the north and south ones. DL1 and DL2
stand on the west edge of the core and the seed banks on the east, and
north-south wires past them can only use the margin. At 32 tracks the margin
beside DL2 overflowed in global routing by one track over 140 um, with the
sample registers' nets to the delay lines.

The north edge must hold DL1 (702.83 um), the context SRAM (784.48 um) and
the MAC channel between them, which is two halos and at least 100 um of rows
for the ``clk_fab`` logic. A core narrower than 1,667.3 um is widened to that,
and the floorplan check then fails on utilization.

Macros
------

Every SRAM has its pins on its lower edge, so R0 (N) faces them south and MX
(FS) faces them north. Corners are placed on whole tracks, the macros are
fixed, and the rows within the 40 um halo of each macro are cut.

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
* The seed columns stand 200 um apart. That leaves 120 um of rows between
  the halos for the south port's registers, and room on the edge for its
  192 pins, which take 92 um on two layers at 0.96 um.
* The lower seed row sits on the south edge of the core and the east column
  on its east edge.

Pins
----

Pins are two tracks apart on each layer: 0.96 um on Metal2 and Metal4, which
run north-south, and 0.84 um on Metal3 and Metal5, which run east-west.

=====  ========================================  ================================
side   ports                                     region
=====  ========================================  ================================
west   ``dec_*``, ``clk_core``, ``rst_core_n``   from 60 um up to 40 um under DL2
east   ``fft_*``                                 between the upper seed row and
                                                 the context SRAM, halos kept
north  ``mac_*``, ``clk_fab``, ``rst_fab_n``     between DL1 and the context SRAM
south  ``eq_*``                                  between the seed columns
south  ``scan_*``, ``test_mode``                 west of the seed banks, chain
                                                 ports in chain order
=====  ========================================  ================================

Power grid
----------

* Metal1 rails, 0.44 um, on every row.
* TopMetal1 straps, 2.2 um, every 75.6 um, joined to the rails by via
  stacks. They are the block's supply pins. TopMetal2 is left to the chip.
* There are no Metal5 straps over the cells. Metal5 runs east-west like the
  rails, and a strap joined to the rail under it gets a via array along its
  whole length on Metal2 to Metal4, which no north-south wire can cross. With
  straps every 90.72 um global routing overflowed on 14,000 gcell edges.
  Between the TopMetal1 straps a rail segment of 75.6 um carries about 10 uA,
  which drops well under a millivolt.
* Over each SRAM, Metal5 straps of 2.0 um every 15 um cross its Metal4
  supply pins (``VDD!``, ``VDDARRAY!`` and ``VSS!``). The context SRAM's
  ``VDDARRAY!`` pins are only 19 um tall, which sets the pitch.

The power step fails unless every shape of ``VDD`` and ``VSS`` is connected.

Placement
---------

Global placement is timing-driven and routability-driven at a target density
of 0.60. Signals may use Metal2 to Metal5. The router's capacity is reduced
by 0.65 on Metal2, 0.5 on Metal3 and 0.15 above, because a crowded Metal2
slows detailed routing on this kit. Detailed placement adds a buffer at each
data port and repairs slew, capacitance and fan-out, which also builds the
``scan_en`` tree. No timing repair runs before the clock tree.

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
  it, to keep the chain wire off the functional net (``runs/r03_scan_hops.rst``).

Clock tree
----------

The tree is built for ``clk_core`` and ``clk_fab`` from the placed design,
and from then on every step times both corners: the slow one (1.08 V,
125 C) for setup and both for hold. The SRAMs take their slow view and their
fast view (1.32 V, -55 C).

* Leaf clusters hold at most 8 sinks within 60 um, because the Liberty
  fanout limit of 8 holds on clock nets too. The tree is built from
  ``sg13g2_buf_2`` to ``sg13g2_buf_16``.
* Skew is bounded to 0.15 ns, so that the tree spends no skew on timing. Port
  registers must stay within 0.3 ns of the mean arrival (2% of 7.04 ns is
  less), and the bound leaves half of that for routing.
* No buffer distance is set. At 200 um the ``clk_core`` tree had 24 levels
  and 2.9 ns of insertion delay at the slow corner, against 9 levels and
  1.5 ns without one. On a tree that deep the 5% derates on the parts that
  launch and capture do not share cost about 0.3 ns of setup.
* The SRAM clock pins sit on the register tree: their arrival lies within
  50 ps of the registers' mean, so they are not taken off and hung on later.
* ``scan_en`` gets its buffer tree from the repair of slew, capacitance and
  fanout in detailed placement, with at most 8 loads on each net.

Once the tree is built, ``::clock_tree_built`` is set and the SDC is read
again, so the port budgets count from the tree's mean arrival. Timing is
then repaired: limits, setup with 0.05 ns in hand and hold with 0.1 ns, which
the SRAM data and address pins need at the fast corner. Hold cells are weak
and are at times placed on the far side of an SRAM, so limits and setup are
repaired once more after hold, without taking hold cells out.

Routing
-------

* Signals and clocks are routed on Metal2 to Metal5. Metal1 carries the rails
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
* Fill cells (``sg13g2_fill_1`` to ``_8``) are placed before detailed
  routing. There are no decap cells, which break M1.b on this kit.

The extraction rules hold one nominal model. The slow corner takes every
resistance and capacitance 12% higher and the fast one 12% lower, the spread
that sign-off takes for its extraction corners.

ECO
---

The ECO step reads the routed database with the SPEF of both corners. Where
setup or hold slack is below 0, or a limit is broken, it removes the fill,
opens an incremental global route and repairs:

* a net over its slew or capacitance limit gets an ``sg13g2_buf_8`` behind
  its driver. A full repair of limits on the routed block also buffered nets
  that met them, and added 1.2 ns to the reset tree;
* then setup, hold and setup again, each only if it still misses.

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

==================================  ==============================================
file                                contents
==================================  ==============================================
``bsync.gds``                       the final layout
``bsync.lef``                       abstract, every used layer blocked
``bsync_slow.lib``, ``_fast.lib``   timing views, each from a session of its own
``bsync.v``                         final netlist
``bsync_slow.spef``, ``_fast.spef`` parasitics of both corners
``bsync.sdc``                       the constraints as timed for the views
==================================  ==============================================

The views are timed without the ``set_driving_cell`` lines, whose cell would
otherwise count into every arc. With both corners loaded, the fast view
would take the slow clock-to-output.

Final checks
------------

``make checks`` times the final layout at each corner in a session of its
own, the typical corner with the nominal parasitics, and fails on any miss:

* for each clock the registers' insertion delay (midway between early and
  late arrival), its spread, and each SRAM clock pin against the mean;
* port registers within 0.3 ns of the mean arrival;
* clock pin slew under 150 ps at the typical corner;
* at most 8 loads on each clock net and on each net of the ``scan_en`` tree;
* at the slow corner, the slack of each single-cycle loop and a utilization
  of at most 70%.
