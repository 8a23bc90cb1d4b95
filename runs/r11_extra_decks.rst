r11: extra DRC rules, the stricter antenna deck, and sign-off with both
=======================================================================

Two checks that r09 and r10 left out were run on the GDS of r10 (commit
5bdc527). Both found nothing, and the sign-off configuration now runs the
kit's extra rules in every whole run.

Extra DRC rules
---------------

Sign-off's drc check was run alone with the kit's extra rules switched on, in
a scratch copy of the configuration that differed only in that key::

    PASS  drc          3 of 3 items passed, 1476 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist,
                  RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

The run took 25 minutes, well inside a whole run's time, so
``signoff/bsync.toml`` no longer turns the extra rules off.

Stricter antenna deck
---------------------

The kit's antenna deck counts a driver that only a higher metal joins as
protection, so it passes most nets whose only diode stands beside an SRAM
pin. A stricter copy of the deck, made at run time in a scratch folder by
taking that credit away (it is not kept in the repository), was run with
KLayout on the same GDS:

    klayout -b -r strict.drc -rd input=build/flow/final/bsync.gds \
        -rd topcell=bsync -rd report=antenna.lyrdb

It ran all rules from Ant.a to Ant.i in 13 minutes and reported no marker.
It was not seen to fail on a bad input and is not part of ``make signoff``.

Density
-------

The density rules were not run. The block draws no metal fill; the chip
adds it over the whole die.

Whole run with the extra rules
------------------------------

``make signoff`` was then run from a clean checkout of commit e932d99, with
the extra rules in the configuration. The layout was the same as in r09 and
r10::

    PASS  rtl          7 of 7 items passed, 948 s
            note: not a full proof: 440 of 23773 compare points rest on 20000 random cycles
    PASS  drc          3 of 3 items passed, 1539 s
            note: density was not checked
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS bsync: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's own checks passed after it: the final checks at three corners,
the floorplan check (123 of 123), the test of the final checks with a broken
bound, the scan shift through all eight chains and the four-state reset
check.

The rtl check proves 23,333 of 23,773 compare points. The other 440, in the
correlator's split products (``u_corr.e0_lo_q`` and its neighbours), rest on
20,000 random cycles, as sign-off allows; the equivalence check of the final
netlist against the synthesized one (equiv) is a full proof.
