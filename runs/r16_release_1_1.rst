r16: release 1.1
================

Release 1.1 is commit ``eb5e365``. A clean checkout of it ran ``make signoff
SIGNOFF_ARGS=--release`` in 52 minutes. The run built release 1.0 from
synthesis to GDS, ran the ECO on its final database, wrote and read back the
hand-off views of both releases, ran the sign-off command on both
configurations with the release bars, and then the project's own checks on
both layouts. ``make manifest`` and ``make eco-manifest`` with
``MANIFEST_RUN=r16`` then listed the hand-off files.

A first release run on ``c020604`` stopped after 4 minutes, in the read-back
of the 1.1 GDS. The rule that keeps the 1.0 stages out of the ECO folder had
also left out the settings of the GDS merge, so the read-back got no
technology file. ``eb5e365`` keeps only the stage and GDS rules out of that
folder.

Verdicts
--------

Release 1.0 (``signoff/bsync.toml``)::

    PASS  mutants      2 of 2 items passed, 642 s
    PASS  rtl          7 of 7 items passed, 1007 s
            note: not a full proof: 442 of 23770 compare points rest on 20000 random cycles
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

Release 1.1 (``signoff/bsync_eco.toml``)::

    PASS  frozen       5 of 5 items passed
    PASS  mutants      2 of 2 items passed, 692 s
    PASS  rtl          7 of 7 items passed, 1050 s
            note: not a full proof: 445 of 23821 compare points rest on 20000 random cycles
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync-eco: 31 passed; not applicable: rebuilt, levels, faults

Every other check of both passed. At a release the kit's extra DRC rules are
left out for a design of over 10,000 cells; they ran on the 1.1 layout in
r15 and on the 1.0 layout in r12, and found nothing. No item is pending.

Figures
-------

========================================  =================  =================
figure                                    1.0                1.1
========================================  =================  =================
setup slack, slow                         +0.674 ns          +0.674 ns
hold slack, slow / typical / fast         +0.178 / +0.117 /  +0.178 / +0.117 /
                                          +0.057 ns          +0.057 ns
NCO loop / worst moving sum, slow         +0.742 / +0.733 ns +0.742 / +0.733 ns
power, workload, typical                  93.91 mW           94.03 mW
synthesized cells                         55,446             55,522
cells added / moved / resized / removed                      86 / 0 / 0 / 0
nets rerouted                                                175
scan flops, longest chain                 7,295, 925         7,311, 941
mutants, full draw / control              29 of 30, 18 of    30 of 30, 19 of
                                          20                 20
coverage, lines / branches                99.5% / 98.4%      99.5% / 98.8%
compare points left to random cycles      442 of 23,770      445 of 23,821
========================================  =================  =================

The 1.0 figures equal r12's and r13's, and sign-off's record check held
both configurations to ``runs/signoff.csv``. Of the 13 files of the 1.0
hand-off folder, 12 have the same SHA-256 as in r13's manifest (LEF, SDC,
netlist, SPEF and both Liberty views among them); the GDS differs only by
the cells' time stamps, as between r12 and r13. Release 1.0 therefore still
rebuilds from the 1.1 checkout. The manifest of release 1.0 stays that of
r13; that of release 1.1 is ``runs/handoff_manifest_1_1.csv``.

In 1.1 the two control survivors of sign-off's draw are the report queue
head without its reset and bit 6 of the idle span counter, and the full
draw has none: the patched bench catches the seed forward mutant. ``make
formal`` proved both survivors and the ``trk_start`` mutant to change no
output, and refuted the three mutations that do (``formal: 6 passed, 0
failed``).

The project's checks
--------------------

* 1.0: final checks at three corners, floorplan check (123 passed), test of
  the final checks, clock report, hand-off read-back and its broken inputs,
  scan shift through 7,295 flops with the cut copy failing, four-state reset
  check.
* 1.1: the same on the ECO layout (scan shift through 7,311 flops), the 1.1
  LEF equal to the 1.0 LEF byte for byte, ``make eco-equiv`` (EQUIVALENT)
  and its broken copy (NOT-EQUIVALENT), and ``make formal``.

The views of 1.1 differ from the flat block as those of 1.0 do: at the slow
corner +0.045 to +0.168 ns for setup and -0.004 to +0.207 ns for hold
(OpenSTA), at the fast corner +0.015 to +0.079 ns and +0.000 to +0.095 ns.

Not run: the stricter antenna deck and the kit's extra DRC rules on the 1.1
GDS of this run (the extra rules ran in r15 on the same layout), the density
rules. CI (``.ci/run`` on a clean clone with an empty ``HOME``) passed on
``3fb5a3c``, the commit of this record, in 8 min 8 s.
