Muscadine-CEQ design review
===========================

The plan was reviewed against the requirements and the IHP SG13G2 kit by
working concrete cases through it. Each finding below has the failing case,
its severity, the fix now in the specification, and the test or run that
covers it. A second set of cases, found later by reading the plan, is listed
after the first.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Carrier 0's error is loaded at edge 18 and carrier 1's at edge 26.
       Carrier 0's update reads at edges 23 to 25 reach the multiplier after
       carrier 1's error has replaced carrier 0's, so 36 of 96 carrier-0 taps
       adapt with the wrong error.
     - serious
     - Each lane keeps one error register set per carrier, selected by the
       cluster's carrier.
     - Bench run ``test=adapt`` (carrier 1's AMP at 0 first), every
       coefficient compared with the model; RTL assertion that every update
       uses its own carrier's set.
   * - R2
     - With input rms 30 LSB (P = 1,800, lead 10) and STEP 0, an error of 300
       shifted by 10 rounds to 0, so no tap moves.
     - serious
     - The error is broadcast unshifted with a shift count per antenna, and
       each lane shifts the product e x conj(x) with round half up.
     - Model self-check (e = 300, x = 30 gives 9); bench run ``test=power``
       from zero input to full scale with STEP 0 and 15, matched to the
       model.
   * - R3
     - A reset of one clock domain leaves the other side of a toggle
       handshake set, so a request is replayed or answered and never done; a
       one-cycle core reset can be missed by ``axi_clk``.
     - serious
     - Each reset is carried into the other domain as a registered level and
       clears the crossing on both sides; no address is taken during either
       reset; a pending core access ends with SLVERR; events are sticky.
     - Bench run ``test=crossreset``: each reset at every ``clk`` cycle of an
       AXI write and read of each kind, in both ``axi_clk`` phases; bench run
       ``test=resets`` in mid-traffic.
   * - R4
     - During the reset no coefficient gate is enabled, so 6,144 coefficient
       registers never see a reset edge and stay unknown.
     - serious
     - Every clock-gate enable includes its domain's reset.
     - The own four-state check from an all-unknown start (``make
       check-xprop``); sign-off's gate-level runs from three random starts
       and all ones (SO1).
   * - R5
     - The delay-line macros have no reset, so a path at a long delay reads
       unknown words for about 250 chips and corrupts the coefficients for
       good.
     - serious
     - The delay line is cleared to zero in 64 cycles after the core reset,
       and no schedule starts before the clear ends.
     - Bench run ``test=resets``: a path at delay 447 waits from the first
       cycle after the reset, chips matched to the model from the first.
   * - R6
     - The chip buffers' pins are on the macro's bottom edge; mirrored, they
       would face the die edge.
     - serious
     - The chip buffers are placed R0 with their pins facing south into the
       core.
     - Floorplan check on the placed design (P02), seen to fail on an MX
       chip buffer.
   * - R7
     - ``axi_clk`` can reach the pins one divider delay after ``clk``, which
       fails hold on the paths between the clocks.
     - serious
     - A pin-to-pin tolerance of 0.15 ns is stated in the integration notes
       and added to the uncertainty between the clocks.
     - Sign-off slack at the slow and fast corners with the tolerance in the
       SDC (R01, SO1): no negative hold slack.
   * - R8
     - A beat burst makes an overrun, and a dropped chip's write slots would
       be lost, leaving the writer behind for good.
     - moderate
     - The writer writes in the write slots and in every idle cycle, from a
       16-word queue, and a dropped chip does not take the writer's slots.
     - Bench run ``test=burst``: the densest allowed beats after the first
       chips, then regular chips, matched to the model.
   * - R9
     - The two-port macro's slow clock-to-output leaves no time for the
       bypass mux and the wire to the edge register.
     - moderate
     - Read data is captured at the macro pins, then the bypass, then the
       output register; the read latency is 3.
     - Sign-off slack from each chip buffer's B_CLK (R01); the same-entry
       read in the bench runs' despreader checks.
   * - R10
     - At 14 lanes a window at word offset 3 spans five words.
     - minor
     - The word count is ceil((LANES + 3) / 4).
     - Bench run ``test=windows``: windows at all four word offsets at 16
       lanes, where one spans five words.
   * - R11
     - At 16 lanes about 15,800 registers do not fit 16 chains of 800.
     - minor
     - The chain count is ceil(registers / 800) for the chosen lane count.
     - 22 chains of at most 800 registers (P02); the own scan shift check
       (``make check-scan``) through every chain.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - S1
     - Beats that arrive during the 64-cycle clear make chip strobes that no
       schedule may take, so a strobe is held and the next one is an overrun
       without any overload. The model and the hardware then disagree on the
       first chip.
     - moderate
     - Beats are discarded until the clear ends, and samples are counted from
       the first beat after it (the interface document gives the edge).
     - Bench run ``test=resets``: beats in every cycle of the reset and the
       clear, the first counted at R + 66, chips matched to the model and no
       overrun. Bench run ``test=restart``: eight core resets of two to five
       cycles, each followed by the densest allowed beats, the first of them
       between R + 66 and R + 80, with and without discarded beats before
       them.

Review of the signed-off layout
-------------------------------

The signed-off layout (R01, SO2 to SO5) and its hand-off were worked through
once more before release. The points below were found there.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - From the simulator's random start at seed 11, the error-loop assertion
       and both lane update assertions fail at the first edge (3.226 ns), 32
       failures in every bench run, because their disable term reads the
       core reset copy, which is random until ``rst_n`` has passed both reset
       stages.
     - minor
     - Each module keeps a flag set by the first core reset, and the checks
       are disabled only before it. The reset is sampled inside each property
       at every edge that it reaches back to. Synthesis removes the flags, and
       the netlist is byte-identical.
     - ``make check-random-start``: every bench run at seeds 3 and 11, seen to
       fail with the frozen assertions (B01).
   * - L2
     - Sign-off's mutant check keeps the dropped reset of the Q window
       accumulator (survivor 6). A core reset of three cycles or more then
       leaves errors computed from the stale total in both error sets of
       every lane, since their clock-gate enable includes the reset, and the
       mutant was called unobservable on a comparison that was not kept.
     - minor
     - None in the design. Every window's first accumulation loads the
       rounding offset, and each carrier's set is loaded before its first
       update operand, so no chip write, load or update uses the stale
       value. The mutant is listed as equivalent by proof.
     - ``make prove-accumulator`` (M01): equality at every chip write, load
       and error value that an update uses, from arbitrary start states with
       resets at any cycle. It fails on an accumulator whose first window adds
       and on a schedule whose updates come before the load.
   * - L3
     - The flow had no ECO stage, so a violation found on the routed layout
       could only be mended by running the flow again from an earlier stage.
     - moderate
     - A scripted ECO stage between detailed routing and the final stage times
       both modes on sign-off-style parasitics and repairs slew, capacitance,
       fanout, setup and hold with incremental placement and routing. With
       nothing violated it passes the routed database on unchanged.
     - E01: no change on the signed-off layout (final DEF byte-identical);
       with 0.3 ns setup and 0.1 ns hold margins, 2,224 cells added, router
       DRC and antennas clean; seen to fail on constraints it cannot meet.
   * - L4
     - The growth from 94,036 synthesized cells to 120,142 placed cells
       (1.59 to 2.10 mm2) was not accounted, so area and power recovery had
       no basis.
     - minor
     - Every cell of each stage is classed by purpose. Half of the growth is
       the scan swap, a quarter design repair and a fifth setup repair. Only
       the setup margin costs area (1.5%).
     - ``make report-growth`` and ``make report-paths`` (A01), each script
       seen to fail on a cell or report that it cannot read.
   * - L5
     - The locked limits plan 190,000 cells, twice the specification's
       estimate, which was read as a misstatement and listed as pending.
     - none
     - The figure is the planned ceiling, set at twice the estimate because
       synthesis settings alone move the count by half. The pending row was
       removed, and the configuration keeps the tighter bar of 142,500 cells
       as the project's own.
     - Sign-off's size check at the bar of 142,500 (SO4 and later).
   * - L6
     - Only the SDC of the hand-off was read back. A timing model written with
       both corners loaded (the fast view then carries the slow minimum
       periods), a moved pin or a netlist that differs from the RTL would
       have reached the chip unseen. A second ``make views`` would also have
       written both models again from the hand-off SDC, with its input
       drivers counted into every arc.
     - moderate
     - ``make views`` reads back the abstract, each corner's model in a
       wrapper against the flat routed block (10 ps), and the netlist by the
       equivalence check. The models' constraints have a scratch file of
       their own.
     - V01: each read-back seen to fail on a bad input from ``make
       views-bad-inputs``.
   * - L7
     - At 76 inputs whose first buffer lies far from the pin (``rst_n`` about
       1.2 mm), the timing model lumps the wire into the pin capacitance, so
       with a driver at the pin its hold is up to 42 ps optimistic at the
       fast corner.
     - moderate
     - Release 1.0 asked the chip for 45 ps of extra hold margin there.
       Release 1.1 places every data port's buffer beside its pin (35.5 um
       at most), so no data input exceeds 0.0081 pF in the slow model, and
       the model read-back holds the pass with drivers to 10 ps as well
       (2.7 ps at most). The request is withdrawn.
     - V01; F11; the floorplan check (one cell a port, 40 um); ``make
       views``.
   * - L8
     - The placer interleaves the 16 lanes over the east part of the core,
       where the plan has two rows with the reduction spine between them.
     - minor
     - Release 1.1 gives each lane an area of its own in the planned two
       rows of eight, with the spine between them, during global placement.
       It costs about 5 mW of wire and repair power against the interleaved
       lanes (F11).
     - F11; the floorplan check holds 95% of each lane's named cells to its
       area (98.7% or more); ``make doc-picture``.

