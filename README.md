# Muscadine-CEQ

Muscadine-CEQ is the sparse-tap adaptive chip equalizer of a dual-carrier HSPA
handset modem, built as one hard macro, `ceq_top`, on IHP SG13G2. It filters
four 8-bit I/Q sample streams (two carriers, two antennas) with 16 clusters of
16 half-chip taps, adapts the 256 taps by normalized LMS against the CPICH, and
writes one 12-bit equalized chip per carrier per chip interval into two chip
buffers for the despreader. The core runs at 155 MHz and the AXI4-Lite
registers at 77.5 MHz. The block holds eight 64x64 delay-line SRAMs and two
256x32 two-port chip buffers.

![floorplan by unit](doc/floorplan.png)

The picture shows the placed standard cells of each unit, the spare cells
and the ten memory macros, without routing. It is drawn by
`flow/unit_picture.py` (`make doc-picture`) from the final layout of release
2.0. The floorplan script places the macros, their channels and the pins,
gives each of the 16 lanes an area of its own in two rows of eight, with the
reduction spine and the error unit between the rows, places one buffer beside
every data port's pin, and places 54 clusters of spare cells along the data
flow before the main global placement.

Release 2.2 is commit 53d2621: the twelve-lane derivative of release 2.1
(192 taps), a new layout from its own synthesis in a smaller outline,
2,336.64 x 1,470.42 um, at 104.0 mW on the sustained workload (20.9% less
than 16 lanes). `make signoff` in a clean checkout of that commit rebuilt
releases 2.0 and 2.1 to their released final DEFs, built the derivative, and
gave SIGNOFF PASS for all three configurations with every own check passing
(SO23); the release run of the derivative gave SIGNOFF PASS (SO24), and the
kit's extra DRC rules found no marker on it (D06). It is built beside
releases 2.0 and 2.1 from the same head, in `build/lanes12/`, and its views
carry the same module and macro name, `ceq_top` (integration notes).

Release 2.1 is commit e103ddb. It is the first metal-only release: two
sticky status bits, STATUS [3] CLIP0 and [4] CLIP1, and revision 2 in ID,
made on the routed database of release 2.0 with its spare cells and new wires
on Metal1 to Metal4 alone. `make signoff` in a clean checkout rebuilt release
2.0, showed its final DEF equal to the release's, made release 2.1 on it and
gave SIGNOFF PASS for both configurations with every own check passing
(SO20), and the release run of release 2.1 gave SIGNOFF PASS (SO21).
Release 2.0 is commit e6c2410, its layout that of commit 2ec0eb7 (SO16 to
SO18), and it stays the base: its RTL, constraints, bench and scripts are
unchanged. Releases 1.0 (9a085f7), 1.1 (81c978c) and 1.2 (210e579, an ECO on
the layout of 1.1) stay signed off, and each rebuilds from its own commit.
The run records are in `runs/`.

## Release notes, 2.2

Release 2.2 is a derivative of the block for a handset tier that needs no
more than 192 taps: the function of release 2.1 (clip bits, revision 2) at
`LANES` = 12, laid out again from synthesis on in a smaller outline. ID
reads 0xCE01_020C, and COEF addresses of taps 12 to 15 are answered SLVERR.
Ports, pin edges and the order of the pins along each edge, clocks, modes,
register map and every target of `ceq_top` stay. Releases 2.0 and 2.1 stay
current at 16 lanes and rebuild unchanged from the head.

The derivative's sources are the head with the patches of release 2.1 and
those of `lanes12/`, which set the lane count of the top, the bench and the
model to 12 and scale the saturation case's stimulus, whose own limits on
clipped chips fail at 12 lanes with the stimulus of 16 (the only change to a
test; every check of the case stays). The copy's model generates the
vectors. The layout is made by the same make rules and scripts as release
2.0, in `build/lanes12/`, with the settings of `flow/lanes12.mk`: the
outline that 56 % of the derivative's own synthesis gives at 1.6:1 (383 rows
of 4,826 sites, a die of 2,336.64 x 1,470.42 um, 86 % of release 2.0's,
S02), release 2.0's pin order, and three of the six open-area spare clusters
moved to the units south-west of the gather band. Because the north edge
cannot hold the delay line beside both chip buffers, the delay line starts
below chip buffer 0's keep-out and the corner above it is blocked; the units
south-west of the gather band lose 45 % of their rows and route at 78.7 %,
while the lanes have more room than at 16 lanes (P03). The plan's review
(C1 to C8) and a review of the floorplan as placed (F1 to F10) are in the
design review.

