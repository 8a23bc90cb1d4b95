r06: matched filter sets the margin
===================================

The repository at commit 849fab1 was cloned afresh and placed. The sample
counter now advances on the registered valid, so the ``dec_valid`` path of
r05 is gone. The matched filter's adder trees and metric are now the deepest
logic in the block.

Figures
-------

===================================  ==============  ==============
item                                 r05             r06
===================================  ==============  ==============
cells without buffers and ties       57,708          58,076
registers                            7,508           7,476
standard-cell area after synthesis   864,600 um2     872,486 um2
outline                              1,997.76 x      2,004.00 x
                                     1,251.18 um     1,254.96 um
utilization after placement          60.5%           60.3%
scan hop buffers                     (not counted)   301
WNS / TNS on clk_core                +0.210 / 0.000  +0.052 / 0.000
WNS on clk_fab                       +2.786 ns       +2.796 ns
``u_nco.phase_q``                    +0.543 ns       +0.631 ns
``u_corr.sum_p_re_q``                +1.228 ns       +0.752 ns
``u_corr.sum_p_im_q``                +0.850 ns       +0.742 ns
``u_corr.sum_r1_q``                  +0.653 ns       +0.940 ns
``u_corr.sum_r2_q``                  +0.803 ns       +0.693 ns
===================================  ==============  ==============

Worst paths
-----------

::

    +0.052  31 cells  u_mfilt.y_im_q[1]     -> u_mfilt.metric_next_q[32]
    +0.092  41 cells  u_mfilt.sign_q_q[24]  -> u_mfilt.group_re_q[3][13]
    +0.128  33 cells  u_mfilt.sign_q_q[0]   -> u_mfilt.group_im_q[0][14]
    +0.143  47 cells  u_mfilt.sign_q_q[8]   -> u_mfilt.group_im_q[1][13]
    +0.155  47 cells  u_mfilt.sign_q_q[16]  -> u_mfilt.group_re_q[2][13]
    +0.168  33 cells  u_derot.r_z[3][2]     -> u_derot.r_x[4][17]

``metric_next_q`` takes both squares of ``y`` and their sum in one cycle
(31 cells). The tap groups take the sign of a reference tap into an adder
tree of up to 47 cells. Both meet at placement with ideal clocks, but the
clock tree and routing take more than 0.05 ns. These are the paths to split
first if the block misses after the tree.

Checks
------

* ``make place`` passed the floorplan check (123 of 123).
* the equivalence check gave EQUIVALENT (exit 0) on the scan-stitched netlist.
* The early sign-off run passed constrained and exceptions. Its sdc check
  still fails only for the port budgets missing from ``signoff/bsync.toml``.
* Not run: clock tree, timing repair, routing, hold, extraction.
