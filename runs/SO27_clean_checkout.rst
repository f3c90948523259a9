SO27 release 2.3, make signoff, clean checkout
==============================================

``make signoff`` in a clean clone of commit e400162 next to the main
checkout, with ``build/`` linked to an empty folder, so that the lock applies.
It built both layouts side by side (``make layouts``), each to the final DEF
of P04 (SHA-256 50ce4c1a... and 22c1cd9a...), then wrote the views of each,
ran the sign-off command, the own checks and the model insertion check, and
ended with::

    make signoff: passed

It took 116 minutes, beside the kit's extra DRC rules on the
derivative (run D08) for part of the time. A first clean run of the same
commit was ended by the kernel when the machine ran out of memory, with the
extra DRC rules of both layouts running beside it (D07); it was started
again from an empty build folder.

16 lanes
--------

::

    PASS  mutants      2 of 2 items passed, 1995 s
            note: all: set aside by rule, without proof, and redrawn: 30. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure matches the rows that SO25 recorded. The mutant that survived in
SO25 was set aside here by sign-off's own rule for reads that no output uses.

================================== ==========================================
Own check                          Result
================================== ==========================================
Views read back                    LEF, Liberty at both corners, netlist
                                   (equal to the RTL), SDC and spare map
                                   (1,404 cells in 54 clusters)
Exceptions                         none on the gather, reduction, error unit
                                   or the lanes' error registers
Four-state run                     no unknown control output after reset
Random start, seeds 3 and 11       24 of 24 bench runs pass
Scan shift                         22 chains, 0 failing
TopMetal2 spacing                  no TopMetal2 shape
Clock-path slew, slow corner       clock tree 0.269 ns, register clock pins
                                   0.191 ns, memory clock pins 0.126 ns
                                   (limit 0.3 ns); typical and fast pass
Pin places                         618 signal pins at release 2.0's places
Proofs                             accumulator and saturation counts pass
Model insertion                    within 0.01 ps of the flat block at both
                                   corners
================================== ==========================================

12 lanes
--------

::

    PASS  mutants      2 of 2 items passed, 1542 s
            note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    OPEN  goals        7 of 8 items passed, 0 s
            fail power_mw: 105.6 (at most 105) [open: 105.60 mW against the derivative's own goal of 105 mW ...]
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF OPEN ceq_top_lanes12 (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, levels, faults

Every figure matches the rows that SO26 recorded. The one failing item is
the derivative's own power goal, which ``signoff/pending`` lists, so the run
ends SIGNOFF OPEN and exits 0, and ``make signoff`` counts it as no failure.
The derivative of release 2.3 is therefore not signed off.

================================== ==========================================
Own check                          Result
================================== ==========================================
Views read back                    LEF, Liberty at both corners, netlist
                                   (equal to the RTL at 12 lanes), SDC and
                                   spare map (1,300 cells in 50 clusters)
Exceptions                         none on the gather, reduction, error unit
                                   or the lanes' error registers
Four-state run                     no unknown control output after reset
Random start, seeds 3 and 11       24 of 24 bench runs pass
Scan shift                         22 chains, 0 failing
TopMetal2 spacing                  no TopMetal2 shape
Clock-path slew, slow corner       clock tree 0.232 ns, register clock pins
                                   0.174 ns, memory clock pins 0.117 ns
                                   (limit 0.3 ns); typical and fast pass
Floorplan                          passes with the derivative's targets
Pin places and order               618 signal pins at release 2.2's places,
                                   in the 16-lane layout's order
Model insertion                    within 0.01 ps of the flat block at both
                                   corners
================================== ==========================================

Not run here: the kit's extra DRC rules (D07, D08), and a release run. The
derivative cannot pass one while its power goal is open, and no release run
of the 16-lane layout was made in this session.