Review of the clock-gating change
---------------------------------

Release 1.1 gates the read pipeline by stage and holds the coefficient write
data between writes (specification, Clock gating). The change was reviewed as
an architecture change, from the specification and the RTL change alone. The
review worked the filter and update passes, disabled clusters, adaptation off
for one carrier, held and dropped strobes, back-to-back schedules, resets in
the middle of a pass and AXI coefficient writes during an update pass cycle by
cycle, and compared the changed and the released RTL at every port and every
coefficient register in simulation at 6, 13, 14 and 16 lanes, from random
start states. It found no register that misses a load, no gated register
that a reset fails to reach, and no change of function or cycle count. The
scheduler's stage enables, held fields and update entry were proved equal in
timing to the released scheduler's pipeline with all inputs free. The
findings:

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - G1
     - In the filter pass the sums load for every read, so the shifter and
       the D inputs of the delta registers change in about 16 cycles of a
       chip interval while the delta gate is closed. Function is not
       affected, but the power that the held write data saves at the
       coefficient registers is spent again here.
     - minor
     - The shifter's input is held at zero outside update reads, so the
       delta inputs change only in the update pass.
     - Locked bench, every run; W02 (delta registers before and after).
   * - G2
     - The error unit's error, shift-count and broadcast registers, and its
       chip data, load in every cycle, so the broadcast wires to all lanes and
       the D inputs of the 1,088 error-set registers change in about 16
       cycles of a chip interval, though the sets load twice. This is older
       than the change.
     - minor
     - Each of these registers loads only with its valid bit (``chip_done``,
       ``error_valid``, ``shift_valid``).
     - Locked bench, every run, at both random-start seeds;
       ``make prove-accumulator``; W02.
   * - G3
     - The specification said that the gates' clock-gating checks are timed
       in both modes. Their enable pins are, but their test-enable pins are
       not: the functional constraints time no setup from ``scan_en`` and the
       shift constraints hold it at 1, so a fall of ``scan_en`` before a
       capture edge is not timed at the 73 new gates, as at the 296 gates of
       release 1.0.
     - minor
     - The specification now claims the checks for the enable pins only.
       ``scan_en`` stays a static test signal, whose timing from the pin to
       the registers and gates the integration notes give, as in release 1.0.
     - Specification, Clock gating; integration notes, Scan.

