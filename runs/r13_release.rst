r13: release 1.0
================

Release 1.0 is commit ef48ea1. A clean checkout of it ran ``make signoff
SIGNOFF_ARGS=--release``, which builds every stage from synthesis to GDS,
writes and reads back the hand-off views (``make handoff``), runs the whole
sign-off with the release bars, and then the project's own checks. The
layout is that of r12, built again: sign-off's record check found every
figure equal to ``runs/signoff.csv``. ``make manifest MANIFEST_RUN=r13``
then listed the hand-off files in ``runs/handoff_manifest.csv``. The final
DEF of r13 equals r12's byte for byte. The two GDS files differ in 3,042 of
68.5 million bytes, about six a cell, which is where the cells' time stamps
lie.

Verdict
-------

::

    PASS  slack        39 of 39 items passed
    PASS  gatesim      24 of 24 items passed, 539 s
    PASS  drc          3 of 3 items passed, 649 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
    PASS  mutants      2 of 2 items passed, 683 s
    PASS  rtl          7 of 7 items passed, 1155 s
            note: not a full proof: 442 of 23770 compare points rest on 20000 random cycles
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check (lock, design, size, bench, placement, structure, antenna,
grid, crossings, equiv, coverage, macros, parasitics, electrical, corners,
clocks, constrained, exceptions, sdc, power, routing, ir, lvs) passed too.
The run took 24 minutes, and ``make handoff`` run alone after it 2 minutes.

At a release sign-off leaves the kit's extra DRC rules out in a design of
over 10,000 cells. They ran in r12 on the same layout and found nothing. No
item is pending, and ``signoff/pending`` has no row.

The project's own checks passed: the final checks at three corners, the
floorplan check, the clock tree report, the tests of the final checks and of
the hand-off read-back, the scan shift through all eight chains and the
four-state reset check.

Hand-off views read back
------------------------

``make handoff`` wrote the views into ``build/flow/handoff/`` and read each
one back before it passed.

* Loops. At both corners every register of the NCO phase loop and of the
  four moving-sum loops reaches its loop, and is reached from it, only by
  setup checks of ``clk_core`` one period apart, so no exception applies.

  =============  =========  ==========  ==========
  loop           registers  slow (ns)   fast (ns)
  =============  =========  ==========  ==========
  nco_phase      24         +0.742      +4.328
  corr_sum_p_re  29         +0.925      +4.410
  corr_sum_p_im  29         +0.947      +4.412
  corr_sum_r1    28         +1.093      +4.472
  corr_sum_r2    28         +0.733      +4.370
  =============  =========  ==========  ==========

* LEF. Read with the platform's technology LEF and the kit's cell and SRAM
  LEFs: macro ``bsync`` of class BLOCK, 1,988.64 x 1,243.62 um, no name
  clash with the 136 kit cells, 14 TopMetal1 straps on each supply pin, all
  365 port bits of the final netlist as pins with the DEF's shapes,
  obstructions on Metal1 to TopMetal1, TopMetal2 left free.
* GDS. Read with KLayout and the kit's layer map: top cell ``bsync``, 36
  layers, all the kit's, no fill layer, the outline equal to the LEF's
  size. The 17 cells of the block's own (vias) have no kit cell's name. The
  kit's SRAM layouts give 98 cell names to other content in other SRAMs,
  and 103 second versions carry ``$1`` or ``$2``; every cell that keeps a
  kit cell's name has that cell's content.
* Liberty. Each view was read by the layout tool and by OpenSTA in a
  wrapper netlist under the functional constraints and the same port
  budgets, and its port slacks were set against the flat block with the
  final SPEF of its corner. View minus block, worst bit of each group:

  ==============  =====  =================  =============  =================  =============
  ports           check  slow, layout tool  slow, OpenSTA  fast, layout tool  fast, OpenSTA
  ==============  =====  =================  =============  =================  =============
  ``dec_*`` in    setup  +0.168             +0.134         +0.080             +0.070
  ``eq_*`` in     setup  +0.168             +0.134         +0.080             +0.070
  ``eq_*`` out    setup  +0.106             +0.141         +0.057             +0.067
  ``fft_*`` out   setup  +0.106             +0.142         +0.056             +0.067
  ``mac_*`` in    setup  +0.088             +0.046         +0.040             +0.029
  ``mac_*`` out   setup  +0.045             +0.088         +0.017             +0.029
  ``scan_*`` in   setup  +0.169             +0.135         +0.080             +0.071
  ``scan_*`` out  setup  +0.107             +0.143         +0.058             +0.068
  ``dec_*`` in    hold   +0.173             +0.208         +0.084             +0.095
  ``eq_*`` in     hold   +0.172             +0.208         +0.085             +0.095
  ``eq_*`` out    hold   +0.082             +0.049         +0.042             +0.033
  ``fft_*`` out   hold   +0.104             +0.071         +0.052             +0.043
  ``mac_*`` in    hold   +0.097             +0.140         +0.038             +0.051
  ``mac_*`` out   hold   +0.037             -0.004         +0.019             +0.007
  ``scan_*`` in   hold   +0.172             +0.208         +0.085             +0.095
  ``scan_*`` out  hold   +0.127             +0.094         +0.062             +0.053
  ==============  =====  =================  =============  =================  =============

  The views read more slack than the block at every data port, by up to
  0.21 ns at the slow corner and 0.10 ns at the fast one. At ``mac_out_*``
  the OpenSTA reading of hold at the slow corner is 4 ps tighter than the
  block. The reset ports read 1.7 to 2.6 ns more at the slow corner,
  because the views leave out their one-period bounds.
* Exceptions. Each exception and case analysis of the functional
  constraints was left out in turn and both the views and the block were
  timed again. The views hold the case analysis on ``scan_en`` and
  ``test_mode`` and the reset ports' hold false paths. They leave out the
  reset ports' ``set_max_delay`` of one period, which touches the
  ``rst_core_n`` and ``rst_fab_n`` arcs and no other, and the crossing
  exceptions between the clocks, which touch no port arc.

``make test-handoff-checks`` gave each read-back a broken view and passed
only because each refused it with its own message: a LEF cut in half, a pin
moved to another layer, a Liberty view without ``dec_valid`` (read by both
tools), a GDS with a changed ``sg13g2_inv_1`` and a multicycle on the NCO
loop.

CI time
-------

``.ci/run`` was timed on a clean clone of the release commit, with an empty
``HOME``, no other run on the machine, and its build folder emptied first.
It installed pytest, checked the tools and ran ``make ci``, which ended with
``ci: 8 passed, 0 failed`` after 287 s (4 min 47 s), inside the aim of
20 minutes. The sign-off function checks (lock to mutants) took about three
minutes of it, most of them in the mutants.

Not checked
-----------

* The views cover the functional mode at the slow and fast corners. There
  is no shift-mode or typical view.
* The items listed as open in the README stand as they did after r12.
