r05: committed RTL from a clean checkout
========================================

The repository at commit d5f4770 was cloned afresh and taken through
``make ci-flow``, the equivalence check and ``make place`` with nothing from an
earlier run in ``build/``. This is the reference run of the placement
milestone.

Figures
-------

===================================  ==========================
item                                 value
===================================  ==========================
cells without buffers and ties       57,708 (7,508 registers)
buffers and ties after synthesis     1,831 and 2
standard-cell area after synthesis   864,600 um2
outline                              1,997.76 x 1,251.18 um
utilization at the floorplan         54.4%
utilization after placement          60.5%
placed instances                     65,499 and 7 SRAMs
WNS / TNS on clk_core                +0.210 ns / 0.000 ns
WNS on clk_fab                       +2.786 ns
===================================  ==========================

======================  ==========================
loop register           worst slack back to itself
======================  ==========================
``u_nco.phase_q``       +0.543 ns
``u_corr.sum_p_re_q``   +1.228 ns
``u_corr.sum_p_im_q``   +0.850 ns
``u_corr.sum_r1_q``     +0.653 ns
``u_corr.sum_r2_q``     +0.803 ns
======================  ==========================

Timing is at the slow corner with placement parasitics, ideal clocks, 5% OCV
and the setup uncertainties.

Worst paths
-----------

::

    +0.210  21 cells  dec_valid (port)               -> u_sample_in.sample_index[30]
    +0.260  20 cells  dec_valid (port)               -> u_sample_in.sample_index[29]
    +0.348  30 cells  u_derot.r_z[2][2]              -> u_derot.r_x[3][17]
    +0.404   2 cells  u_seeds.g_bank[0] A_DOUT[22]   -> u_seeds.dout_q[0][22]
    +0.433  40 cells  u_cfg_regs.g_tap[0].lo_q[17]   -> u_mfilt.group_re_q[2][12]

The worst path starts at the ``dec_valid`` port and ends at a register that
the netlist names ``u_sample_in.sample_index``. The RTL forms
``sample_index = smp_index + smp_valid`` after the counter register, so
synthesis has moved that sum ahead of a register of its own, and
``dec_valid`` now reaches a 32-bit increment after its 2.5 ns budget. The
SRAM read paths keep about 0.4 ns.

Checks
------

* ``make ci-flow`` passed in 28 s: both modes constrained, every name
  matched, macros legal, supplies connected, 122 floorplan checks.
* the equivalence check gave EQUIVALENT (exit 0).
* ``scripts/check_floorplan.py`` passed all 123 checks on the placed DEF.
* The early sign-off run passed constrained and exceptions and failed sdc,
  only for the port budgets that ``signoff/bsync.toml`` does not state yet.
* Not run: clock tree, timing repair, routing, hold, extraction, the
  ``shift`` mode's slack.