The gate enables come from scheduler registers and have a whole cycle to the
gates, estimated at 2.6 ns over the longest distance against the 6.45 ns
period; the timing of the routed layout is in W02 and the sign-off runs of
release 1.1.

Review of the release 1.2 change
--------------------------------

The specification of release 1.2 and its RTL patch were reviewed with nothing
else, once for the first patch, again after the counters were split into
bytes with a registered carry, and a third time after each byte got a clock
gate of its own (E15 to E20, with a model of the gated counters that matched
an ungated 16-bit counter over 1,226,459 cycles, and five faulty variants of
it that failed). The reviews worked the cases through by hand
and in small simulations of the patch's counter lines against a plain 16-bit
counter (0 mismatches, wraps at 0x00FF and 0xFFFF, back-to-back events,
random resets, every clip boundary from -3,000 to 3,000). No fault was shown
in the patch. The risks below depend on code or ECO steps that the patch does
not show, and each has its cover.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The patch adds 0x0018 to the read multiplexer only. If the write
       response kept its own list of words, a write to SAT would still get
       SLVERR, where OKAY with no effect is required.
     - risk
     - None needed: the responses follow the same decode. The netlist
       difference finds the read and write responses changed.
     - ``test=registers`` and ``test=saturation`` (writes to SAT answered
       OKAY, counts unchanged); the ECO's difference lists both responses.
   * - E2
     - The count lands at the chip's write edge (S + 17, S + 25) only if the
       event register loads with the chip write. A count one edge late would
       give a read at that edge the old value.
     - risk
     - The event register loads with ``chip_write``; the patch comment now
       says so.
     - ``test=saturation`` (reads at a count edge and one edge after, on both
       carriers), and a copy with the count one edge late fails it.
   * - E3
     - A new register on a leaf behind a stage clock gate would miss every
       count whose edge the gate does not pass.
     - risk
     - The ECO takes only leaves that no clock gate lies above, and no leaf
       that clocks a memory.
     - ECO stage (``tree_root``); gate-level bench runs of the final netlist
       in sign-off.
   * - E4
     - New loads on nets of the error loop (totals, ``chip_done``, the reset)
       and new sinks on clock leaves slow paths that no start cell can be
       resized to recover.
     - risk
     - Repair acts on new cells and touched nets only; the routed change is
       timed on an extraction that equals sign-off's.
     - ECO timing step (setup +0.221 ns and hold +0.122 ns through the change,
       E02); sign-off slack and electrical checks (SO12).
   * - E5
     - Free space beside the error unit is short and fragmented, so new
       cells spread.
     - risk
     - Registers go beside clusters of clock leaves with room, about 300 um
       from the error unit; the legalizer takes the nearest free sites.
     - ECO record (largest move from target 221 um, picture); timing as E4.
   * - E6
     - If the constraints timed counter to read-data paths as two cycles, a
       read could tear across the bytes.
     - risk
     - None needed: the paths are single-cycle ``clk`` to ``axi_clk`` paths,
       with no exception.
     - ``make check-exceptions``; ECO timing step.
   * - E7
     - Chains far from the counters would need long scan wires and could miss
       shift-mode hold.
     - risk
     - Each register joins the chain whose register nearest to it is
       nearest.
     - Shift-mode hold in the ECO timing step and sign-off; scan shift
       simulation through every chain of the final netlist.
   * - E8 to E10
     - Byte carry at the wraps, on events in consecutive cycles, and with a
       reset in the cycle that sets the carry.
     - none found
     - None needed: the carry always equals "lower byte is 0xFF".
     - ``test=saturation`` (both counts pass 256); the reviews' own
       simulations.
   * - E11
     - The specification said a chain of 789 registers could take 12 new
       ones, which makes 801.
     - fault (text)
     - Corrected: a chain takes at most 12, or 11.
     - ECO stage (800 per chain); ``make eco1-checks`` (scan shift).
   * - E12, E13
     - The responses to 0x0018, the width of the clip compare and the
       alignment of ``chip_done`` are outside the patch.
     - risk
     - As E1 and E2.
     - ``test=saturation`` boundary chips (rounded 2,047, 2,048, -2,048 and
       -2,049 in I, Q and both); ``test=registers``.
   * - E14
     - Counter to read-data register in one core cycle at the slow corner,
       and hold at the fast corner with the counters on the earlier leaf
       family.
     - none found
     - None needed.
     - ECO timing step; sign-off slack.
   * - E15
     - In shift mode a gated register is clocked one gate delay after the
       ungated register before it in the chain, which leaves about 0.0 to
       0.1 ns of scan-data hold at the fast corner before wire and skew.
     - risk
     - Hold repair of the ECO acts in the shift mode too. A register may go
       behind a new register placed before it, so a byte's registers tend to
       follow each other.
     - ECO timing step (shift fast hold +0.120 ns through the change, E03);
       sign-off slack in the shift mode.
   * - E16
     - The core reset's release reaches the D pin of a gated register before
       the late gated edge, so the byte loads 1, not 0, and SAT reads
       0x0101_0101 after a core reset.
     - risk
     - Hold repair on those paths.
     - ECO timing step (func fast hold +0.120 ns through the change, E03);
       sign-off slack. No bench run simulates the layout with its delays.
   * - E17
     - ``sg13g2_slgcp_1``, the only gate with a test enable, reaches the
       0.3 ns clock slew limit at about 46 fF, which leaves about 23 fF of
       wire for its eight registers.
     - risk
     - Seen on the first layout with gates (0.87 ns). Each gate drives its
       byte through a ``sg13g2_buf_4``.
     - ECO timing step (no slew violation, E03); ``make eco1-checks``
       (``check-clock-slew``); sign-off electrical.
   * - E18
     - The gate delays the counters' launch to the read data register by
       0.26 to 0.33 ns at the slow corner.
     - risk
     - None needed while the slack is positive.
     - ECO timing step (func slow setup +0.406 ns through the change, E03);
       sign-off slack.
   * - E19
     - The stitching rule did not say where a register goes when the
       nearest chain is full.
     - fault (text)
     - Corrected: the nearest chain with room.
     - ECO stage (800 per chain); ``make eco1-checks`` (scan shift).
   * - E20
     - The module table did not name the saturation counts under
       ``ceq_error``.
     - fault (text)
     - Corrected.
     - None needed.

