r25 to r27: release 1.3
========================

Release 1.3 is commit ``c4dad5e``. A clean clone of it, beside the locked
files so that the lock check ran, ran ``make signoff SIGNOFF_ARGS=--release``
on 2026-12-25 (r27, 94 min 22 s, sign-off with 8 jobs and the flow with 8
threads). It built the 1.2 layout from synthesis to GDS, found its hand-off
equal to ``runs/handoff_manifest_1_2.csv`` (every file byte for byte, the
GDS but for its time stamps), signed it off and ran the 1.2 project checks.
It then ran the ECO stage on that layout, signed off the ECO configuration
and ran the project checks on the 1.3 layout.

r25 was the first try, on a clean clone of ``a4b2d76``. Its 1.2 part passed,
and the machine was shut down during the ECO configuration's sign-off, so
it has no verdict and its log went with the machine. r26 ran ``make
signoff`` without ``--release`` in the working tree on the new machine, at
``9fcbd67`` with the path check of ``fdbb4cd`` and the bench patch of
``c4dad5e`` taken in before its ECO part (112 min 33 s, beside r27 for most
of it). Both configurations gave ``SIGNOFF PASS`` and every project check
passed. r26 and r27 built the same layouts: the 1.3 hand-off files of r26
equal r27's byte for byte but for the GDS, and every sign-off figure below
is the same in both and in r24, the record run.

Verdicts
--------

1.2, the base layout::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  drc          3 of 3 items passed, 592 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 775 s
    PASS  rtl          7 of 7 items passed, 1018 s
            note: not a full proof: 450 of 23818 compare points rest on 20000 random cycles
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

1.3, the ECO configuration::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  bench        16 of 16 items passed, 284 s
    PASS  frozen       11 of 11 items passed, 314 s
    PASS  gatesim      24 of 24 items passed, 727 s
    PASS  mutants      2 of 2 items passed, 898 s
            note: survivor 15 (all): ... u_seeds.u_wb_skid_gate.u_icg
            note: survivor 18 (all): ... u_mac_if.u_egress_buffer.out_valid
            note: survivor 90 (control): ... u_report.head_q is never reset
    PASS  rtl          7 of 7 items passed, 1192 s
            note: not a full proof: 447 of 23824 compare points rest on 20000 random cycles
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync-eco: 31 passed; not applicable: rebuilt, levels, faults

The frozen check found 0 changes in each of its eleven items: base layers,
pins, pin order, outline, clock tree, and the layers Via4, Metal5, TopVia1,
TopMetal1, TopVia2 and TopMetal2 against the 1.2 final DEF. The goals read
cells added, removed, moved and resized at 0 each, 177 nets rerouted (at
most 200), 76.545 mW (at most 84.6) and the die at 2.4731e+06 um2. Nothing
is pending in either configuration. The survivors are those of 1.2.

