D05 the kit's extra DRC rules on the layout of release 2.1
==========================================================

The check of D04, on the final GDS of release 2.1 (E06, SO19; the layout of
commit 2053ca1): a copy of ``signoff/ceq_top_eco2.toml`` outside the
repository with ``[decks] extra_rules = true`` and nothing else changed::

    signoff run COPY.toml -j 3 --only drc --out build/signoff/drc_r21

It took 62 minutes at 3 threads, beside SO20::

    PASS  drc          3 of 3 items passed, 3692 s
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
maximum rule set: 0". The new wires of the fix on Metal2 to Metal4 and the
24 used spares are in the checked GDS. Not checked, as in every run: the
density rules (no fill is drawn) and the inside of the kit's memories.
