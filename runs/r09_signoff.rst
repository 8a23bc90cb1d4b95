r09: first whole sign-off run
=============================

The flow was run from a clean checkout of commit ab847f6, whose RTL is the
frozen RTL of commit f9386e3, with ``make signoff SIGNOFF_ARGS=--record``. It
builds every stage from synthesis to GDS and the hand-off views, runs the
whole sign-off, then the project's own checks. Sign-off read the synthesized
netlist, the final DEF and the GDS of that build, in both modes and at the
slow, typical and fast corners.

Verdict
-------

::

    PASS  slack        39 of 39 items passed, 151 s
    PASS  clocks       16 of 16 items passed, 266 s
    PASS  routing      6 of 6 items passed, 376 s
    PASS  power        4 of 4 items passed, 446 s
    PASS  gatesim      24 of 24 items passed, 552 s
    PASS  lvs          12 of 12 items passed, 574 s
    PASS  drc          3 of 3 items passed, 633 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  ir           2 of 2 items passed, 633 s
    PASS  mutants      2 of 2 items passed, 716 s
    PASS  rtl          7 of 7 items passed, 1051 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bsync: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every other check (lock, design, size, bench, placement, grid, structure,
antenna, crossings, coverage, equiv, parasitics, electrical, corners, macros,
exceptions, constrained, sdc, goals) passed as well. The record check was not
compared in this run because it wrote the figures. The run after it, r10,
compares them.

Figures
-------

=====================================  ===========================================
item                                   value
=====================================  ===========================================
setup slack, func, slow / typ / fast   +0.723 / +2.041 / +2.628 ns
hold slack, func, slow / typ / fast    +0.230 / +0.184 / +0.053 ns
setup slack, shift, slow               +25.887 ns
clk_core insertion, slow               1.29 to 1.45 ns, skew 0.151 ns
clk_fab insertion, slow                0.89 to 0.92 ns, skew 0.027 ns
clock-pin slew, typical                71 ps (limit 150)
port registers against the mean        0.074 ns at worst
power, workload run, typical           93.5 mW (macros 16.9, clock 13.5)
static IR drop                         1.72 mV, 0.14% (limit 3%)
die / core                             1,988.64 x 1,243.62 / 1,927.20 x 1,213.38 um
placed cells / utilization             66,288 / 61.8%
wire length                            2.86 m, 471,673 vias, no router violation
coverage                               98.9% of lines, 97.7% of branches
mutants                                29 of 30, 18 of 20 in control logic
=====================================  ===========================================

SRAM read paths
---------------

The worst setup paths on ``clk_core`` start at the SRAMs, as the plan's
budget expected: clock-to-DOUT is 5.6 ns at the slow corner with the
extracted load, and each DOUT goes straight to a register beside the macro.

::

    +0.7234  u_corr.u_dl1.u_mem/B_DOUT[15]               -> u_corr.dl1_q[15]
    +0.7651  u_corr.u_dl2.u_mem/B_DOUT[19]               -> u_corr.dl2_q[19]
    +0.7849  u_seeds.g_bank[0].u_seed.u_mem/A_DOUT[28]   -> u_seeds.dout_q[0][28]

    u_corr.u_dl1.u_mem/B_CLK arrives at 1.3836 ns, B_DOUT[15] at 7.0083 ns
    (5.6247 ns), two inverters to the D pin at 7.2016 ns, required 7.9250 ns.

The correlator and matched-filter paths that bound placement in r07 now have
over 0.8 ns to spare.

IR drop
-------

The drop is computed with the supplies fed over the block's TopMetal1 pin
shapes (25 on VDD, 26 on VSS), which is how the chip's TopMetal2 grid will
reach the block. The chip's own drop down to those pins comes on top and is
not part of this figure. Of the specification's 3% per rail, the block uses
0.14%, which leaves the rest to the chip's grid.

Own checks
----------

After sign-off the same make call ran the final timing checks at the three
corners (loop slack, skew and insertion delay, port registers, clock fanout,
utilization), the floorplan and scan check on the final DEF (123 of 123), the
scan shift through all eight chains of the final netlist (seven chains of 922
to 925 flops on ``clk_core`` and one of 823 on ``clk_fab``, no bit wrong, and
a copy with chain 3 cut failing on chain 3), and the four-state reset check.

What was not run
----------------

The kit's extra DRC rules, the density rules (no metal fill is drawn; the chip
adds it) and the stricter antenna deck of the closing notes, which looks at
the diodes beside the SRAM pins, were not run.

r10: repeat with the record compared
------------------------------------

``make signoff`` was run again from a clean checkout of commit 5bdc527, after
the figures of r09 had been committed and three bench cases had been
extended. The layout came out identical (the flow runs with pinned thread
counts), and sign-off compared the recorded figures::

    PASS  mutants      2 of 2 items passed, 628 s
    PASS  rtl          7 of 7 items passed, 1026 s
    PASS  goals        1 of 1 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final checks at the three corners, the scan shift through all eight
chains and the four-state reset check passed again.
