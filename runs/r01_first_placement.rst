r01: first placement of the full netlist
========================================

The first RTL that held every unit was synthesized and taken through
detailed placement with scan, clock gates, 5% OCV and the uncertainties in.
Timing is at the slow corner (1.08 V, 125 C) with placement parasitics and
ideal clocks.

Figures
-------

===================================  ==========================
item                                 value
===================================  ==========================
cells without buffers and ties       62,805 (7,838 registers)
standard-cell area after synthesis   927,113 um2
outline                              2,044.32 x 1,281.42 um
utilization at the floorplan         54.3%
utilization after placement          60.5%
WNS / TNS on clk_core                -0.137 ns / -0.458 ns
WNS on clk_fab                       +2.585 ns
===================================  ==========================

The single-cycle loops all had slack: ``u_nco.phase_q`` +0.692 ns,
``sum_p_re_q`` +0.638, ``sum_p_im_q`` +0.660, ``sum_r1_q`` +0.820 and
``sum_r2_q`` +0.930.

Failing paths
-------------

Five endpoints missed, all in the correlator's first product stage::

    u_corr.old_qi_q[18]/D   6.48 required   6.62 actual   -0.14
    u_corr.old_ii_q[18]/D   6.48            6.58          -0.10
    u_corr.old_qi_q[19]/D   6.46            6.56          -0.10

The worst path starts at ``u_corr.dl2_q[19]`` (the sign bit of the DL2 word)
and runs through 26 cells of a 10 x 10 signed product. The first two cells
are the inverters that carry the sign bit to all partial products, and they
take 1.7 ns of the 6.6 ns because ``dl2_q`` also fed the east path.

Outcome
-------

The RTL of r02 registers the DL2 word twice, once for the products and once
for the east path. Nothing in the flow changed between the two runs.