The counters of the first patch missed setup by up to 0.49 ns after routing,
because the legalized cells of a 16-bit ripple increment lay scattered in the
gaps between start cells. The registered carry halves the increment's depth.

Review of the release 2.0 spare-cell plan
-----------------------------------------

The spare-cell plan (specification, "Spare cells") was reviewed twice. The
first review, of the plan alone, found S1 to S6, and the plan was changed
before the layout. The second was given the specification and the plan and
nothing else, and worked five metal-only fixes through the clusters: a
register bit with enable and reset, a 16-bit compare, a changed reset value, a
sticky status bit and the revision (S7 to S21). It read the cell library's
Liberty and LEF for delays, pin loads, clock pin power and antenna areas, and
made no layout or timing run, so its delays are estimates. The revision, a
changed reset value and a sticky bit cleared by writing 1 fit one cluster
each; a compare against a constant fits two error-unit clusters. No fix that
the specification allows was found to need a cell that the cluster lacks.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A spare scan flop on a running leaf costs about 3.9 uW; 120 of them
       would take release 1.2 over 134 mW.
     - serious
     - The spare flops sit behind their cluster's gate, closed in function
       mode, and release 2.0 is held to 133 mW.
     - Sign-off power with the spare cells listed: 0.16 mW for all 1,404,
       nearly all at the gates' clock pins (SP01); the 133 mW goal (SO16).
   * - S2
     - The tree fills leaves to the fanout limit of 8, so a spare flop that
       waits for a leaf with room becomes a ninth sink.
     - serious
     - Each spare gate is a sink of the tree from clock tree synthesis on.
     - ``make check-clock-slew`` and sign-off's fanout and clock checks with
       the 54 gates in (SP01, SO16).
   * - S3
     - A spare flop that no chain reaches fails the scan check, and a chain
       at 800 cannot take one more.
     - serious
     - The spare flops are on the chains from the start: 21 ``clk`` chains
       of 799 or 800, 15 places left.
     - ``make check-scan`` shifts through every chain, spares included
       (SP01, SO17); the floorplan check counts the chains.
   * - S4
     - One spare gate with its wires costs 0.2 to 0.33 ns, more than the
       worst path's slack.
     - serious
     - The reach is derived from slack and distance; the post-route stage
       gives back setup slack only above 0.35 ns; the spare map gives the
       slack near each spare.
     - Slack and reach by unit in the specification and SP01: the error
       unit, the AXI registers, the scheduler and the tap allocator keep
       0.52 ns or more. Open: the core registers' read data (0.209 ns), the
       reduction (0.228 ns) and the lanes (0.333 ns) keep less on their
       worst paths, so a fix there needs a spare close to both ends.
   * - S5
     - A spare input tolerates about 48 um2 of metal, and the router's
       repair of a longer route inserts a diode cell, which a frozen base
       layer rejects.
     - moderate
     - Two unconnected diodes in every cluster.
     - The floorplan check counts them; sign-off's antenna check of release
       2.0 (SO16). A metal-only layout is not made in release 2.0.
   * - S6
     - A constant revision is folded into the read multiplexer, so changing
       it needs gates.
     - moderate
     - ID [15:8] comes from eight tie cells in ``ceq_revision``, kept by
       synthesis and by the floorplan's tie repair.
     - The bench's ID check, equivalence with the RTL, and the floorplan
       check of the eight ties, one load each (SO16, SO17).
   * - S7
     - RESET_B of the spare flop is an asynchronous clear, and the block's
       resets are synchronous, so a fix that moves RESET_B to a reset net
       clears one edge early and corrupts the chain in shift.
     - serious
     - RESET_B stays tied; a fix brings the reset into the data input and the
       gate's enable (specification, "Using the spares").
     - Specification text only. A trial metal-only netlist is not made in
       release 2.0.
   * - S8
     - The ``clk`` chains hold 16,800; with 200 spare flops only 35 places
       were expected to be left, fewer if chains are uneven.
     - serious
     - The count was checked before the chains were fixed: 16,785 on
       ``clk``, chains of 799 or 800.
     - Floorplan check and ``make check-scan`` (SP01); the specification
       gives the 15 places left.
   * - S9
     - The four flops of a cluster share one gate, so they load on one
       condition.
     - moderate
     - The specification says so; a second condition takes a second cluster
       or the hold form through the ``mux2``.
     - Specification text; not tried on a layout.
   * - S10
     - A status bit cleared by a read needs a new crossing and four
       registers on two clocks.
     - moderate
     - A status bit added in metal is cleared by writing 1; clear-on-read
       waits for a base revision.
     - Specification text.
   * - S11
     - A compare against a programmable value needs a new register address,
       which synthesis has folded into the decode and the error response.
     - moderate
     - Metal fixes compare against constants or existing registers, and add
       no address.
     - Specification text.
   * - S12
     - Four clusters in the error unit's section of the spine fill it to
       90% or more.
     - moderate
     - None: the clusters took free rows of the spine, and placement and
       routing passed.
     - Placement, the floorplan check and sign-off timing of the error loop
       (SP01: error unit slack 0.555 ns, SO16).
   * - S13
     - The map gives slack near a spare, not at the endpoint a fix cuts; a
       read data bit can lose 0.3 to 0.45 ns.
     - moderate
     - The specification says that a fix reads the endpoint's slack from the
       release's timing first.
     - Open: the map does not list endpoint slack or the units' reset nets.
   * - S14
     - The frozen layers and the metal-only flow were not defined.
     - moderate
     - The specification names Metal1 and up as the layers a metal-only
       release may change, and the steps it may not run.
     - Specification text. The metal-only flow itself is written with the
       first metal-only release; the ECO scripts of release 1.2 stay for it.
   * - S15
     - The spare gates' clock pins draw power on running leaves.
     - minor
     - Stated in the specification.
     - SP01: 0.16 mW for all spare cells.
   * - S16
     - A spare gate driving a register over a long wire reaches the
       transition limit, and setup grows by up to 0.25 ns.
     - minor
     - Legs over 300 um take the cluster's ``sg13g2_buf_8``.
     - Specification text and the measured cost of a spare by wire length
       (SP01).
   * - S17
     - Spare flops are clocked later than their leaf by the gate's delay.
     - minor
     - Stated in the specification.
     - ``make check-clock-slew`` (SP01); hold of the spare flops in shift
       mode at sign-off (SO16).
   * - S18
     - The cluster diodes cannot protect inputs of existing cells far away.
     - minor
     - Such inputs are protected by a layer jump next to the gate.
     - Specification text.
   * - S19
     - The tie-cell count, cluster area and share were stated wrongly.
     - minor
     - Corrected: one tie-high and four tie-low cells, 479 um2 a cluster,
       1.2% of the placed cell area.
     - The floorplan check counts the cells of each cluster (SP01).
   * - S20
     - After a revision move the tie cells' names no longer read the
       revision, and tie repair could rename them.
     - minor
     - The ties are kept from tie repair; the revision is read from the
       nets.
     - Floorplan check of the eight ties (SP01).
   * - S21
     - A used spare keeps its ``spare_`` name, and unused spare flops stay
       unknown in a four-state netlist run.
     - minor
     - A metal-only release pairs used spares with their registers by name.
       The spare flops load 0 at the first edge in function mode, since
       their gate is enabled by a flop whose data is tied low.
     - Sign-off's gate-level bench run of release 2.0 (SO16).

