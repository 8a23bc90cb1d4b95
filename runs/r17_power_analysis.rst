r17: power analysis of release 1.1 and the folded sources on the flow
=====================================================================

Release 1.2 must draw at least 10% less than 1.1 on the workload, so the
specification's goal is 84.6 mW. This record covers the analysis behind the
plan's power section (Release 1.2: power) and the first run of the folded 1.1
sources through the flow and sign-off.

Where 1.1's power goes
----------------------

Sign-off's per-instance report of release 1.1 (r16, 94.03 mW at the typical
corner) was split by unit and kind with ``scripts/power_units.py``; logic and
repair cells count with the unit whose registers they feed. The split
matches sign-off's own groups to the microwatt (registers 44.30, clock tree
13.78, logic 19.07, macros 16.87 mW). The plan gives the table by unit.

* A flop whose clock is gated off draws only leakage: the 1,047 flops behind
  eleven of the RTL's twelve gates drew 0.10 mW together. An ungated flop
  that holds draws about 4.6 uW at ``clk_core``, mostly in its clock pin.
* The workload run of the RTL with line coverage (``scripts/bank_activity.py``)
  maps all 7,311 flops to 328 banks with the share of cycles in which each
  loads. 2,543 flops in 90 banks load in under 1.3% of the cycles (the span
  count in 15%) and drew 12.62 mW. The count sees only branches that write a
  register, so a register written without an ``if`` shows the wrong share:
  the review found the NCO's phase accumulator among the rare loaders
  (finding P1).
* The two delay-line SRAMs draw 8.4 mW each; the east samples arrive in 99%
  of the cycles, so they stay as they are.

Stage power
-----------

Sign-off's power check reads only a final layout, so the flow's stages get a
power figure of their own (``make power-stage``): the bench's workload runs
on the stage netlist with zero-delay cell models, every net is traced to
SAIF, and OpenROAD's ``report_power`` reads it. On the 1.1 layout:

===================  =========  ==========  =====  ======  ======
source               registers  clock tree  logic  macros  total
===================  =========  ==========  =====  ======  ======
sign-off (r16)       44.30      13.78       19.07  16.87   94.03
stage power, final   44.18      14.21       19.27  16.84   94.50
===================  =========  ==========  =====  ======  ======

Annotating only the register outputs from the RTL run and propagating gave
193.8 mW (logic 88.7 mW), so that method was dropped. The layout tool's own
power report gives a register's clock pin half the internal power that
OpenROAD and sign-off give (3.02 against 6.09 uW for an idle flop), so stage
power runs in OpenROAD. ``make corner-power``, whose slow-to-typical ratio of
0.818 the grid sizing and the droop estimate use, still runs in the layout
tool; the ratio was not measured again.

Gates from synthesis
--------------------

Synthesis was asked to infer clock gates from the enables of the 1.1 RTL
(alone, limited to the FIFOs, with minimum and maximum bank sizes, with gates
shut in reset, and with power as the goal). Every try took no gate and built
a slower netlist (the clock missed by 1.55 ns by its estimate, against 0.10
ns to spare without the request). The gates of 1.2 are therefore written in
the RTL (tools/README.rst).

The folded sources on the flow
------------------------------

The 1.1 sources, folded into ``rtl/`` and ``tb/`` (commit ``cc44205``), ran
through the unchanged flow and sign-off (34 min, 8 jobs):

::

   FAIL  goals        ...
           fail die_area_um2: 2.4824e+06 (at most 2.4732e+06)
           fail power_mw: 94.975 (at most 84.6)
   FAIL  record       18 of 19 items passed
           fail excepted_endpoints: 23150, recorded as 23118 (within 0.02)
   SIGNOFF FAIL bsync (not signed off): 28 passed; failed: goals, record

The floorplan sizes the core from the netlist's area, and the counter's 76
cells made it one site column and one row larger than 1.0's. Pin placement
follows the netlist too, so the pins moved. Release 1.2 must keep 1.1's
outline and pins, so the floorplan now takes the released core
(``CORE_SIZE``, 1,927.20 x 1,213.38 um) and the pin stage puts every signal
pin back on the layer and shape of the 1.1 abstract, from a table generated
from r16's LEF (``flow/pins_release_1_1.csv``). After that the die is
1,988.64 x 1,243.62 um and the DEF's pins equal r16's. The record's
excepted endpoints follow the new netlist; the record is renewed at the
release.

==========================  ==========  =============================
figure                      r16 (1.1)   r17 (folded, before the fix)
==========================  ==========  =============================
setup slack, slow           +0.674 ns   +0.585 ns
hold slack, fast            +0.057 ns   +0.052 ns
power                       94.03 mW    94.97 mW
clock tree power            13.78 mW    14.93 mW
static drop                 0.27%       0.35% (4.16 mV)
placed cells                65,065      65,532
die                         2,473,112   2,482,426 um2
==========================  ==========  =============================

Clock gate placement
--------------------

The clock report now gives each gate's distance from the centre of its
registers and fails past 100 um (plan, Timing of the gates). On the first
layout of the folded sources it failed on the detector's configuration
gate::

   gate u_cfg_regs.u_detect_gate.u_icg clk_core registers 39 distance 164.0 um subtree 0.700 ns ... FAIL

Global placement does not pull a gate toward the registers behind its
output. Detailed placement now starts each gate at their centre, and the
gate stands 66 um from them; all twelve gates pass, with subtree delays of
0.59 to 0.80 ns at the slow corner, gated registers 0.00 to 0.07 ns from the
clock's mean and enable slacks of 1.10 to 5.22 ns.
