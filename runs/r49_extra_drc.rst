r49: the kit's extra DRC rules on the 1.5 layout
================================================

A release run of sign-off leaves out the kit's extra DRC rules for a design
of over 10,000 cells. The 1.5 layout has new rail via stacks (two rows of
cuts on Via2 to Via4, 0.29 um apart) and 5,337 hold cells, so r49 ran
sign-off's drc check alone, without the release bar, on r48's final GDS and
DEF, which equal those of the release run r51:

::

    signoff run signoff/bsync.toml --only drc -D flow=build/flow4 -j 4 --out build/r49_drc/out

It ran 862 KLayout rules and found nothing, in 24 min 18 s of wall time and
at most 3.9 GB. The lines of its report:

::

    PASS  drc          3 of 3 items passed, 1458 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules

Each of the six extra decks ended with "Number of DRC errors for maximum
rule set: 0", and the front, back and well decks wrote no marker.

==================  ==========  ===========  =======
run                 layout      rules        markers
==================  ==========  ===========  =======
r42 (extra rules)   1.4         862          0
r45 (flow's DRC)    1.5 trial   router       103,785 cut spacing, cuts 0.22 um apart
r49 (extra rules)   1.5         862          0
==================  ==========  ===========  =======

The density rules were not run, because the block draws no metal fill and
the chip adds it.
