B02 AXI4-Lite readies and valids at the resets
==============================================

Two faults of the AXI4-Lite port at resets stood in every release up to 2.2.
``s_axi_bvalid`` and ``s_axi_rvalid`` took the register reset from its port
register, so a response that the master had held back stayed valid for one
``axi_clk`` cycle after the edge that samples ``s_axi_aresetn`` low. A master
out of reset after the minimum length of one cycle then took a stale response
at the next edge. The readies took the core reset only from its port
register, so where the first edge that samples ``rst_n`` low (E0) is also an
``axi_clk`` edge they stayed high after E0, and a held address or data channel
was transferred at E0 + 2, the core's first reset edge.

Mend and test
-------------

``axi_reset/rtl.patch`` gates the next values of both valids with the
``s_axi_aresetn`` input and adds the ``rst_n`` input, as a new input of
``ceq_axi_regs``, to the readies' next value. ``axi_reset/tb.patch`` adds the
rules of the interface document (section "Resets") to the bench's protocol
checker, at every ``axi_clk`` edge of every run from the first reset on, and
adds the run ``resetedge`` (``axi_reset/design.patch``) with 14 trials: a read
and a write response held across a register reset of one ``axi_clk`` cycle,
with the master's ready raised after the edge that samples the reset; and a
COEF write and a CLUSTER read held valid across a core reset of two cycles,
with E0 on an ``axi_clk`` edge or between two and the valids raised 0, 1 or 2
edges after E0. Each trial checks the response (SLVERR where ``rst_n`` was
sampled low before an ``axi_clk`` edge from the first transfer to the
response) and the register's content after it.

Before the mend
---------------

``make check-reset-unmended`` builds the 16-lane sources with every patch but
``axi_reset/rtl.patch`` and runs the sign-off command's bench check on them,
which must fail (28 s)::

    FAIL  bench        10 of 16 items passed, 27 s
            fail run/test=burst: BENCH FAIL, after: ERROR axi at 180878594: core reset sampled at edge 28016 or the clk edge before: awready 1, wready 1, arready 1
            fail run/test=crossreset: BENCH FAIL, after: ERROR axi at 893602: core reset sampled at edge 120 or the clk edge before: awready 1, wready 1, arready 1
            fail run/test=restart: ...
            fail run/test=saturation: ...
            fail run/test=clip: ...
            fail run/test=resetedge: BENCH FAIL, after: ERROR resetedge at edge 103: read response held across a register reset: bvalid 0 and rvalid 1 after edge 102, which sampled s_axi_aresetn low
    check-reset-unmended: the bench failed on the sources without the mend

The run ``resetedge`` shows both faults in 16 error lines, 8 from the run's
own checks and 8 from the protocol checker::

    ERROR resetedge at edge 104: read response held across a register reset: stale response taken at edge 104, the first edge after the reset
    ERROR resetedge at edge 137: write response held across a register reset: bvalid 1 and rvalid 0 after edge 136, which sampled s_axi_aresetn low
    ERROR resetedge at edge 176: COEF write with the core reset from edge 174 (E0) on an axi_clk edge, valid after E0 + 0: write address and write data transferred at edge 176 (E0 + 2), though the readies must be low after edge 174
    ERROR resetedge at edge 294: CLUSTER read with the core reset from edge 292 (E0) on an axi_clk edge, valid after E0 + 0: read address transferred at edge 294 (E0 + 2), though the readies must be low after edge 292

Five more runs fail on the checker's rule for the core reset, since their
core resets fall on ``axi_clk`` edges too. In the simulator's four states
every run fails on the unmended copy, because the valids are unknown after
the first edge that samples ``s_axi_aresetn`` low, where the mend makes them
low.

After the mend
--------------

On the 16-lane sources every one of the 12 bench runs passes, in the
simulator and in the sign-off command's bench check (16 of 16 items, SO25
and SO27); at 12 lanes, on the derivative's copy, all 12 runs pass as well
(SO26). In ``resetedge``
an access whose valids rise at E0 to E0 + 2, with E0 on an ``axi_clk``
edge, is transferred at E0 + 6, after the reset, and answered OKAY. With E0
between two edges and the valids raised at once, it is transferred at
E0 + 1, where the readies fall, and answered SLVERR with no effect; raised
later, it is transferred at E0 + 5 and answered OKAY. The random-start check
(seeds 3 and 11) passes all 24 runs on the mended copy. Coverage and mutants
are in SO25 and SO26.

Not covered: only the minimum core reset length of two cycles and three
valid offsets in each phase are tried in ``resetedge``; the checker's rules
apply in every run, at the reset lengths of the other runs.
