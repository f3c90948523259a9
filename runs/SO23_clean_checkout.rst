SO23 releases 2.0, 2.1 and 2.2, make signoff in a clean checkout
================================================================

``make signoff`` in a clean clone of commit 53d2621, with ``build/`` a link
to an empty folder. It took 135 minutes, beside the extra DRC run D06 at the
start and the release run SO24 at the end, and ended with "make signoff:
passed". It built release 2.0 from synthesis to GDS, showed its final DEF
equal to the release's, made release 2.1 on it with the metal-only stage and
ran the stage's checks, built the derivative from its own synthesis to GDS,
and signed off the three configurations one after the other:

::

    final/6_final.def: OK
    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS ceq_top_eco2: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS ceq_top_lanes12: 30 passed; not applicable: frozen, rebuilt, levels, faults
    make signoff: passed

==================== ===================== ===================== =====================
Step                 Release 2.0           Release 2.1           Release 2.2
==================== ===================== ===================== =====================
Final DEF (SHA-256)  6727a8e8..., the      1dc7127c..., as in    11f4a4d4..., as in
                     release's             SO19 and SO20         R02 and SO22
Sign-off             PASS, 30, record      PASS, 31, record      PASS, 30, record
                     compared              compared, frozen      compared
                                           against 2.0
Views, read-backs    all pass, bad spare   all pass, bad spare   all pass, bad spare
                     maps fail             maps fail             maps fail
Stage checks                               constraints of both
                                           modes, router DRC,
                                           equivalence, 49
                                           rerouted nets, masks
Own checks           exceptions, four-     scan shift, four-     exceptions, four-
                     state, random start,  state, random start,  state, random start,
                     scan shift, TopMetal2 clock slew, TopMetal2 scan shift, TopMetal2
                     spacing, clock slew,  spacing               spacing, clock slew,
                     proofs                                      floorplan, pin order
Model insertion      pass at both corners  pass at both corners  pass at both corners
==================== ===================== ===================== =====================

The derivative's scan check shifted through all 22 chains (1,356 edges, none
failing), its floorplan check passed with its own targets, and its 618
signal pins stand in release 2.0's order along every edge. The hand-off
netlist of each release was proved equal to its RTL (the patched copies for
2.1 and 2.2). The formal proofs of the accumulator and the saturation counts
ran for release 2.0 on the head's units.
