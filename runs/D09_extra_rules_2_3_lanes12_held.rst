D09 the kit's extra DRC rules on the derivative of release 2.3 with the tap allocator held
==========================================================================================

The check of D07 and D08, on the final GDS of the derivative's layout of P05
(SO29, SO30, SO31; final DEF SHA-256 e6fb4124...): a copy of
``signoff/ceq_top_lanes12.toml`` outside the repository with ``[decks]
extra_rules = true`` and nothing else changed::

    signoff run COPY.toml -j 4 --only drc --out build/signoff/drc_12

It took 66 minutes at 4 threads, beside the release run SO31 for its first
37 minutes::

    PASS  drc          3 of 3 items passed, 3953 s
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
maximum rule set: 0", and none of the nine marker databases holds an item.

A first run of the same check at 3 threads, started after SO29, was stopped
after half an hour by the session's script that ends it when the machine's
free memory falls under 7 GB, with the clean-checkout run SO30 and a dry run
of CI beside it; both of those passed. The run above was started again from
an empty folder, with the limit at 5 GB, and was not stopped. Not checked, as
in every run: the density rules (no fill is drawn) and the inside of the
kit's memories.