## Release notes, 2.1

STATUS [3] CLIP0 and STATUS [4] CLIP1 are set when an equalized chip of
carrier 0 or 1 is clipped, at the edge where SAT counts it, cleared by
writing 1, the event winning over a clear, and cleared by `rst_n` alone; ID
reads 0xCE01_0210 at 16 lanes. Everything else of release 2.0 stays. The
change to the RTL, model, bench and vectors is a set of patches in
`eco/eco2/` that make applies to a copy; the bench adds the run `clip`.

The change is made as a metal-only ECO (`make eco2`, run E06). Make rebuilds
release 2.0 and checks its final DEF; a probe asks the router for a way into
every spare pin with the wires of release 2.0 held (98 are covered); the fix
is made on the netlist of release 2.0 by queries, on 24 spare cells of five
clusters (`core0` and `allocator1` for the two registers, the `buf_8` of
`error0` and `error1` for the event legs, `registers0` for the read term),
and proved equal to the patched RTL before any layout work; the router then
routes the 49 changed nets on Metal2 to Metal4 with every other net held,
cutting the pieces to lost pins and adding branches. No cell is added,
removed, moved or resized, Via4, Metal5, TopVia1 and TopMetal1 are unchanged,
and the changed masks are Via1, Metal2, Via2, Metal3, Via3 and Metal4. Timing
and power are those of release 2.0 within 0.3 ps and 2.7 uW (SO19). The plan's
review (M1, M2) and a review of the fix (N1 to N8) are in the design review.

## Release notes, 2.0

Function, registers, ports, outline and every target of release 1.2 stay.
The saturation counts (SAT at 0x0018, each counter byte behind a clock gate
of its own) are now part of the RTL, model, bench and vectors, and ID still
reads 0xCE01_0110 (revision 1), because the register map does not change.
The revision bits ID [15:8] come from eight tie cells that synthesis and the
flow keep apart, so a metal-only release can change the revision by moving
connections. The patches and make targets of release 1.2 left the head; its
ECO scripts stay in `eco/` for a later ECO, run by no target.

The layout holds 54 spare clusters (1,404 cells, 25,866 um2, 1.2% of the
cell area), densest round the error unit, the registers, the scheduler and
the tap allocator, one in each lane and six in open area. Each has four scan
flops behind a spare clock gate that is a clock-tree sink from the start,
fifteen logic cells, a strong buffer, two unconnected antenna diodes and its
tie cells (specification, "Spare cells"). The spare flops are on the scan
chains. A hand-off view, the spare map, lists every spare with its place, the
tie of each input and the setup slack near it, and is read back against the
DEF. The floorplan check holds the spares to their count, kinds, ties,
clocks, chains and reach, and fails on a bad input in CI (SP01). The plan
was reviewed twice, the second time by working five metal-only fixes through
it (design review S1 to S21).

The post-route stage now times and repairs on an extraction equal to
sign-off's, which reads the worst paths within 3 ps of sign-off (E04, E05),
and one of the two rules that stood in for it is gone. The stage also gives
back setup slack above 0.35 ns by sizing cells down and repairs hold at both
corners, and design repair aims at 0.8 ns transitions, which brings power to
131.48 mW with the spares in, against 133.49 mW without these changes (W03).
The own checks that ran on release 1.1 alone now run on this RTL, and a
proof covers the saturation counts' carry and wrap (C02).

## Targets and results

