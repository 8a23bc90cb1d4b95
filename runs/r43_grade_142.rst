r43: first sign-off of the 142 MHz grade
========================================

Up to release 1.4 the 142 MHz grade's timing and power came from the
project's own scripts on the 160 MHz layout (``make handoff`` and ``make
power-grade``). r43 is the first run of the configuration ``bsync_142``,
which signs off the same layout with ``clk_core`` at 7.04 ns: its own
design file for the bench's period, ``constraints/func_7p04.sdc``, scan
port budgets of 30% of the period (2.112 ns) and the locked limits of the
grade. It ran without the release bar, on the working tree's rebuild of the
1.4 layout (DEF, netlist and SPEFs byte-equal to r41's), with ``--record``
to write the grade's figures into ``runs/signoff.csv``, on 4 threads beside
other work, in 45 min:

::

    signoff run signoff/bsync_142.toml -j 4 --record

::

    PASS  slack        39 of 39 items passed, 408 s
    PASS  drc          3 of 3 items passed, 2074 s
    PASS  power        4 of 4 items passed, 2144 s
    PASS  rtl          7 of 7 items passed, 2575 s
            note: not a full proof: 450 of 23821 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed, 2694 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS bsync_142: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Without the release bar the drc check also ran the kit's extra rules, on a
GDS rebuilt from the same database, and found nothing, as in r42.

========================================  ==============================  ===========================
figure                                    flow's scripts, r41             sign-off, r43
========================================  ==============================  ===========================
setup slack, slow / typical / fast (ns)   +1.206 / none / +2.693          +1.358 / +2.260 / +2.734
hold slack, slow / typical / fast (ns)    +0.264 / none / +0.081          +0.281 / +0.164 / +0.084
power on the workload (mW)                76.99 (``make power-grade``)    76.56 (limit 84.6)
static IR drop                            none                            0.23% (2.76 mV)
bench                                     none                            16 of 16, 1000 samples per
                                                                          1,000 cycles
========================================  ==============================  ===========================

The flow's scripts stay as cross-checks. The flow read 0.15 ns less setup
slack than sign-off, as at 6.25 ns, because it takes the kit's newer and
slower cell views (*BSYNC implementation flow*, Timing correlation). Hold
does not depend on the period and equals that of the 160 MHz sign-off.
