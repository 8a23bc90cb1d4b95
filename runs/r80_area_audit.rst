r80 to r84: area audit of release 1.6
=====================================

Release 1.6 (``bb47ae2``) synthesizes to 58,087 instances: 841,850 um2 of
standard cells and 440,976 um2 of SRAM macros. Before any RTL change of 1.7
we measured where that area sits. r80 is ``make area-audit`` on the
synthesized netlist of 1.6, made by the committed synthesis script with its
settings (medium effort, 0.4 ns synthesis margin) from RTL that is
byte-equal to ``bb47ae2``'s. r81 to r84 are synthesis trials of the same
RTL, each in a folder of its own, that size the candidates of the plan.

Method
------

``scripts/area_audit.py`` reads the flat netlist and the cell report.

* Registers keep their RTL names, so each flop belongs to its unit and its
  register group by name. The words of the two FIFOs count as FIFO storage.
* A gate is shared equally among the register groups, macro inputs and
  clock gate enables that it reaches before the next register. Its kind is
  that of the register group it feeds: sums, products, squares, compares and
  CORDIC iterations count as adders and multipliers, everything else as
  multiplexers and control. Gates whose every source is a FIFO's storage or
  pointers (the read multiplexer) count as that FIFO's storage.
* Scan is not in the synthesized netlist. The last column is the area that
  the scan swap adds to each unit (``sdfrbpq`` in place of ``dfrbpq``,
  14.5 um2 a flop), for comparison only.

The table adds up to the netlist's area; 87 um2 of gates reach no register
(scan outputs tied off). ``make test-area-audit`` sees the audit stop on a
cell report that lacks a cell of the netlist.

By unit and kind (um2)
----------------------

=================  =========  =======  ===========  ========  ======  =======  =======
unit               registers  FIFO     adders and   muxes,    clock   total    scan at
                              storage  multipliers  control   gates            the swap
=================  =========  =======  ===========  ========  ======  =======  =======
``mfilt``          65,596     0        65,208       6,599     79      137,482  19,617
``detect``         22,738     0        99,102       0         0       121,841  7,308
``corr``           34,742     0        80,310       658       0       115,709  10,690
``derot``          30,389     0        63,074       468       0       93,931   9,065
``burst_ctrl``     28,932     0        8,247        16,397    4,649   58,225   8,862
``cfo_est``        17,204     0        38,704       0         308     56,216   5,131
egress FIFO        2,449      46,711   0            547       882     50,590   8,390
``seeds``          36,987     0        0            12,510    343     49,840   10,959
ingress FIFO       2,453      43,309   0            537       902     47,201   8,404
``report``         21,072     0        1,602        9,308     810     32,793   6,271
``mac_if``         16,119     0        0            11,330    766     28,215   4,783
``nco``            14,649     0        6,124        6,258     307     27,338   4,347
``cfg_regs``       7,450      0        0            5,314     302     13,066   2,584
``ctx``            3,380      0        0            1,422     48      4,850    1,002
``sample_in``      2,725      0        658          674       0       4,058    922
reset syncs, top   394        0        0            102       0       496      123
total              307,281    90,020   363,030      72,124    9,395   841,850  108,458
=================  =========  =======  ===========  ========  ======  =======  =======

The sample path (``mfilt``, ``detect``, ``corr``, ``derot``) holds 56% of
the area, and its arithmetic alone 36%. The largest groups are the
detector's threshold product (``prod_hi_q`` and ``prod_lo_q``, 50,519 um2)
and its two squares of P (39,717 um2), the metric of the matched filter
(13,444 um2), the seed output beat and its skid copy (16,795 um2), the
context write data (8,435 um2) and the four report entries (27,519 um2).
The full list by register group is ``groups.csv`` of the audit.

Findings
--------

* **Enables behind clock gates.** 2,976 registers sit behind an
  instantiated clock gate and still keep a load enable of their own, which
  synthesis builds as a multiplexer in front of each flop: burst control
  542, each FIFO 528, the report queue 416, ``mac_if`` 306, ``nco`` 246,
  ``seeds`` 144, ``cfg_regs`` 143, ``mfilt`` 123. Where the gate opens
  exactly when the register loads, the multiplexer holds no function. r84
  dropped the enable of the FIFO words and the report entries alone:
  27,298 um2 less (FIFOs 22,154, report 4,096), the rest of the block
  within 2,000 um2 either way.
* **Frequency estimator.** Six pipelined CORDIC stages, 351 registers and
  38,704 um2 of adders, so that every maximum gets an estimate. Only the
  latest maximum's estimate is ever used.
* **FIFO storage.** 90,020 um2 for the two 16-word FIFOs, of which about
  51,800 um2 are the word flops and the rest their write multiplexers and
  read side.
* **Synthesis settings.** r81 (synthesis margin 0.0 ns) gave 830,812 um2,
  11,038 um2 less, all of it in the deep datapath units (``detect`` 3,468,
  ``corr`` 2,435, ``derot`` 1,395, ``cfo_est`` 1,345, ``burst_ctrl`` 1,238,
  ``mfilt`` 1,019); the north units and ``seeds`` moved by under 250 um2.
  The units that are not timing-critical therefore gain nothing from a
  looser setting. r82 (margin 0.2 ns) gave 834,745 um2 and r83 (high
  effort, margin 0.4 ns) 834,592 um2.
* **Constant and equal registers.** The register policy keeps them; the
  netlist has 20 flops with a constant input and 64 that repeat another
  flop's input (20 of them the deliberate copy of the DL2 word for the east
  path).

=====  ===============================  ===========  =============================
run    synthesis                        cells um2    timing estimate (FLOW-040)
=====  ===============================  ===========  =============================
r80    1.6 as committed                 841,850      missed by 0.03 ns (DL2 read)
r81    margin 0.0 ns                    830,812      met, 0.09 ns to spare
r82    margin 0.2 ns                    834,745      met, 0.02 ns to spare
r83    high effort                      834,592      missed by 0.03 ns (DL2 read)
r84    no enable on FIFO words, report  814,552      missed by 0.03 ns (DL2 read)
=====  ===============================  ===========  =============================

The DL2 read path sets the estimate in every run: it is the SRAM read
floor, which the layout meets with the early SRAM clocks. What was not
measured: area after the scan swap and placement (buffers, hold cells and
spares come later), and the trials' timing after layout.
