r03 and r04: scan hops on functional nets
=========================================

In r03 the design met timing after global placement and missed it after the
scan stitch. The chains are cut by location, but a chain still jumps over an
SRAM or from one column of flops to the next. Each jump hangs a long wire on
the Q net of the flop before it, and that net also carries functional data.

What r03 showed
---------------

============================  =========  ===========  =============
stage                         WNS (ns)   TNS (ns)     worst loop
============================  =========  ===========  =============
global placement              +0.187     0.000        +0.630
scan stitch                   -0.223     -0.309       +0.561
detailed placement            -0.273     -0.443       +0.605
============================  =========  ===========  =============

The worst path after the stitch ran from ``u_corr.dl2_q[5]`` to
``u_corr.energy2_q[19]`` (24 cells, -0.273 ns). The chain went from
``u_corr.dl2_q[5]`` to ``u_cfo_est.z_q[5][13]``, 260 um away. Of the 7,506
hops the median was 16 um, the total 160 mm and the longest 639 um (from
``u_mac_if.u_egress_buffer.load_index_q[0]`` to
``u_mac_if.u_in_skid.skid_data_q[26]``).

Fix
---

The stitch now starts every hop longer than ``SCAN_HOP_BUFFER_UM`` (60 um)
with an ``sg13g2_buf_1`` placed beside the flop that drives it. The
functional net then sees one buffer input in place of the long wire.
Detailed placement legalizes the buffers with the rest.

Before and after (r04a and r04, the same netlist)
-------------------------------------------------

==============================  ==============  ==============
figure                          no buffers      buffers
==============================  ==============  ==============
hop buffers                     0               334
WNS after global placement      +0.440 ns       +0.440 ns
WNS after the scan stitch       +0.054 ns       +0.406 ns
WNS after detailed placement    +0.076 ns       +0.269 ns
TNS after detailed placement    0.000           0.000
``u_nco.phase_q`` loop          +0.690 ns       +0.832 ns
utilization after placement     60.6%           60.7%
==============================  ==============  ==============

The netlist of r04 also carries the RTL's split of the correlator products
(commit b9cdd0d), which is why r04a already meets timing.

Not checked
-----------

Hold on the chains is not judged before the clock tree. The buffers make
short hops no shorter, so the shift paths still need hold repair after the
tree, in the ``shift`` mode.

Checks on r04
-------------

* the equivalence check proved the scan-stitched netlist equal to the RTL
  (EQUIVALENT, exit 0), with ``scan_en`` and ``test_mode`` held at 0 and the
  scan outputs taken off both designs.
* ``make ci-flow`` passed in ``func`` and ``shift``, and
  ``scripts/check_floorplan.py`` passed all 123 checks on the placed DEF.
* The early sign-off run on ``build/flow/7_scan_stitch.def`` passed lock,
  constrained and exceptions. Its sdc check fails until
  ``signoff/bsync.toml`` states budgets for the scan ports (both modes) and
  for the data ports in ``shift``. With those entries added in a scratch copy
  of the configuration it passed too.
