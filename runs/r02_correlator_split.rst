r02: placement after the DL2 register split
===========================================

The RTL registers the DL2 word separately for the products and for the east
path. The matched filter, the burst control and the north interface were
also reworked between r01 and r02, so the cell count fell.

Figures
-------

===================================  ==============  ==============
item                                 r01             r02
===================================  ==============  ==============
cells without buffers and ties       62,805          55,604
registers                            7,838           7,501
standard-cell area after synthesis   927,113 um2     842,525 um2
outline                              2,044 x 1,281   1,981 x 1,240
utilization at the floorplan         54.3%           54.4%
utilization after placement          60.5%           60.6%
WNS on clk_core                      -0.137 ns       -0.208 ns
TNS on clk_core                      -0.458 ns       -0.787 ns
worst loop (``sum_p_im_q``)          +0.660 ns       +0.586 ns
===================================  ==============  ==============

Placement buffered 359 ports and inserted 656 buffers in 626 nets for slew,
fan-out and capacitance. The SRAMs' tied pins took 956 tie cells.

Failing paths
-------------

All in the correlator's product stage and the matched filter's maximum::

    -0.208  30 cells  u_corr.dl2_q[14]    -> u_corr.old_ii_q[18]
    -0.204  26 cells  u_corr.dl2_q[14]    -> u_corr.energy2_q[19]
    -0.171  30 cells  u_corr.dl2_q[14]    -> u_corr.old_ii_q[19]
    -0.102  29 cells  u_corr.dl2_q[14]    -> u_corr.old_ii_q[17]
    -0.035  30 cells  u_mfilt.best_q[1]   -> u_mfilt.max_p_im[9]

The correlator still forms ``old_ii_q <= i1 * i2`` (a 10 x 10 signed product)
and ``energy2_q <= i2 * i2 + q2 * q2`` (two squares and their sum) in one
cycle each, 26 to 30 cells deep. In the matched filter, ``new_max`` compares
the 33-bit ``metric_q`` with the running maximum ``best_q``, and the result
loads all 58 bits of ``max_p_re`` and ``max_p_im`` (30 to 34 cells).

Both miss by less than the 0.35 ns that this milestone allows, and no timing
repair ran yet. Repair after the clock tree is expected to close them, but
splitting the product over two stages would give margin for the tree.

Checks
------

* ``make ci-flow`` passed in both modes: no unconstrained endpoint, no name
  that matches nothing, legal macros, supplies connected.
* ``scripts/check_floorplan.py`` passed all 123 checks on the placed DEF.
* The early sign-off run on the scan-stitched DEF passed lock, constrained and
  exceptions. Its sdc check failed because ``signoff/bsync.toml`` has no
  budget entry yet for the scan ports and for the data ports in ``shift``.
* Not run: clock tree, routing, hold, extraction.
