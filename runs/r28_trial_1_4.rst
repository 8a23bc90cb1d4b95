r28 to r35: trial of 160 MHz and the first flow changes
=======================================================

r28 took the folded 1.3 RTL (as committed in ``5bc4f35``) through the 1.2
floorplan and flow with ``clk_core`` at 6.25 ns, from synthesis to the
routed layout, before any RTL change. Each later run changed one thing on
top of it. All ran with 8 threads, or 4 where two ran side by side, so each
repeats exactly at its thread count. The figures are the flow's own, at the
slow corner: placement with ideal clocks, the tree with placement
parasitics, and the routed layout with the flow's extraction. Worst setup
slack by class comes from ``flow/path_classes.tcl``.

r28: the trial
--------------

::

    stage detail_place wns -0.209 tns -0.421 hold -0.559
    stage cts wns 0.184 tns 0.000 hold 0.096
    stage global_route wns 0.094 tns 0.000 hold 0.100
    stage detail_route wns 0.061 tns 0.000 hold 0.058

    unit_u_detect      0.061  u_detect.r2_q[17] -> u_detect.prod_hi_q[45]
    unit_u_corr        0.081  u_corr.dl2_q[18] -> u_corr.old_re_hi_q[14]
    unit_u_cfo_est     0.103  u_cfo_est.y_q[3][19] -> u_cfo_est.x_q[4][16]
    unit_u_derot       0.137  u_derot.quad_x[3] -> u_derot.first_x[17]
    sram_read_dl2      0.168  u_corr.u_dl2.u_mem/B_DOUT[15] -> u_corr.dl2_q[15]
    unit_u_burst_ctrl  0.170  u_burst_ctrl.offset_q[5] -> u_burst_ctrl.ctx_wr_data[6]
    unit_u_mfilt       0.170  u_mfilt.y_im_q[9] -> u_mfilt.metric_next_q[32]
    clock_gate_enable  0.228  u_burst_ctrl.offset_q[5] -> u_burst_ctrl.u_write_gate.u_icg/GATE
    loop_nco_phase     0.351  u_nco.phase_q[0] -> u_nco.phase_q[23]

The layout met 6.25 ns by 61 ps, which leaves a droop bound of about
11 mV. The table of every class at placement, tree and routing is in the
plan (Release 1.4, Trial at 6.25 ns). Synthesis had judged the clock met
with 0.09 ns to spare by its own estimate. The DL2 read path took 5.61 ns
from the macro's clock pin, and the macro's clock arrived with its read
register's, although the tree had moved it one level up.

r29 to r35: what was tried
--------------------------

=====  ============================================  ========  ========  ===========
run    change on r28                                 tree      routed    taken
=====  ============================================  ========  ========  ===========
r29    setup margin 0.35 ns in timing repair         +0.188    +0.105    no
r30    synthesis at high effort, 0.3 ns margin       +0.129    +0.052    no
r31    synthesis with 0.4 ns margin                  +0.195    +0.224    yes
r32    SRAM clock pins given a negative latency      +0.045              no
r33    r31 and SRAM clock pins three nets up         +0.301    +0.326    yes
r34    synthesis with 0.7 ns margin                  +0.102    +0.015    no
r35    r33 with the tree's skew bound at 0.10 ns     +0.299    +0.254    no
=====  ============================================  ========  ========  ===========

* Timing repair with a larger margin (r29) gained nothing: the worst paths
  are deep stages that sizing and buffering cannot shorten.
* A synthesis margin makes synthesis keep working on those stages. 0.4 ns
  (r31) was best; 0.7 ns (r34) grew the netlist and lost more in placement
  than it won, and the higher effort with 0.3 ns (r30) did no better than
  the default effort.
* The tree builder did not build a negative latency on the SRAM clock pins
  (r32): its latencies equalled r28's to the picosecond. Moving each pin
  three nets up after the tree (r33) brought the SRAMs 0.53 to 0.58 ns
  ahead of the register mean and the reads to +0.53 ns.
* A skew bound of 0.10 ns (r35) made the tree deeper (insertion 1.664 ns
  against 1.447 ns) and its skew no smaller (0.244 against 0.258 ns).

r33 in sign-off
---------------

``signoff run signoff/bsync.toml --only slack,clocks,electrical,power,ir``
on the r33 layout (6 jobs, 5 min 20 s):

::

    PASS  electrical   19 of 19 items passed, 107 s
    PASS  slack        39 of 39 items passed, 108 s
    PASS  power        4 of 4 items passed, 200 s
    PASS  clocks       16 of 16 items passed, 204 s
    PASS  ir           2 of 2 items passed, 317 s
    figures: power_mw=86.056 period_ns=6.25 setup_slack_ns=0.55832 hold_slack_ns=0.090169

Sign-off's setup slack (+0.558 ns) is 0.23 ns better than the flow's
estimate on the same layout (+0.326 ns); in 1.2 the two were 0.07 ns apart.
On that run ``make droop`` passed with 53.3 mV against a bound of 107.2 mV,
``make em-check`` passed at 0.741 of the limit, the project's power script
gave 86.54 mW at 6.25 ns and ``make power-grade`` 76.92 mW at 7.04 ns.

The RTL was not changed in r28 to r35, and no full sign-off, DRC or LVS ran
on these layouts.
