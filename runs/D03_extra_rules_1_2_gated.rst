D03 the kit's extra DRC rules on the layout of release 1.2
==========================================================

The check of D01 and D02, on the final GDS of the ECO with clock-gated
counters (E03, final DEF SHA-256 8ef1f5f8..., the layout of commit ae015fa),
which replaced the layout that D02 checked. As there, a copy of
``signoff/ceq_top_eco1.toml`` outside the repository with
``[decks] extra_rules = true`` and nothing else changed::

    signoff run COPY.toml -j 3 --only drc --out build/signoff/drc_r13

It took 76 minutes at 3 threads, beside SO13, a CI dry run and the start of
SO14::

    PASS  drc          3 of 3 items passed, 4571 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

==================== ==================================================
Item                 Result
==================== ==================================================
gds/wires            0 shapes of the database missing from the GDS
gds/cells            0 cells differ between the GDS and the database
deck                 862 KLayout rules, main and extra, 0 markers
==================== ==================================================

Every extra deck's log ends with "Number of DRC errors for maximum rule set:
0". No marker was found, so nothing had to be fixed in the ECO stage. Not
checked, as in every run: the density rules (no fill is drawn) and the
inside of the kit's memories.
