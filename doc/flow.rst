BSYNC implementation flow
=========================

The block goes from RTL to a placed layout in nine steps, each a script that
reads the checkpoint of the step before and writes its own. Make drives them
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
==================  =========================  ========================================

Settings are kept by step in ``flow/settings.mk``. Every step times the
design at the slow corner (1.08 V, 125 C) under ``constraints/func.sdc`` and
writes one line to ``reports/STEP.summary``: WNS and TNS, WNS on each clock,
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
* ``make eqcheck`` proves the scan-stitched netlist equal to the RTL, with
  ``scan_en`` and ``test_mode`` held at 0 and ``scan_out`` taken off.
* ``make test-flow`` runs the tests of the floorplan check, ``make picture``
  draws the placed layout into ``runs/bsync_placed.png``.

Outline
-------

The core holds the standard cells and the macros at 54% and keeps 1.6:1 with
the long edges north and south. The floorplan step prints the arithmetic. For
the netlist of r04:

* cells 866,634 um2 plus macros 440,976 um2 give 1,307,610 um2;
* at 54% the core needs 2,421,500 um2, which at 1.6:1 is 1,968.3 um wide;
* on whole sites (0.48 um) and rows (3.78 um) the core is 1,968.48 x
  1,220.94 um, 54.4% full;
* margins of 15.36 um (32 tracks) across and 15.12 um (36 tracks) up give a
  die of 1,999.20 x 1,251.18 um (1.598:1).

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
* Metal5 straps, 2.2 um, every 90.72 um (24 rows). Metal5 and Metal1
  both run east-west, so each strap lies over a rail of its own net. A strap
  of the other net would cut the rails' vias to TopMetal1.
* TopMetal1 straps, 2.2 um, every 75.6 um, joined to both. They are the
  block's supply pins. TopMetal2 is left to the chip.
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