Figures of release 2.2 come from S02 (trial synthesis), P03 (floorplan and
placement), R02 (route), SO22 (whole sign-off with the figures recorded),
SO23 (`make signoff` in a clean checkout, all three configurations), SO24
(release run) and I04 (clock insertion and timing models), with D06 for the
kit's extra DRC rules. Figures of release 2.1 come from SO19 (whole sign-off with the figures
recorded), SO20 (`make signoff` in a clean checkout, both releases) and E06,
with D05 for the kit's extra DRC rules. Figures of release 2.0 come from SO16 (whole sign-off with the figures
recorded), SO17 (`make signoff` in a clean checkout) and SO18 (release run),
with D04 for the kit's extra DRC rules; those of release 1.2 from SO14, SO15
and D03; those of release 1.1 from SO8 (DRC and LVS from SO10, extra rules
from D01); those of release 1.0 from SO6.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Release 2.0 | Release 2.1 | Release 2.2 (12 lanes) | Run |
|---|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted | 155 MHz (6.4516 ns), uncertainty 0.19 ns | setup +0.167 ns | setup +0.249 ns | setup +0.249 ns | setup +0.212 ns | setup +0.212 ns | setup +0.297 ns | SO16, SO19, SO22 |
| Register clock | 77.5 MHz, synchronous, 0.15 ns pin tolerance | met | met | met | met | met | met | SO16, SO19, SO22 |
| Hold, fast corner (1.32 V, -40 C) | 0 ns or more, uncertainty 0.05 ns | +0.051 ns | +0.063 ns | +0.063 ns | +0.040 ns (+0.137 ns at the slow corner) | +0.040 ns (+0.137 ns at the slow corner) | +0.058 ns (+0.191 ns at the slow corner) | SO16, SO19, SO22 |
| Scan shift | 25 MHz | met | setup +17.088 ns | setup +17.014 ns | setup +17.095 ns, hold +0.040 ns | setup +17.094 ns, hold +0.040 ns | setup +16.761 ns, hold +0.058 ns | SO16, SO19, SO22 |
| Power, sustained workload, typical corner | at most 134 mW; release 2.0 at most 133 mW | 167.8 mW | 133.6 mW | 133.8 mW | 131.5 mW (spares 0.16 mW) | 131.5 mW (the fix 2.7 uW) | 104.0 mW, 20.9% below 16 lanes (goal 105 mW) | SO16, SO19, W03, SO22, R02 |
| Transition limits | 1.0 ns data, 0.3 ns clock paths | none set | met; clock tree 0.275 ns | met; clock tree 0.275 ns | met; clock tree 0.252 ns, register clock pins 0.172 ns | met; clock-tree check passes | met; clock tree 0.263 ns, register clock pins 0.174 ns | SO16, SO19, own check, SO22 |
| Port budgets, drivers, loads, derates | the specification's | pass | pass | pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | SO16, SO19, SO22 |
| Cells | about 95,000 (planned ceiling 190,000; the project's bar 142,500) | 94,036 synthesized | 96,315 synthesized, 127,983 placed | 96,784 synthesized, 128,413 placed | 96,368 synthesized, 128,973 placed | 96,623 synthesized (patched RTL), 128,973 placed (no cell added) | 76,326 synthesized, 97,546 placed (planned ceiling 154,000; the project's bar 115,500) | SO16, SO19, S02, SO22 |
| Spare cells | about 1 to 2% of the cell area, by the data flow | | | | 54 clusters, 1,404 cells, 1.2%; every check of the floorplan passes | 24 of 1,404 used, in 5 clusters | 50 clusters, 1,300 cells, 1.42%; every check of the floorplan passes | SP01, SO16, SO19, P03, SO22 |
| Lanes | 12 planned, 6 to 16 | 16 | 16, each in its own area | unchanged | 16, each in its own area | unchanged | 12, each in its own area, two rows of six | SO16, SO19, P03, SO22 |
| Outline | 1.6:1; die area at most 3,988,000 um2 | 2,517.7 x 1,583.6 um | the same | the same | the same | the same | 2,336.64 x 1,470.42 um (3,435,842 um2; the chip's slot at most 3,588,000 um2, 1.58 to 1.62) | SO16, SO19, S02, SO22 |
| Throughput | 34 cycles per chip interval at most | 34 | 34 | 34 | 34 | 34 | 34 | bench |
| Error loop | at most 11 cycles | 11 | 11, asserted | 11 | 11, asserted | 11, asserted | 11, asserted | bench |
| Searcher bus latency | exactly 2 | 2 | 2, asserted | 2 | 2, asserted | 2, asserted | 2, asserted | bench |
| Scan | full scan, ceil(registers / 800) chains | 22 chains | 22 chains | 22 chains | 22 chains (21 of 799 or 800 on clk), spare flops included, all shift through | 22 chains, the used spare flops on them, all shift through | 22 chains (21 of 645 or 646 on clk), spare flops included, all shift through | own check, own check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as specified | as specified | as specified, no TopMetal2 shape | as specified; only Metal1 to Metal4 and Via1 to Via3 may change, 6 masks changed | as specified, no TopMetal2 shape | SO16, SO19, own check, SO22 |
| Static IR drop | 3% per rail | 0.26% | 0.14% | 0.14% | 0.14% (1.73 mV) | 0.14% (1.73 mV) | 0.13% (1.62 mV) | SO16, SO19, SO22 |
| Router DRC, antennas, DRC, LVS | clean | clean | clean; extra rules clean (D01) | clean; extra rules clean (D03) | clean; extra rules clean (D04) | clean; extra rules clean (D05) | clean; extra rules (D06) | SO16, SO19, D04, D05, SO22, D06 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 99.6%; 29 of 30, 20 of 20 | 100%, 99.7%; all killed | 100%, 99.7%; all killed | 100%, 99.7%; all killed | 100%, 99.7%; all killed | 100%, 99.7%; all killed | SO16, SO19, SO22 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; spare map from 2.0 | read back | read back | read back | read back, spare map too; models' clock-tree paths compared with the flat block | read back, spare map with the spares used, list of changed masks | read back in their own folder, spare map too; models' clock-tree paths compared with the flat block | SO16, SO19, I03, I04 |

## Closed, open and not checked

Closed in release 2.2: the twelve-lane derivative from its own synthesis at
56 % and 1.6:1 within the chip's slot, laid out by the scripts of release 2.0
with settings of its own; the north-west corner derived again and the
floorplan check per configuration, failing where a channel mouth or a gather
row lies in a macro keep-out; release 2.0's pin order on every edge; density
budgeted by region; CI building the derivative beside release 2.0 and failing
on a derivative of the head's 16-lane RTL; `make signoff` signing off
releases 2.0, 2.1 and 2.2.

Closed in release 2.1: the clip bits and revision 2, specified, patched,
reviewed and signed off; the first metal-only fix on the spares of release
2.0, with only spare cells and wires on Metal1 to Metal4; the metal-only
stage in make and CI from committed files; the list of changed masks, seen
to fail on a moved cell and on a Metal5 rectangle; `make signoff` signs off
both configurations one after the other.

Closed in release 2.0: one design again, with the function of release 1.2 in
its RTL; spare cells placed, kept, checked, mapped and reviewed; post-route
timing on sign-off's extraction with its correlation recorded; the own
checks on this RTL and a proof of the saturation counts' carry and wrap;
power at 131.5 mW against the release's own goal of 133 mW. `signoff/pending`
lists nothing.

Open points and known weaknesses:

- Release 2.2's power goal of 105 mW is its first routed figure (104.01 mW)
  with 1 mW in hand for a metal-only fix. A goal 1 mW below that figure was
  tried with three changes of the flow, and none reached it (best 103.94 mW,
  R02).
- The post-route stage's power recovery is all or nothing: where it ends one
  path a few picoseconds under its margin, the sizing tool takes back every
  change of the recovery (seen on two trial layouts of the derivative, R02).
  Release 2.0 and the derivative as built kept their recovery.
- At 12 lanes the units south-west of the gather band route at 78.7 % of
  their rows (48 % at 16 lanes), and the AXI4-Lite registers and part of the
  scheduler spill east (P03).
- Four bits of the derivative's searcher bus keep both flops near the
  despreader gap, held there by chains stitched on the first placement, which
  has no pins; their worst setup slack is +0.788 ns (+1.908 ns at 16 lanes),
  and scan connections are longer than at 16 lanes (design review F5, F10).
- The derivative's spare reach limits are measured on its own placement, and
  the writer's spares reach 312 um against a worst writer slack of
  +0.426 ns, less than a spare that far away costs (design review F4). Its
  50 clusters take 1.42 % of the cell area, since the plan counts clusters
  by unit and only the lanes' clusters scale.
- Chip buffer 0 overhangs the lowered delay line, so four of its capture
  flops stand 21 to 57 um from their pins (worst placed path +0.375 ns).
- The saturation case's stimulus is patched for 12 lanes, the one change to a
  test in the derivative; the formal proofs of the accumulator and the
  saturation counts run on the head's units, not on the derivative's copy.
- At 12 lanes ID [3] reads 1, so the bench cannot see CLIP0 leak into a read
  of ID; equivalence with the derivative's RTL covers it.

- Each spare clock gate is enabled by its cluster's first spare flop, whose
  data input is tied low, not by a tie cell as first planned: with a tied
  enable the timer reports the spare flops as unclocked in function mode,
  which sign-off's constraint check fails. The gate passes one edge at most
  after power-up.
- The core registers' read data (0.209 ns on its worst path in SP01), the
  reduction and the lanes keep less setup slack on their worst paths than a
  spare gate 200 to 300 um away costs, so a fix there needs a spare close to
  both ends. The spare map gives slack near each spare, not at the endpoint
  a fix cuts, and not the units' reset nets (design review S13).
- The first metal-only fix found 98 spare pins covered by wires of release
  2.0, since the spares' outputs had no load when it was routed; the fix
  passes over them, and a base revision could keep a way into each output.
- Each changed net keeps its wire and gains branches, but the router may
  still shift a changed net's own wire to make way; the tapped nets kept
  every segment in E06.
- At 16 lanes ID [4] reads 1, so the bench cannot see CLIP1 leak into a read
  of ID; equivalence with the patched RTL covers it (design review N4).
- The revision ties now hold one tie-high cell, and the busy-or-reset net of
  the read data logic is at the fanout limit of 8 (design review).
- The kit's stricter antenna deck was not run on the fix.
- The ``clk`` chains have 15 places left; more spare flops on ``clk`` need a
  scan port in the RTL.
- The post-route stage keeps one of the two rules it had: a buffer on a
  delay-line write-data trunk over 600 um that still reads above 0.9 ns
  (E04). Output-port budgets read up to 195 ps pessimistic in the stage.
- The lane areas cost about 5 mW against interleaved lanes (F11).
- The coefficient read-back is a timing exception of two cycles, guarded by
  an RTL assertion.
- A mutant that forces a stage clock gate's enable on only costs power, so no
  bench run can kill it.
- The proof of M01 models the lanes' error sets. No chip-level route was
  tried against the abstract.

Not checked: the typical corner in the stage's own timing of the fix (the
sign-off runs time it), the kit's density rules (no metal fill is drawn; the chip's fill
covers it), the inside of the kit's SRAM macros, and glitch power. `make
signoff` leaves the kit's extra DRC rules out, as a release run does; they
ran on the layouts on their own (D04, D05). No bench run simulates the layout with
its delays.

## Using the repository

The test command, which CI runs on a clean checkout, is:

    make ci

It builds release 2.0 and the twelve-lane derivative side by side (eight and
seven threads), each through synthesis, placement (spare cells included),
clock tree, detailed routing and the post-route stage, failing on any
unconstrained endpoint, unmatched constraint, illegal macro, unconnected
supply, unrouted net, router DRC marker or negative slack. It then runs the
sign-off command's lock, design, bench, coverage and mutant checks of
release 2.0, proves release 2.0's routed netlist equal to its RTL, holds its
placement to the floorplan, spare and scan targets and shows that check
failing on four bad inputs, runs the early sign-off, and builds release 2.0
to GDS and checks its final DEF against the release. For the derivative it
runs the same route checks, proves its routed netlist equal to its own RTL
at 12 lanes, runs the floorplan check with the derivative's targets and its
bad inputs, compares its pin order with release 2.0's (and fails on two
swapped pins), runs its early sign-off and the lock, design and bench checks
of `signoff/ceq_top_lanes12.toml`, and shows the derivative's floorplan
check and equivalence failing on a layout built from the head's 16-lane RTL
(`make lanes12-bad-rtl`). It took 26.5 minutes on 15 cores in a dry run on a
clean clone of commit 550ce8e. The
metal-only stage of release 2.1 and its stage checks moved from CI to `make
signoff`, since its layout does not change; CI keeps the check that its base,
release 2.0, rebuilds to the release's final DEF.

`make signoff` builds release 2.0 to GDS from a clean checkout, writes the
hand-off views with their read-backs, and runs the sign-off command, the own
checks and the comparison of the timing models' clock-tree paths with the
flat block; then it shows the final DEF equal to release 2.0's, makes release
2.1 on it, runs the stage's own checks, and does the same for release 2.1
with `signoff/ceq_top_eco2.toml`; then it builds the derivative to GDS and
does the same for it with `signoff/ceq_top_lanes12.toml`, its own checks and
its floorplan and pin-order checks (135 minutes in a clean checkout beside
other runs, SO23). `make
lanes12-synth` to `make lanes12-final` run the derivative's stages (its
sources come from `make lanes12-src`), and `make lanes12-views`,
`lanes12-checks`, `lanes12-model-insertion`, `lanes12-ci` and
`lanes12-bad-rtl` its views, checks and bad input; its views are written to
`build/lanes12/views/`. `make eco2` makes release 2.1 (`eco2-src`,
`eco2-synth`, `check-release-2.0` and the stage's steps), `make eco2-views`,
`eco2-checks`, `eco2-model-insertion`, `eco2-picture`, `eco2-bad-inputs`,
`masks` and `check-masks-bad-input` its views, checks and bad inputs. `make views` writes the GDS, DEF, LEF, routed netlist, SPEF and
Liberty at the slow and fast corners, the SDC of each mode with the port
budgets written out, and the spare map, into `build/views/`, and reads each
of them back (`make views-bad-inputs` writes the bad inputs on which each
read-back was seen to fail). `make eco` runs the post-route stage, whose
margins `ECO_SETUP_MARGIN`, `ECO_HOLD_MARGIN` and `ECO_RECOVER_MARGIN` set
(0.05, 0.04 and 0.35 ns unless given). Other targets: `make test`,
`make synth`, `make floorplan`, `make place`, `make cts`, `make groute`,
`make route`, `make final`, `make checks` (check-exceptions, check-xprop,
check-random-start, check-scan, check-tm2, check-clock-slew,
prove-accumulator, prove-saturation), `make check-floorplan`,
`make check-floorplan-bad-input`, `make check-saturation-counterexamples`,
`make early`, `make reports` (report-growth, report-paths, report-insertion),
`make report-power`, `make report-correlation` and `make doc-picture`.

The project needs the sign-off command `signoff` (it is the project's
sign-off, and `signoff/ceq_top.toml` configures it), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout's Python
module, Verilator, Python 3 with NumPy, Yosys, SymbiYosys and Z3 for the
proofs, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with the step each one runs.

## Contents

| Path | Content |
|---|---|
| `doc/specification.rst` | The specification: arithmetic, schedule, pipeline, floorplan, clocking |
| `doc/interface.rst` | Ports, timing at the ports, registers, resets, meeting requests |
| `doc/integration.rst` | Integration notes: views, pins, clocks, power, scan, what the chip must provide |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tests/` | Reference model, vector generator and generated vectors |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/`, `tools/`, `scripts/` | Layout flow settings (`flow/lanes12.mk` for the derivative) and scripts (post-route ECO stage and views included), tool-specific files, own checks and reports |
| `formal/` | Proofs of the window accumulator mutant and of the saturation counts |
| `eco/eco2/` | Release 2.1: the patches to the RTL, model, bench and vectors, and the metal-only stage (probe, fix, route, splice, final, timing) with its make file |
| `eco/` | The ECO scripts of release 1.2, run by no target |
| `lanes12/` | Release 2.2: the patches that make the twelve-lane copy, its make file and the targets of its floorplan check |
| `signoff/` | Sign-off configurations of releases 2.0 (`ceq_top`), 2.1 (`ceq_top_eco2`) and 2.2 (`ceq_top_lanes12`) and the specification's locked limits |
| `runs/` | Run table and records |
