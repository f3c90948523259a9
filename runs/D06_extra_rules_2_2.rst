D06 the kit's extra DRC rules on the layout of release 2.2
==========================================================

The check of D04 and D05, on the final GDS of the derivative (R02, SO22;
final DEF SHA-256 11f4a4d4...): a copy of ``signoff/ceq_top_lanes12.toml``
outside the repository with ``[decks] extra_rules = true`` and nothing else
changed::

    signoff run COPY.toml -j 3 --only drc --out build/signoff/drc_r22

It took 47 minutes at 3 threads, beside a CI dry run and SO23::

    PASS  drc          3 of 3 items passed, 2830 s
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
maximum rule set: 0", including the corner above the lowered delay line and
the capture flops that stand in the nearest free piece of their rows. Not
checked, as in every run: the density rules (no fill is drawn) and the
inside of the kit's memories.