The plan had each spare gate's enable tied low. With a tied enable the timer
sees the gated clock as a constant in function mode and reports the 216 spare
flops as unclocked, which sign-off's constraint check fails. Each gate is
therefore enabled by its cluster's first spare flop, whose data input is tied
low, so the gate passes one edge at most after power-up and then stays closed.

Release 2.1, the first metal-only fix, tried these rows on the layout of
release 2.0 (run E06, signed off in SO19):

* S4 and S13. The fix read the slack of the endpoints it cuts from the timing
  of the changed layout, not from the map: the read data registers
  ``s_axi_rdata`` [3] and [4] keep 2.011 and 2.103 ns of setup slack, and the
  worst setup slack of the block stays at +0.213 ns (+0.212 ns in release
  2.0). The legs of the fix lie in the core registers, the tap allocator, the
  error unit and the AXI registers, which keep 0.52 ns or more, so the open
  part of S4 (core registers' read data, reduction and lanes) was not tried.
* S5 and S18. The two long event legs end on their clusters' diodes. No layer
  jump was needed, and the router's and sign-off's antenna checks find no
  violation.
* S7. Each sticky register has its reset in its data input (an ``and2`` or a
  ``mux2`` with the active-low reset) and in its gate's enable, with RESET_B
  left on its tie.
* S9. The two bits load on two conditions and take two clusters, ``core0`` and
  ``allocator1``.
* S14. The metal-only flow exists: the router routes the 49 changed nets on
  Metal2 to Metal4 around every other wire, held, and Via4, Metal5, TopVia1
  and TopMetal1 are unchanged (sign-off's frozen check).
* S16. Both event legs (1,122 and 1,276 um) and the read leg of
  ``allocator1`` (399 um) are driven by a cluster's ``sg13g2_buf_8``.
* S20 and S21. The revision was moved on the nets, the tie cells and the used
  spares keep their names, and sign-off's equivalence with the patched RTL
  passes with the registers paired by their function.

The estimate behind S7 to S21 that a sticky bit fits one cluster was wrong:
a bit that is read needs a term in the read data logic, in a ``registers``
cluster (M2 below), and two bits that load on two conditions need two
clusters.

Review of the release 2.1 plan and fix
--------------------------------------

The plan of release 2.1 was reviewed before the fix with two serious faults,
M1 and M2, which changed the plan. After the fix was made, a review that
read the specification's change, the netlist difference between releases 2.0
and 2.1 and the stage's scripts, and nothing else, evaluated the
edited cells as Boolean functions over every combination of state, event,
reset, clear and write data (128 cases for each sticky bit and 2,048 for each
read data bit) and found no case where the edited netlist differs from the
specification. The review made no layout or timing run, so the figures of
N1 and N2 were estimates; the measured ones are in the cover column.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - ID
     - Failing case
     - Severity
     - Fix
     - Cover
   * - M1
     - The router's stock ECO route destroys the whole wire of every net
       whose pins change and moves neighbours and clock trunks, which would
       change Metal5 and Via4 where a tapped net runs on them and could spend
       the 0.040 ns of fast-corner hold.
     - serious
     - Only the changed nets are routed, on Metal2 to Metal4, with every
       other net held as a special net; changed nets keep their wire, lose
       the pieces to pins they lost and gain branches; a changed net with wire
       above Metal4 stops the stage.
     - Sign-off's frozen check (base layers, clock tree, Via4, Metal5,
       TopVia1, TopMetal1) and the nets-rerouted goal of 49 (SO19); hold
       +0.040 ns at the fast corner (SO19); the stage fails on a Metal5 net
       (bad input, E06).
   * - M2
     - STATUS [7:3] were constant in release 2.0, so synthesis removed them
       from the read logic; registers on the core side alone would always read
       0, and a term without the read select and strobe would show in a read
       of ID.
     - serious
     - A term gated by the STATUS read select and by neither a core access
       nor the AXI reset enters the next value of ``s_axi_rdata`` [3] and [4],
       in the ``registers0`` cluster.
     - Bench run ``test=clip`` reads STATUS, ID and every other register with
       both bits set, on the patched RTL and on the netlist of release 2.1
       (SO19 bench and gate simulation); equivalence with the patched RTL.
   * - N1
     - The reset and request-data taps load small inverters that timing
       repair inserted, which could cost the existing reset endpoints 0.35 to
       0.45 ns at the slow corner.
     - moderate
     - None needed: timed after the route on sign-off's extraction.
     - Paths through the tapped nets keep 0.558 ns or more of setup slack
       (E06); the block's worst setup slack is +0.213 ns (SO19).
   * - N2
     - The 399 um read leg of ``allocator1`` and the 212 um branch of the
       ``core0`` register's output have no diode and could exceed the
       antenna ratio.
     - moderate
     - None needed after measurement; the two diodes of ``registers0``
       stay free for a later fix.
     - The router's antenna check of the final layout and sign-off's antenna
       check find no violation (E06, SO19). The kit's stricter antenna deck
       was not run.
   * - N3
     - The stage's timing excused a negative slack of a corner wherever any
       path of that check stood in ``signoff/pending``.
     - moderate
     - The stage's timing fails on any negative slack.
     - E06; the stage's fanout check failed once on an earlier read-side
       design that put nine loads on one net.
   * - N4
     - At 16 lanes ID [4] reads 1, so the bench cannot see CLIP1 leak into a
       read of ID, nor a leak into reads of unmapped addresses.
     - minor
     - None in the bench.
     - Equivalence of the netlist with the patched RTL, before the route and
       at sign-off (E06, SO19). Open for the bench.
   * - N5
     - The specification put CLIP1 in a core cluster and described the data
       input other than as built.
     - minor
     - Corrected: ``allocator1``, and the data input is the event AND the
       active-low reset.
     - Specification, "Release 2.1".
   * - N6
     - The route and final steps wrote their rule reports but failed on
       nothing, and the splice compares pin lists only.
     - minor
     - The route fails on a violation left on a changed net, the final step
       on a rule violation, an unrouted net or an antenna violation.
     - Bad input with a wire copied onto another net's track: ``final: 2
       rule violations`` (E06).
   * - N7
     - The fix finds the tapped nets by assumed structures (inversions on the
       busy-or-reset path, the clear data bits, a full STATUS decode).
     - minor
     - Each query must find exactly one net or the fix stops.
     - Equivalence of the edited netlist with the patched RTL before any
       layout work (E06).
   * - N8
     - The stage's timing skipped a changed net that it could not find.
     - minor
     - It fails on such a net.
     - E06.

Two weaknesses were noted for the next metal-only release: the revision ties
now hold one tie-high cell, so a revision that needs two high bits takes a
spare cluster's tie-high net, and the busy-or-reset net of the read data
logic is at the library's fanout limit of 8.

Review of the release 2.2 plan
------------------------------

The first plan of release 2.2 laid out the 16-lane function of release 2.1
in an outline 10 % smaller. A review read the requirements, the
plan, and the specification, flow scripts and run records of releases 2.0
and 2.1, and recomputed the plan's budgets. The review found five serious
faults and three minor ones, and the plan was changed to a derivative at 12
lanes and 56 % starting utilization (specification, "Release 2.2"). The rows
stand against the changed plan. In the column Kind, a change is a fix made
in the design, the flow or the text, a check is a test or run that measures
the point or fails on the fault, an argument is a reason without such a
test, and open marks what is still to be shown.

.. list-table::
   :header-rows: 1
   :widths: 4 28 7 27 8 26

   * - ID
     - Failing case
     - Severity
     - Fix
     - Kind
     - Cover
   * - C1
     - At 16 lanes the largest core that the chip's slot (3,588,000 um2 of
       die) allows at 1.6:1 is 2,375.5 x 1,470.4 um (3,493,012 um2). The
       cells and macros fill 62.5 to 63 % of it, and 56 % would admit only
       1,359,641 um2 of synthesized cells, 14 % less than 16 lanes give. No
       tie sharing or shorter wire removes synthesized area.
     - serious
     - The derivative is sized by ``LANES``: 12 lanes (192 taps) at 56 % and
       1.6:1, in an outline that its own trial synthesis fixes.
     - change, check
     - Trial synthesis at 12 lanes, 76,336 cells and 1,876,231.5 um2 with the
       macros (S02). The floorplan check with the derivative's targets:
       55.95 % starting utilization, die 3,435,842 um2 within the slot (P03).
   * - C2
     - With chip buffer 1 flush east and the despreader pins' gap, chip
       buffer 0's west edge lies 25.76 um east of the delay line, against the
       113.5 um that the gather band needs with its keep-outs. The macro
       script tests only for overlap, so chip buffer 0's keep-out covers the
       top of the band and faces the mouth of the top pair's channel (about
       210 nets). Release 2.0's north edge needs a core about 2,463 um wide.
     - serious
     - The north-west corner is derived again. The delay line is lowered
       below chip buffer 0's keep-out and capture rows, and the corner above
       it is a placement blockage. The floorplan check fails where a channel
       mouth or a gather row lies in a macro keep-out.
     - change, check
     - The floorplan check on the placed derivative, seen to fail on a layout
       with chip buffer 0 moved west over the gather band (``make
       check-floorplan-bad-input``). Global route of the derivative ends with
       no overflow (P03).
   * - C3
     - With the macros fixed, a 10 % smaller die shrinks the lane zone by
       13 % to 1,484.6 x 1,307.9 um. Each lane's named cells then fill 88.8 %
       of its banded rows at global placement, against the 76.4 % that routed
       in release 2.0, and 81 % of its area after routing. An average over the
       core does not show it.
     - serious
     - Density is budgeted by region (each lane, the gather band, the
       reduction, the error unit and the south-west units) against release
       2.0. In two rows of six each of the 12 lanes has more room.
     - change, check
     - Density by region at global placement and on the routed layout (P03,
       R02). The lanes fill 67.6 to 69.0 % of their rows at global placement
       against 72.7 to 74.7 % in release 2.0. Global route starts with 937
       overflowing tracks against 2,343 and ends with none (P03).
   * - C4
     - The layout stages take the build folder's synthesis of the head's file
       list, and equivalence proves the routed netlist against that same list.
       CI never builds the patched synthesis, so a derivative at 16 lanes and
       without the clip bits passes equivalence and every CI check.
     - serious
     - The derivative's floorplan depends on its own synthesis of the patched
       copy at 12 lanes, and its equivalence takes that copy's file list.
     - change, check
     - ``make lanes12-bad-rtl`` in CI. On the layout of release 2.0, which is
       built from the head's 16-lane RTL, the derivative's floorplan check
       fails ("16 lanes found by name, not 12") and its equivalence finds
       that the netlist differs from the RTL.
   * - C5
     - The floorplan check reads the die and core areas from the flow's make
       files and fails outside 55.5 to 57 % utilization. On the derivative it
       fails on the outline, and an outline added under a make conditional
       would make its line parser keep the last value and fail release 2.0
       instead.
     - serious
     - The derivative's outline and lane count stand in settings of its own.
       The check reads the settings as make evaluates them for each
       configuration and holds the layout to a targets file of that
       configuration (outline, aspect, starting utilization, lane count,
       spare clusters and reach).
     - change, check
     - The floorplan check passes on both layouts and fails on bad inputs of
       each, among them one lane more than built and chip buffer 0 moved over
       the gather band (``make check-floorplan-bad-input`` in both
       configurations).
   * - C6
     - An outline of "about 2,396 x 1,498 um" is 1,208 um2 over the slot.
     - minor
     - Outlines are stated in rows and sites, from the derivative's own
       synthesis.
     - change
     - The specification states the core as 383 rows of 4,826 sites
       (section "Release 2.2").
   * - C7
     - A second layout and a second equivalence proof add about 10 minutes
       to CI's 25.
     - minor
     - CI builds the 16-lane layout and the smaller derivative side by side
       at pinned thread counts (8 and 7). The metal-only stage of release 2.1
       runs in ``make signoff`` at its own commit, not in CI.
     - change
     - A dry run of CI on a clean clone of commit 550ce8e took 26.5 minutes
       with both layouts, one of commit 2bc898d (release 2.3) 36 minutes and
       one of commit d370fe9 52 minutes, each beside other runs on the
       machine.
   * - C8
     - The derivative carries spares for a metal-only fix, but is held only
       to the specification's 134 mW.
     - minor
     - The derivative's configuration sets a power goal of its own, with 1 mW
       between the goal and its first routed figure, as release 2.0 keeps
       1 mW below the limit.
     - change
     - The power goal of 105 mW in the derivative's configuration, against
       104.01 mW (SO22) and 104.08 mW in release 2.3 (SO29).

