r44: release 1.4.1
==================

r44 was ``make signoff SIGNOFF_ARGS=--release`` on a clean clone of
``9225ab1``, standing beside the locked files so that the lock check ran,
with ``build/`` linked to a folder of its own. It built the layout from the
RTL, wrote and read back the hand-off, ran both sign-off configurations
side by side with the release bars, and then the project's checks. It took
69 min 3 s, of which sign-off took 18 min with both configurations side by
side on 7 threads each.

The layout is that of 1.4. The final DEF and netlist are byte-equal to
r41's, and the GDS equals r41's but for the dates of its library and
structures (the same content SHA-256 with the dates left out).

Verdicts
--------

Both configurations passed with the release bars, each with 30 checks
passed, the lock checked, the record compared and nothing of sign-off's on
the pending list.

::

    bsync: PASS  slack        39 of 39 items passed, 276 s
    bsync: PASS  drc          3 of 3 items passed, 654 s
    bsync: PASS  rtl          7 of 7 items passed, 1104 s
    bsync: PASS  record       19 of 19 items passed, 0 s
    bsync: SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    bsync_142: PASS  slack        39 of 39 items passed, 219 s
    bsync_142: PASS  power        4 of 4 items passed, 584 s
    bsync_142: PASS  rtl          7 of 7 items passed, 1055 s
    bsync_142: PASS  record       19 of 19 items passed, 0 s
    bsync_142: SIGNOFF PASS bsync_142: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

Every project check passed but the droop estimate, whose fast-corner
verdict fails on this layout as it did on r41's. It stands in
``signoff/pending``.

::

    handoff_views: slow bound holds over 16 readings
    handoff_views: fast bound holds over 16 readings
    test-handoff-checks: PASS, every read-back refused its broken input
    lef_pins: 367 pins, 0 differ in name, direction, use, shape or outline, 352 differ in antenna figures only
    final_checks: slow passed
    final_checks: typ passed
    final_checks: fast passed
    check_floorplan: 125 passed, 0 failed
    test-clock-report: PASS, the tight skew, insertion and SRAM lead failed as they must
    scan_shift: PASS, the cut copy failed on chain 3 as it must (79 s)
    (make xcheck) 3 passed, 0 failed
    formal: 10 passed, 0 failed
    (make equiv-release) Verdict: EQUIVALENT (exit 0)
    test-equiv-release: PASS, the swapped copy is found different
    list_spares: 44 islands, 675 cells, 0 used, 0 failures
    survivors: PASS, the bench fails on every mutant
    droop: PASS slow_1p08V_125C (setup) 51.2 mV in c02r07 against its bound of 104.3 mV (53.2 mV to spare, SRAMs 21% of it)
    droop: FAIL fast_1p32V_m40C (hold) 140.6 mV in c11r05 against its bound of 87.7 mV (over by 52.9 mV, SRAMs 0% of it), 36 of 126 regions over
    test-droop: PASS, all six bad inputs failed as they must
    correlation: PASS the flow reads at most +0.005 ns more slack than sign-off on 110 paths (tolerance 0.010 ns)
    test-timing-correlation: PASS, parasitics with less capacitance failed as they must
    antenna_markers: PASS 0 markers over 31 rule categories in build/flow/antenna/final.lyrdb
    test-antenna-strict: PASS, the inverter with the long Metal1 input is marked
    em_check: PASS, worst ratio 0.811 at Metal1 cell pin, minimum 0.16 um VSS (911.32, 801.17)
    test-em-check: PASS, both bad inputs failed as they must
    stage_power: final total 86.615 mW internal 63.272 switching 23.321 leakage 0.0219
    stage_power: final total 76.987 mW internal 56.239 switching 20.726 leakage 0.0219
    power-grade: PASS 76.99 mW at 7.04 ns against 84.6 mW
    test-power-grade: PASS, the low limit and the cut log failed as they must

``make signoff`` therefore ended with exit 2, on the droop estimate alone.
The 7.04 ns timing of ``make handoff`` (the flow's timer on the final
parasitics) gave setup +1.197 ns and hold +0.070 ns at the slow and fast
corners, against sign-off's +1.358 and +0.084 ns, and the clock report
read a mean ``clk_core`` insertion of 1.495 ns and a skew of 0.248 ns at
the slow corner on the same parasitics, within its targets of 1.5 and
0.30 ns.

Before and after
----------------

1.4 is r41, 1.4.1 is r44, on the same layout. Sign-off's figures except
where marked.

