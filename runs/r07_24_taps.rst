r07: matched filter at 24 taps
==============================

The RTL at commit 329f7fd builds the matched filter with 24 taps. The
repository was cloned afresh and placed. The netlist is 4.5% smaller than in
r06, and timing still closes at placement, with little margin.

Figures
-------

===================================  ==============  ==============
item                                 r06             r07
===================================  ==============  ==============
cells without buffers and ties       58,076          55,466
registers                            7,476           7,228
standard-cell area after synthesis   872,486 um2     834,360 um2
outline                              2,004.00 x      1,975.20 x
                                     1,254.96 um     1,236.06 um
utilization after placement          60.3%           60.4%
placed instances and SRAMs           65,840 and 7    63,156 and 7
scan hop buffers                     301             254
WNS / TNS on clk_core                +0.052 / 0.000  +0.014 / 0.000
WNS on clk_fab                       +2.796 ns       +2.286 ns
``u_nco.phase_q``                    +0.631 ns       +0.680 ns
``u_corr.sum_p_re_q``                +0.752 ns       +0.461 ns
``u_corr.sum_p_im_q``                +0.742 ns       +0.528 ns
``u_corr.sum_r1_q``                  +0.940 ns       +0.992 ns
``u_corr.sum_r2_q``                  +0.693 ns       +0.384 ns
===================================  ==============  ==============

Worst paths
-----------

::

    +0.014  32 cells  u_mfilt.enable_q[19]   -> u_mfilt.group_re_q[2][13]
    +0.085  35 cells  u_mfilt.enable_q[19]   -> u_mfilt.group_re_q[2][15]
    +0.109  37 cells  u_mfilt.sign_q_q[0]    -> u_mfilt.group_im_q[0][13]
    +0.128  40 cells  u_mfilt.sign_q_q[0]    -> u_mfilt.group_im_q[0][12]
    +0.137  40 cells  u_mfilt.tap_diff[8][2] -> u_mfilt.group_im_q[1][13]
    +0.149  44 cells  u_mfilt.tap_diff[8][2] -> u_mfilt.group_im_q[1][14]

Every path within 0.15 ns of the clock ends in a tap group sum of the
matched filter, where a tap's enable or sign feeds an adder tree of 30 to 44
cells in one cycle. Between r06 and r07 only the tap count changed in the
RTL, yet the loop slack moved by up to 0.3 ns (``sum_r2_q``). That is the
spread of synthesis and placement on an unchanged loop, so a loop's figure
from a single run carries about that much noise.

Checks
------

* ``make place`` passed the floorplan check (123 of 123).
* the equivalence check gave EQUIVALENT (exit 0) on the scan-stitched netlist.
* Not run: clock tree, timing repair, routing, hold, extraction, and the
  early sign-off run (its result does not depend on the netlist's size).
