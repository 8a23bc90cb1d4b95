r149 and r150: make signoff after release 1.8
=============================================

r149 was ``make signoff`` on a clean clone of ``12dc988``, the commit after
release 1.8 that changes only documents, with ``build/`` linked to a folder
of its own and the clone beside the locked files. It took 115 min and
ended with exit status 2. It built the layout from the RTL, and its
hand-off equals release 1.8's: all 18 files have the content hashes of
``runs/handoff_manifest_1_8.csv`` (``make manifest MANIFEST_COMPARE=...``,
0 files not the same).

Both configurations passed, with the figures of r148::

    bsync: SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults
    bsync_142: SIGNOFF PASS bsync_142: 30 passed; not applicable: frozen, rebuilt, levels, faults

======================================  ===========  ===========
figure                                  r148         r149
======================================  ===========  ===========
setup, slow, 6.25 ns                    +0.225 ns    +0.225 ns
setup, slow, 7.04 ns                    +1.015 ns    +1.015 ns
hold, fast, both modes                  +0.127 ns    +0.127 ns
power at 160 / 142 MHz                  87.10 /      87.10 /
                                        77.41 mW     77.41 mW
static drop, 160 MHz                    0.18%        0.18%
======================================  ===========  ===========

One project check failed, the timing correlation, as in r148, and its test
then did not run::

    correlation: FAIL slow sram_read_ctx: the flow reads 0.011 ns more slack than sign-off (u_ctx.u_ctx.u_mem/A_DOUT[31] -> u_ctx.dout_q[31]$_DFF_PP0_/D)
    correlation: FAIL the flow reads at most +0.011 ns more slack than sign-off on 112 paths (tolerance 0.010 ns)
    make[1]: *** [mk/correlation.mk:24: timing-correlation] Error 1
    make: *** [Makefile:138: signoff] Error 1

Every other check passed. The lines with FAIL or ERROR that the log shows
besides these come from the tests of the checks, which feed each check a
bad input and pass only when it fails, for example::

    reset_order: FAIL lead -1.744 ns under the margin of 0.100 ns
    test-reset-order: PASS, the slow sampler fails the check
    power-grade: FAIL 77.86 mW at 7.04 ns against 1.0 mW
    power-grade: FAIL, no total in build/power_grade/cut.log
    test-power-grade: PASS, the low limit and the cut log failed as they must
    mtbf: ERROR build/flow/mtbf/bad_inputs/fit_slow.tsv: no fit for data_fall
    sync_timing: FAIL no path from clk_fab to clk_core
    test-mtbf: PASS, all five bad inputs failed as they must

The same holds for the clock report, droop, antenna, current density and
failure rate checks, whose own runs passed: the clock report gave
``clk_core registers insertion 1.316 to 1.600 mean 1.492 skew 0.284 ns``
before its test fed it tighter limits, and the log has ``droop: PASS at
both corners``, ``antenna_markers: PASS 0 markers``, ``em_check: PASS,
worst ratio 0.801``, ``mtbf: PASS every synchronizer and the block over
1e+05 years`` and ``reset_order: PASS`` at both corners.

r150 was ``make signoff`` on a clean clone of ``6201631``, which adds the
case ``wb_skid``, the tap register bench and the unit benches with their
mutants to the project's checks. It took 89 min and ended the same way:
both configurations passed with 30 checks each and the same figures, the
hand-off again has the content hashes of release 1.8 (18 of 18 files), and
the timing correlation was the only project check that failed
(``make: *** [Makefile:139: signoff] Error 1``). The new checks passed::

    survivors: PASS, the bench fails on every mutant
    test-bench-cases: PASS, wb_skid fails on the read responses of the changed copy and the cases pass on the RTL
    tap-regs: PASS at MF_TAPS 16 48, in Verilator and in the four-state simulator
    test-tap-regs: PASS, the changed RTL fails 121 reads of high tap registers at 48 (121 in the four-state simulator), the real RTL passes

The commit after it, ``6ad051a``, changes only the name under which
``test-tap-regs`` prints its four-state run of the faulty copy.