The project's checks on the 1.3 layout::

    final_checks: loop nco_phase worst slack 0.663 ns
    check_floorplan: 125 passed, 0 failed
    test-final-checks: PASS, a bound that the layout breaks failed as it must
    scan_shift: ... 7317 scan flops (2 of them spare flops in use) and 57 idle spare flops,
        chains [928, 928, 928, 930, 928, 928, 924, 823]
    scan_shift: PASS, the cut copy failed on chain 3 as it must (93 s)
    3 passed, 0 failed                                             (xcheck)
    gds_layer_compare: ... 36 layers, 6 differ
    gds_layer_compare: PASS, no held or base layer differs
    list_spares: 44 islands, 675 cells, 82 used, 0 failures
    clock_compare: 7392 clock pins, largest shift +9.12 ps (u_cfg_regs.cfg_rdata[3]..., slow), 0 past 15.0 ps
    eco_paths: PASS, 0 of 8 figures missing or under +0.000 ns
    antenna_markers: PASS 0 markers over 31 rule categories in build/eco/antenna/final.lyrdb
    eco-equiv: equivalent, register by register (the checker's verdict)
    test-eco-equiv: PASS, the crossed counter bit failed as it must
    lef_pins: 367 pins, 0 differ in name, direction, use, shape or outline, 0 differ in antenna figures only
    test-handoff-checks: PASS, every read-back refused its broken input
    droop: PASS 47.2 mV in c04r05 against its bound of 81.3 mV (34.0 mV to spare)
    test-droop: PASS, all three bad inputs failed as they must
    north seed 1 : 11054 passed, 0 failed                          (eco-unit, seeds 2 and 3 alike)
    survivors: PASS, the bench fails on every mutant

On the broken netlist of ``test-eco-equiv`` the checker's verdict is
inconclusive, since registers remain that no name pairs, and it
names the data of ``u_report.missed_bursts[6]`` as different, which the
test requires. The 1.2 part's checks passed as in r22: final and floorplan
checks, scan shift, xcheck, ten proofs, ``equiv-release`` and its test,
spare cells (0 used), the north unit bench and survivors, droop (47.2 of
81.3 mV) and the stricter antenna deck (0 markers).

Before and after
----------------

1.2 is r27's base layout, equal to r22's. The loops come from the final
checks, at the slow corner. The droop is ``make droop`` on each
configuration's own sign-off run, with every gate open.

==================================  =======================  =======================
figure                              1.2 (r27, as r22)        1.3 (r27)
==================================  =======================  =======================
setup, func, slow / typ / fast      +0.443 / +2.024          +0.443 / +2.024
                                    / +2.615 ns              / +2.615 ns
hold, func, slow / typ / fast       +0.334 / +0.184          +0.334 / +0.184
                                    / +0.071 ns              / +0.071 ns
setup, shift, slow / typ / fast     +26.19 / +26.84          +26.19 / +26.84
                                    / +27.21 ns              / +27.21 ns
hold, shift, slow / typ / fast      +0.334 / +0.184          +0.334 / +0.184
                                    / +0.071 ns              / +0.071 ns
NCO loop                            +0.663 ns                +0.663 ns
moving sums, p_re / p_im / r1 / r2  +0.925 / +0.851          +0.925 / +0.851
                                    / +0.841 / +1.067 ns     / +0.841 / +1.067 ns
static drop, worst rail             0.28% (3.39 mV)          0.28% (3.39 mV)
droop, worst region                 47.2 of 81.3 mV          47.2 of 81.3 mV
power, typical, workload            76.54 mW                 76.55 mW
registers                           7,315                    7,317 (2 spare flops)
spare cells used                    0 of 675                 82 of 675, in 9 islands
nets rerouted                       none                     177 (157 changed pins,
                                                             20 neighbours)
wire length                         2.986 m                  3.005 m
vias                                479,851                  480,677
masks changed                       none                     Via1, Metal2, Via2,
                                                             Metal3, Via3, Metal4
==================================  =======================  =======================

No worst path of the block runs through the change. The worst paths through
the rewired nets (``make eco-paths``) have +0.585 ns of setup at the slow
corner and +0.146 ns of hold at the fast corner in func, and the same hold
in shift (the scan link from the REPORT_DROPS strobe flop). The largest
clock arrival shift is 9.12 ps, on a read register next to a new wire.

Masks
-----

The layer-by-layer compare of the 1.3 GDS against the 1.2 GDS
(``build/eco/flow/reports/masks.csv``), for the drawing layers that
changed:

=========  ==============  ==============  ==================
layer      shapes in 1.2   shapes in 1.3   XOR area, um2
=========  ==============  ==============  ==================
Via1       968,620         968,698         6.9
Metal2     1,633,492       1,635,498       2,275.3
Via2       579,299         580,069         52.9
Metal3     737,624         739,155         2,328.9
Via3       262,263         262,241         1.4
Metal4     124,142         124,107         58.1
=========  ==============  ==============  ==================

Metal1 gains 78 shapes, every one within a cell's own pin, so its area and
its XOR are unchanged and the mask is held. Via3 and Metal4 lose more than
they gain: the old Metal4 wires of 14 nets whose pins changed went, and 4
neighbours took short Metal4 hops. Every base layer, and Via4 and above, is
unchanged.

Hand-off
--------

``make handoff`` wrote the 13 files of 1.3 (``runs/handoff_manifest_1_3.csv``,
written from r27's folder by ``make eco-manifest MANIFEST_RUN=r27``) and read
each back. The LEF is byte-equal to 1.2's; its 367 pins equal 1.2's with
their antenna figures, since no port's net was rewired. The netlist, SDC,
SPEF, timing views and GDS are new. The cells in use are listed in
``runs/spares_used_1_3.csv``.

Not run or not judged
---------------------

* The kit's extra DRC rules and the density rules: the release leaves them
  out for a design of over 10,000 cells, and the block has no fill. The
  record run r24 ran the drc check with the extra rules on the 1.3 layout
  of the same stage and inputs, whose sign-off figures equal r27's, and it
  passed.
* Current density (``make em-check``) and stage power were not run on 1.3.
  The grid is that of 1.2, and the change adds 82 small cells.
* Sign-off's rtl check leaves 447 of 23,824 points of 1.3 to random cycles,
  as for 1.2.
