r23 and r24: the first 1.3 ECO layouts
======================================

r23 was the first sign-off of a 1.3 layout: the ECO stage of commit
``d595944`` on the 1.2 layout rebuilt at HEAD, before the review's changes
to the ECO script, timed and checked by the ECO configuration with every
group but the function checks (``signoff run signoff/bsync_eco.toml
--only logic,timing,layout,decks,goals``, 28 min 10 s with 8 jobs). The
bench patch did not exist yet. r24 is the record run on the layout of the
reviewed script (commits ``24a152c`` to ``1e0e2e7``, with the bench patch
of ``a4b2d76`` applied to the sources): the whole ECO configuration with
``--record`` (29 min 57 s), which wrote the ``bsync-eco`` rows of
``runs/signoff.csv``. Neither is a clean checkout.

r23 failed
----------

::

    PASS  frozen       11 of 11 items passed, 215 s
    PASS  slack        39 of 39 items passed, 110 s
    PASS  drc          3 of 3 items passed
    PASS  rtl          7 of 7 items passed, 1029 s
    ERROR goals        7 of 8 items passed, 0 s
            error bench_east_samples_per_kcycle: this run measured no figure bench_east_samples_per_kcycle
    SIGNOFF FAIL bsync-eco (not signed off): 23 passed; failed: goals

Every layout, timing and deck check passed; the goal on the bench's
throughput failed because ``--only`` left the bench out, so the run proves
nothing about the function. Its layout took 83 spare cells in 10 islands
and rerouted 182 nets. The review that followed (C1 to C14 in the design
review) changed the script: strobe flops only on ungated ``clk_core``
leaves, one an island, joined to a scan chain; clock nets always fixed for
the router; the islands filled for both counters in turn; a local strobe
taken from the root buffer or the flop where an island's buffer is used.
The layout of r24 takes 82 cells in 9 islands and reroutes 177 nets.

r24 passed
----------

::

    PASS  frozen       11 of 11 items passed, 257 s
            pass base_layers: 0 changes
            pass clock_tree: 0 changes
            pass layer/Via4: 0 changes
            pass layer/Metal5: 0 changes
            pass layer/TopMetal1: 0 changes
    PASS  bench        16 of 16 items passed, 61 s
    PASS  mutants      2 of 2 items passed, 1176 s
    PASS  drc          3 of 3 items passed, 1789 s
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS bsync-eco: 30 passed; not applicable: rebuilt, levels, faults, record

With ``--record`` the record check is not applicable; the drc check took
the kit's extra rules (this was not a release run). On r24's files, ``make
eco-checks``, ``eco-equiv``, ``test-eco-equiv``, ``eco-handoff`` and
``eco-droop`` passed (``build/eco`` of the working tree).

Before and after
----------------

1.2 is the layout that the ECO starts from, rebuilt at HEAD and equal to
r22's (``make baseline-1-2``); its figures are r22's.

==================================  =================  =================  =================
figure                              1.2 (r22)          r23                r24
==================================  =================  =================  =================
setup, func, slow / typ / fast      +0.443 / 2.024     +0.443 / 2.024     +0.443 / 2.024
                                    / 2.615 ns         / 2.615 ns         / 2.615 ns
hold, func, slow / typ / fast       +0.334 / 0.184     +0.334 / 0.184     +0.334 / 0.184
                                    / 0.071 ns         / 0.071 ns         / 0.071 ns
setup, shift, slow / typ / fast     +26.19 / 26.84     +26.19 / 26.84     +26.19 / 26.84
                                    / 27.21 ns         / 27.21 ns         / 27.21 ns
hold, shift, slow / typ / fast      +0.334 / 0.184     +0.334 / 0.184     +0.334 / 0.184
                                    / 0.071 ns         / 0.071 ns         / 0.071 ns
NCO loop / moving sums, slow        +0.663 / +0.841    not run            +0.663 / +0.841
static drop, worst rail             0.28% (3.39 mV)    0.28% (3.39 mV)    0.28% (3.39 mV)
droop, worst region                 47.2 of 81.3 mV    not run            47.2 of 81.3 mV
power, typical, workload            76.54 mW           76.55 mW           76.55 mW
spare cells used                    0                  83 in 10 islands   82 in 9 islands
nets rerouted                       0                  182                177
masks changed                       none               not compared       Via1, Metal2, Via2,
                                                                          Metal3, Via3, Metal4
==================================  =================  =================  =================

The worst paths of the block are those of 1.2; the ECO's own paths are not
among them. On r24's layout the worst paths through the nets that the ECO
rewired (``flow/eco_paths.tcl``, one mode at one corner a session) have
+0.585 ns of setup at the slow corner (a burst control register, through a
rerouted neighbour) and +0.146 ns of hold at the fast corner (the scan
link from the REPORT_DROPS strobe flop into ``report_drops[9]``). Every
clock arrival is within 9.1 ps of 1.2's (``make eco-clocks``), the
coupling of new wires beside clock wires.
