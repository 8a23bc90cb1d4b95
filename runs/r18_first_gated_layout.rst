r18: first gated layout
=======================

The RTL with the clock gates of the plan (Release 1.2: power), the spare
islands, decap by the 1.1 power map, the released outline and pins, and the
clock gates moved to their registers ran through the flow and the whole of
sign-off (27 min 46 s, 8 jobs). The RTL was that of the gating work before
it was committed; the committed RTL of ``8917eb2`` is the same, byte for
byte (the working tree's RTL diff had the same SHA-256 as the one this run
read, ``3a38a595...``).

::

   PASS  goals        ...
   PASS  power        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
   FAIL  record       ...
           fail power_mw: 76.51, recorded as 93.913 (within 1.88)
           fail setup_slack_ns: 0.38454, recorded as 0.67427 (within 0.141)
           fail wire_length_um: 2.9742e+06, recorded as 2.8202e+06 (within 5.64e+04)
   SIGNOFF FAIL bsync (not signed off): 29 passed; failed: record

Every check but the record passed; the record still held 1.0's figures.

Power by unit and kind
----------------------

From sign-off's per-instance report, split by ``scripts/power_units.py``
(mW, typical corner, the workload):

================  =====  =====  =======================================
part              r16    r18    what changed
================  =====  =====  =======================================
registers         44.30  30.92  2,400 flops and the CORDIC behind gates
clock tree        13.78   9.63  leaves behind closed gates stop
combinational     19.07  19.09
macros            16.87  16.87
total             94.03  76.51  -18.6%
================  =====  =====  =======================================

================  =====  =====
unit              r16    r18
================  =====  =====
burst_ctrl        3.21   0.35
egress FIFO       2.76   0.21
ingress FIFO      2.35   0.21
cfo_est           1.77   0.34
nco               1.68   0.42
mac_if            1.48   0.13
seeds             1.31   0.43
report            0.29   0.09
mfilt             16.33  15.75
corr              29.61  29.79
derot             9.83   9.73
detect            8.44   8.39
clk_core tree     12.26  8.96
clk_fab tree      1.53   0.50
================  =====  =====

The clock tree fell less than the registers, because the tree above the
gates still switches in every cycle. The spare flops sit on clock leaves and
draw about 0.3 mW (counted under ``top``).

Closure
-------

==============================  ==========  ==========  ==========
figure                          r16 (1.1)   r17         r18
==============================  ==========  ==========  ==========
setup slack, slow               +0.674 ns   +0.585 ns   +0.385 ns
hold slack, fast                +0.057 ns   +0.052 ns   +0.036 ns
NCO loop (flow, final)          +0.742 ns               +0.632 ns
static drop                     0.27%       0.35%       0.28% (3.38 mV)
placed cells                    65,065      65,532      66,465
clock tree cells                1,547                   2,412
clk_core skew, slow             0.140 ns    0.142 ns    0.190 ns
clk_core insertion, slow mean   1.356 ns    1.374 ns    1.575 ns
die                             2,473,112   2,482,426   2,473,112 um2
==============================  ==========  ==========  ==========

Two flow runs came before this one. The first, with the same RTL, gave
sign-off +0.193 ns of setup slack: the tree builder had left the delay
lines' read clocks 0.1 ns after the registers' mean, and the worst paths
were their read data (``u_corr.u_dl2.u_mem/B_DOUT[3]`` into ``east_q[3]``,
5.57 ns of access and 0.5 ns of wire). The clock tree step now moves each
SRAM clock pin one level up where the parent net has room, and the slack
rose to +0.385 ns. A run with a setup margin of 0.3 ns in repair made it
worse: repair at global routing took the slack from +0.332 to +0.062 ns and
the routed block missed by 0.320 ns on the CORDIC, so the margin stayed at
0.05 ns.

The clock report passes: 82 gates, at most 92 um from their registers,
subtrees of 0.44 to 0.89 ns, gated registers within 0.086 ns of the clock's
mean, and the worst enable slack 0.53 ns in the flow (``u_burst_ctrl``'s
write-back gate).

Droop
-----

On this run ``make droop`` gave, after the fix below, 47.4 mV in the worst
region (c04r05, with every gate open) against a bound of 71.8 mV, and 0 of
126 regions over. Its first gates-open case raised registers to 0.5 fC,
because more than half of the registers now sit behind closed gates and the
plain median fell among them; the reference is now the median of the cells
that are not gated. Its unjudged hold figure reads a 57 mV sag in the worst
region against 38.6 mV that would use up the 0.036 ns of hold slack at the
fast corner, so the flow's hold margin went back to 0.1 ns. The decap
targets were regenerated from this run.

Mutants
-------

All: 28 of 30 caught, 3 proved equivalent by sign-off, 1 set aside by its
rule. Control: 19 of 20. The survivors:

* all 15: the clock of the seed write-back skid gate stuck at 0;
* all 18: ``send_index_q != 2'd0`` stuck at 0 in the egress packet buffer's
  ``out_valid``;
* control 90: ``u_report.head_q`` without reset, proved to change no output
  by ``make formal`` (head_reset), as in 1.1.
