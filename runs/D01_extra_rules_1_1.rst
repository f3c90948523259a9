D01 the kit's extra DRC rules on the layout of release 1.1
==========================================================

Release runs leave out the kit's extra DRC rules at this size, and the
clean-checkout run of release 1.1 (SO9) did not reach them, so no run of them
existed for the layout of release 1.1. This run is the sign-off command's drc
check alone, with the extra rules, on the final GDS of release 1.1 (final DEF
SHA-256 a78eda7e..., the layout of commit 81c978c), in the main checkout at
commit 1d8b1f1 with its configuration then (no ``[decks]`` table, so the
extra rules ran)::

    signoff run signoff/ceq_top.toml -j 4 --only drc --out build/signoff/drc_r11

It took 56 minutes at 4 threads, most of it in the extra decks, which run on
one core each (the longest 51 minutes, 5.8 GB)::

    PASS  drc          3 of 3 items passed, 3337 s
            note: black boxes, not checked inside: RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_256x32_c2_bm_bist (the kit's)
            note: density was not checked

==================== ==================================================
Item                 Result
==================== ==================================================
gds/wires            0 shapes of the database missing from the GDS
gds/cells            0 cells differ between the GDS and the database
deck                 862 KLayout rules, main and extra, 0 markers
==================== ==================================================

Every deck log ends with "Number of DRC errors for maximum rule set: 0". The
layout of release 1.1 is clean under the extra rules, as every layout of
release 1.0 was (SO2, SO3, SO5, SO6). Not checked, as in every run: the
density rules (no fill is drawn) and the inside of the kit's memories.
