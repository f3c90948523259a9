SO30 release 2.3, make signoff, clean checkout
==============================================

``make signoff`` in a clean clone of commit 8932c0a next to the main
checkout, with ``build/`` linked to an empty folder, so that the lock applies.
It built both layouts side by side (``make layouts``), each to the final DEF
of its run (SHA-256 50ce4c1a... at 16 lanes, as in P04, and e6fb4124... at
12 lanes, as in P05), then wrote the views of each, ran the sign-off command,
the own checks and the model insertion check, and ended with::

    make signoff: passed

It took 123 minutes, beside a dry run of CI on another clean clone (commit
d370fe9, which passed in 52 minutes) and, for its first half hour, the
kit's extra DRC rules on the derivative (stopped, see D09).

16 lanes
--------

::

    PASS  mutants      2 of 2 items passed, 2327 s
            note: all: set aside by rule, without proof, and redrawn: 30. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS ceq_top: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure matches the rows that SO25 recorded. The own checks give what
SO27 gave on the same layout: views read back (spare map 1,404 cells in 54
clusters), no exception on the gather, reduction, error unit or the lanes'
error registers, no unknown control output after reset, 24 of 24 bench runs
from a random start, 22 chains shifting through, no TopMetal2 shape,
clock-path slew at the slow corner 0.269 ns in the tree, 0.191 ns at
register clock pins and 0.126 ns at memory clock pins (limit 0.3 ns), the
618 signal pins at release 2.0's places, both proofs, and the models within
0.01 ps of the flat block.

12 lanes
--------

::

    PASS  mutants      2 of 2 items passed, 1526 s
            note: all: set aside by rule, without proof, and redrawn: 31. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ceq_top_lanes12: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every figure matches the rows that SO29 recorded, power 104.08 mW among them.

================================== ==========================================
Own check                          Result
================================== ==========================================
Views read back                    LEF (323 inputs with gate area, 274
                                   outputs with diffusion area), Liberty at
                                   both corners (every port within 3.3 ps of
                                   the flat block with drivers), netlist
                                   (equal to the RTL at 12 lanes), SDC and
                                   spare map (1,300 cells in 50 clusters)
Exceptions                         none on the gather, reduction, error unit
                                   or the lanes' error registers
Four-state run                     no unknown control output after reset
Random start, seeds 3 and 11       24 of 24 bench runs pass
Scan shift                         22 chains (645 registers in chains 0, 8
                                   and 15, 646 in the other clk chains, 236
                                   on axi_clk), 0 failing
TopMetal2 spacing                  no TopMetal2 shape
Clock-path slew, slow corner       clock tree 0.253 ns (at
                                   clkbuf_2_4_0_clk/A), register clock pins
                                   0.171 ns, memory clock pins 0.116 ns
                                   (limit 0.3 ns); typical and fast pass
Floorplan                          passes with the derivative's targets
Pin places and order               618 signal pins at release 2.2's places,
                                   in the 16-lane layout's order
Model insertion                    within 0.01 ps of the flat block at both
                                   corners; at the hand-off driver within
                                   0.8 ps of the insertion report
================================== ==========================================

The derivative's clock trees end at the slow corner between 1.870 and
2.226 ns after ``clk`` (mean 1.983 ns) and between 1.935 and 2.039 ns after
``axi_clk`` (mean 1.986 ns); the integration notes give both corners.

Not run here: the kit's extra DRC rules (D07, D09) and the release runs
(SO28, SO31).