Every fault led to a change. C1 to C5 are also covered by checks: the
floorplan check and its bad inputs, ``make lanes12-bad-rtl``, and the
density and global route figures of the derivative. C6 is a change of the
text alone. C7 is closed by the measured CI time of the two layouts, and C8
by the power goal that the configuration sets, 1 mW above the first routed
figure; a goal 1 mW below it was tried with three changes of the flow and not
reached (R02).

Review of the derivative as placed
----------------------------------

The derivative's placed layout was worked through before routing,
against the changed plan and release 2.0: the north-west corner, the
regions, the pins, the spare clusters and the chains. The figures in the
rows come from the placed layout and global route (P03) and, where a row
names them, from the first routed layout (R02, SO22). The column Kind is
used as above.

.. list-table::
   :header-rows: 1
   :widths: 4 32 7 22 8 27

   * - ID
     - Finding
     - Severity
     - Fix or reason for none
     - Kind
     - Cover
   * - F1
     - The north-west corner is as planned. The delay line stands below chip
       buffer 0's keep-out and capture rows, no channel mouth or gather row
       lies in a keep-out, and the corner above the stack is a blockage.
       This closes C2.
     - none
     - None needed.
     - check
     - The floorplan check on the placed derivative (P03).
   * - F2
     - The rows under the slit beside chip buffer 0 are cut, so the capture
       registers of B_DOUT[0] to B_DOUT[3] stand 21 to 57 um from their pins
       (x 802.56 to 824.64 um), where every other capture register is within
       10 um. The worst placed path, B_DOUT[0] into its register, keeps
       +0.375 ns against +0.398 ns for chip buffer 0 in release 2.0.
     - minor
     - None: the path keeps its slack, and sign-off times it.
     - check
     - Sign-off setup slack at the slow corner, +0.297 ns on the block's
       worst path (SO22), so the capture path keeps at least that.
   * - F3
     - The south-west units lost 45 % of their rows and are about 70 % dense
       at global placement, against 46.3 % in release 2.0. The AXI4-Lite
       registers and part of the scheduler spill east. The junction of the
       gather band with these units (x 775 to 900 um, y 279 to 419 um) is the
       worst 100 um window at global route, with 71 to 83 overflow markers
       against 11 to 25 in release 2.0.
     - moderate
     - None: the height that the lowered delay line takes was budgeted, and
       the junction is judged at detailed routing.
     - argument, check
     - The budget by region, and +4.07 ns of setup slack on the AXI4-Lite
       registers (P03). No router violation after detailed routing (R02).
   * - F4
     - The derivative's reach limits are measured on its own layout with a
       tenth added, so they hold later builds to it but cannot fail on it.
       The writer's reach of 312 um exceeds the 200 to 300 um on which the
       planned cost of a spare (0.2 to 0.33 ns) rests, against the writer's
       worst setup slack of +0.426 ns (SO22).
     - moderate
     - None yet.
     - open
     - Listed as a known weakness of release 2.2. The floorplan check holds
       the writer to 350 um.
   * - F5
     - In the routed layout 8 cells of the searcher bus stand north of
       y 400 um, up to y 1,425 um, where release 2.0 has none, because the
       chains are stitched on the first placement, which has no pins.
     - minor
     - None: the bus paths keep positive slack, and the bus draws 6.58 mW
       against 6.54 mW in release 2.0.
     - argument
     - Worst setup slack on the bus's registers +0.788 ns, against
       +1.908 ns in release 2.0 (SO22, SO16). Listed as a known weakness of
       release 2.2.
   * - F6
     - Spare cluster ``bus1`` stands in the despreader gap and ``writer3`` at
       the mouth of channel 1.
     - minor
     - None: global route finds no overflow there, and release 2.0 had the
       same pattern.
     - argument
     - Global route of the derivative (P03).
   * - F7
     - The lanes and the spine meet the fix of C3: lanes of 240.96 x 612.36 um
       in two rows of six, lane cells at 69 % of their banded rows, and every
       region but the south-west units less dense than in release 2.0.
     - none
     - None needed.
     - check
     - Density by region (P03, R02). The floorplan check holds 95 % of each
       lane's named cells in its area.
   * - F8
     - The channel mouths and the pins are clean. The nearest keep-out to the
       top mouth is 83.16 um above it. The 618 pins keep release 2.0's order.
       The west edge holds 193 pins in 333 um, and its band of port buffers
       is 74.5 % dense against 47.4 %, with each port on one cell within
       28.2 um of its pin.
     - none
     - None needed.
     - check
     - The floorplan check and ``make check-pin-order`` (P03).
   * - F9
     - Repair buffers stand inside the channels, 164 to 213 cells a channel,
       as in release 2.0 (174 to 222).
     - none
     - None: release 2.0 routed and signed off with them.
     - argument
     - Release 2.0 (SO16) and the derivative's route (R02).
   * - F10
     - Scan connections are longer than in release 2.0: 42 over 1 mm against
       24, and 58.6 um on average against 46.9 um, since the chains are
       stitched on the first placement.
     - minor
     - None: the connections are timed in the shift mode at sign-off.
     - argument
     - Sign-off timing of both modes (SO22). Listed as a known weakness of
       release 2.2.

F1, F7 and F8 confirm the plan, and checks cover them. F2 is covered by the
sign-off timing. F3, F5, F6, F9 and F10 rest on arguments with the figures
above. F3 also waits for the router's count after detailed routing, and F5
for the slack of the bus paths. F4 remains open. F4, F5 and F10 are listed as
known weaknesses of release 2.2.
