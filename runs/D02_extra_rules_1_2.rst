D02 the kit's extra DRC rules on the layout of release 1.2
==========================================================

The same check as D01, on the final GDS of the ECO (final DEF SHA-256
74540e45..., the layout of commit a15eff7 that SO12 rebuilt). The
configuration of release 1.2 leaves the extra rules out, as a release run
does, so this run used a copy of ``signoff/ceq_top_eco1.toml`` outside the
repository with ``[decks] extra_rules = true`` and nothing else changed::

    signoff run COPY.toml -j 3 --only drc --out build/signoff/drc_r12

It took 69 minutes at 3 threads::

    PASS  drc          3 of 3 items passed, 4118 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

==================== ==================================================
Item                 Result
==================== ==================================================
gds/wires            0 shapes of the database missing from the GDS
gds/cells            0 cells differ between the GDS and the database
deck                 862 KLayout rules, main and extra, 0 markers
==================== ==================================================

No marker was found, so nothing had to be fixed in the ECO stage.

Every extra deck's log ends with "Number of DRC errors for maximum rule set:
0". The first two attempts ran on layouts that the ECO replaced before they
ended, and a third was stopped to leave memory to SO12. Not checked, as in
every run: the density rules (no fill is drawn) and the inside of the kit's
memories.
