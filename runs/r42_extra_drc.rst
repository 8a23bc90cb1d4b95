r42: the kit's extra DRC rules on the 1.4 layout
================================================

A release run of sign-off leaves out the kit's extra DRC rules for a design
of over 10,000 cells, so they had last run on the 1.2 layout (r21's files).
r42 ran sign-off's drc check alone, without the release bar, on the final
GDS and DEF of the 1.4 release run r41:

::

    signoff run signoff/bsync.toml --only drc -D flow=<r41's build>/flow -j 4 --out build/r42_drc/out

It ran 862 KLayout rules, against the 590 of a release run, and found
nothing. It took 28 min 9 s of wall time and at most 3.8 GB, most of it in
one extra deck (24.8 min). The lines of its report:

::

    PASS  drc          3 of 3 items passed, 1686 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_256x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked
    gds/wires  pass  0 shapes of the database are missing from the GDS
    gds/cells  pass  0 cells differ between the GDS and the database
    deck       pass  ran 862 KLayout rules

Each of the six extra decks and the front, back and well decks ended with
"Number of DRC errors for maximum rule set: 0" or no marker in its report.

==================  ==========  ===========  ===========
run                 layout      rules        markers
==================  ==========  ===========  ===========
r21 (extra rules)   1.2         extra rules  0
r41 (release)       1.4         590          0
r42 (extra rules)   1.4         862          0
==================  ==========  ===========  ===========

No violation means no change to the flow, so release 1.4.1 keeps the 1.4
layout. The density rules were not run, because the block draws no metal
fill and the chip adds it.
