D08 the kit's extra DRC rules on the derivative of release 2.3
==============================================================

The check of D07, on the final GDS of the twelve-lane layout of release 2.3
(P04, SO26; final DEF SHA-256 22c1cd9a...): a copy of
``signoff/ceq_top_lanes12.toml`` outside the repository with ``[decks]
extra_rules = true`` and nothing else changed::

    signoff run COPY.toml -j 3 --only drc --out build/signoff/drc_12

It took 68 minutes at 3 threads, beside the clean-checkout run SO27::

    PASS  drc          3 of 3 items passed, 4064 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

==================== ==================================================
Item                 Result
==================== ==================================================
gds/wires            0 shapes of the database missing from the GDS
gds/cells            0 cells differ between the GDS and the database
deck                 862 KLayout rules, main and extra, 0 markers
==================== ==================================================

Each of the six extra decks' logs ends with "Number of DRC errors for
maximum rule set: 0". A small script of the session stopped this check if
the machine's free memory fell under 7 GB, so that the sign-off run beside it
would not be ended again as in D07; it did not have to. Not checked, as in
every run: the density rules (no fill is drawn) and the inside of the kit's
memories.