==========================================  ==============================  ==============================
figure                                      1.4 (r41)                       1.4.1 (r44)
==========================================  ==============================  ==============================
setup at 6.25 ns, slow / typ / fast         +0.568 / +1.470 / +1.943 ns     the same
hold, slow / typ / fast, func and shift     +0.281 / +0.164 / +0.084 ns     the same
setup at 7.04 ns, slow / typ / fast         +1.206 / none / +2.693 ns       +1.358 / +2.260 / +2.734 ns
                                            (flow's timer)                  (sign-off, ``bsync_142``)
power at 160 / 142 MHz                      86.13 / 76.99 mW (own script)   86.13 / 76.56 mW (sign-off)
static drop at 142 MHz                      none                            0.23% (2.76 mV)
views minus block, slow setup / hold        +0.06 to +0.69 / +0.03 to       -0.19 to -0.01 / -0.19 to
(data and scan ports)                       +0.65 ns                        -0.01 ns
views minus block, fast setup / hold        +0.03 to +0.28 / +0.03 to       -0.10 to -0.01 / -0.09 to
                                            +0.26 ns                        -0.01 ns
views' clock tree paths, clk_core, slow     0.79 / 1.48 ns (min / max)      1.495 ns (mean arrival)
droop, slow, worst region against bound     53.3 of 108.7 mV (c11r05)       51.2 of 104.3 mV (c02r07)
droop, fast, worst region against bound     about 64 of 92.1 mV, not        140.6 of 87.7 mV (c11r05),
                                            judged                          fails
flow against sign-off, most optimistic      +0.024 ns (ECO's SPEF, hold)    +0.005 ns (final parasitics)
clk_core insertion, slow, flow / sign-off   1.446 / 1.441 ns                1.495 / 1.441 ns
kit's extra DRC rules                       not run                         no marker (r42, r43)
==========================================  ==============================  ==============================

The worst view minus block of each port group, that is the most
optimistic bit, in ns. A positive figure is slack that the view reads and
the flat block does not. Before is r41's 1.4 views, read with ideal clocks
under ``func.sdc`` by both readers; after is r44's 1.4.1 views over all 16
conditions of a corner.

=======  ====  =====  ==============  ==============  ==============  ==============
group    dir   check  slow, before    slow, after     fast, before    fast, after
=======  ====  =====  ==============  ==============  ==============  ==============
dec_*    in    setup  +0.690          -0.018          +0.272          -0.014
dec_*    in    hold   +0.228          -0.010          +0.098          -0.011
eq_*     in    setup  +0.690          -0.018          +0.272          -0.014
eq_*     in    hold   +0.228          -0.010          +0.098          -0.011
eq_*     out   setup  +0.183          -0.010          +0.079          -0.010
eq_*     out   hold   +0.623          -0.010          +0.253          -0.010
fft_*    out   setup  +0.160          -0.010          +0.079          -0.012
fft_*    out   hold   +0.623          -0.010          +0.253          -0.010
mac_*    in    setup  +0.108          -0.015          +0.054          -0.011
mac_*    in    hold   +0.148          -0.016          +0.059          -0.015
mac_*    out   setup  +0.119          -0.010          +0.046          -0.010
mac_*    out   hold   +0.079          -0.010          +0.042          -0.011
scan_*   in    setup  +0.690          -0.016          +0.271          -0.012
scan_*   in    hold   +0.228          -0.010          +0.098          -0.011
scan_*   out   setup  +0.184          -0.012          +0.079          -0.010
scan_*   out   hold   +0.647          -0.012          +0.253          -0.011
rst_*    in    setup  +2.843          -0.011          +1.114          -0.010
=======  ====  =====  ==============  ==============  ==============  ==============

The views of 1.4 were read with ideal clocks under ``func.sdc`` alone. The
views of 1.4.1 are read under 16 conditions at each corner (both readers,
both grades, ideal and propagated clocks, two drives) and the ranges cover
all of them. The slow droop bound fell from 108.7 to 104.3 mV because each
region's bound now takes its static drop at the slow corner by 0.909 x
1.35, and the worst region moved to the strip beside DL1 once the SRAMs'
own charge was counted.

Hand-off
--------

``runs/handoff_manifest_1_4_1.csv`` lists the 18 files of r44's hand-off
folder and marks each against 1.4's manifest. ``bsync.gds``, ``bsync.lef``
and ``bsync.v`` are the same (the GDS by its content with the dates left
out). The timing views and SPEF files changed, as did the constraints
written beside the views (their port budgets name other reference
registers), the loop, exception, view and 7.04 ns timing reports, and
``bsync_margins_*.rpt`` is new.

Not run or not judged
---------------------

* The kit's density rules: the block has no fill.
* The kit's extra DRC rules: a release leaves them out; they ran in r42 on
  r41's files and in r43 on the working tree's rebuild of the same layout.
* Sign-off's rtl check leaves 450 of 23,821 compare points to 20,000
  random cycles in both configurations.
* The weak clock driver case of the views is not part of ``make handoff``.
  A single run after r44 on the same layout, with copies of the hand-off
  scripts that drive the clock ports by an ``sg13g2_buf_1`` too, put the
  1.4.1 views up to 0.063 ns (ideal clocks) and 0.113 ns (propagated) over
  the block at data ports at the slow corner, and 0.149 ns at the reset
  ports, which the integration notes give as a limit the chip must
  respect.
