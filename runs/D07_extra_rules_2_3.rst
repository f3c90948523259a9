D07 the kit's extra DRC rules on the 16-lane layout of release 2.3
==================================================================

The check of D04 to D06, on the final GDS of the 16-lane layout of release
2.3 (P04, SO25; final DEF SHA-256 50ce4c1a...): a copy of
``signoff/ceq_top.toml`` outside the repository with ``[decks] extra_rules =
true`` and nothing else changed::

    signoff run COPY.toml -j 3 --only drc --out build/signoff/drc_16

It took 82 minutes at 3 threads, beside other runs::

    PASS  drc          3 of 3 items passed, 4938 s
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
maximum rule set: 0". For a while this check ran beside the same check on
the derivative and a whole sign-off run of a clean checkout, with six
KLayout processes of 2 to 5 GB each, until the machine ran out of memory and
the kernel ended that sign-off run (SO27 was started again from an empty
build folder). The derivative's check was stopped then and run again on its
own (D08). Not
checked, as in every run: the density rules (no fill is drawn) and the
inside of the kit's memories.
