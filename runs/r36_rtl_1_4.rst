r36 to r39: RTL changes for 160 MHz, and the record run
=======================================================

r36 took the RTL of ``fc387fe`` through the flow of r33 with the later
flow changes (only read SRAM ports move up the tree, decap targets from
r33) and ran sign-off's bench, size, placement, routing, timing, power and
drop checks. The changes aimed at the trial's worst paths: the NCO phase
add as a carry select, the context write data of burst control without its
64-bit compare, the derotator's gain from registers, duplicates of the
correlator's high-fanout registers (a third register on the DL2 word among
them), and the detector's threshold product in four parts from local
copies. The flow's estimate rose from +0.326 to +0.351 ns and the NCO loop
from +0.50 to +1.05 ns, but sign-off fell:

::

    figures: ... power_mw=88.039 period_ns=6.25 setup_slack_ns=0.46167 hold_slack_ns=0.040087

    0.4617 u_corr.u_dl2.u_mem -> u_corr.east_q[19]
    0.4753 u_corr.u_dl2.u_mem -> u_corr.dl2_prod_q[19]
    0.4760 u_corr.u_dl2.u_mem -> u_corr.dl2_q[19]

Each DL2 output now fed three registers, and the read became the worst
path. r37 removed that register: sign-off's slack check gave +0.528 ns,
but the clock report failed its targets, since the 155 added registers
took the ``clk_core`` tree to 10 levels::

    clk_core flop sinks 6354 at levels {8: 22, 9: 3930, 10: 2402}, arrival 1.497 to 1.803 ns
    clock_report: FAIL clk_core mean insertion 1.7048342709392748 ns
    clock_report: FAIL clk_core skew 0.3066469999999999 ns

r38 kept only the NCO and burst control changes, which add two registers;
the tree's mean insertion stayed at 1.702 ns with 0.309 ns of skew, and
the flow's estimate fell to +0.140 ns. The RTL went back to 1.3's
(``a094a09``).

r39 is the record run of that RTL with the 1.4 flow, with ``--record``
(6 min 46 s, 8 jobs). It wrote the figures that the release run compares:

==========================  ==========  ==========  ==========
figure                      r33         r36         r39
==========================  ==========  ==========  ==========
setup, slow                 +0.558 ns   +0.462 ns   +0.568 ns
hold, fast                  +0.090 ns   +0.040 ns   +0.084 ns
power, 160 MHz              86.06 mW    88.04 mW    86.13 mW
synthesized cells                       57,861      58,080
mean insertion / skew       1.447 /     1.705 /     1.446 /
                            0.258 ns    0.307 ns    0.252 ns
droop against its bound     53.3 of                 53.3 of
                            107.2 mV                108.7 mV
==========================  ==========  ==========  ==========

The static drop in r39 is 0.26% (3.11 mV). r36 and r37 are not full
sign-off runs, and DRC, LVS and the function checks did not run on them.
