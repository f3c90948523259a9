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
2.3 at 16 lanes. The floorplan script places the macros, their channels and
the pins, gives each of the 16 lanes an area of its own in two rows of eight,
with the reduction spine and the error unit between the rows, places one
buffer beside every data port's pin, and places 54 clusters of spare cells
along the data flow before the main global placement.

Release 2.3 is commit 8932c0a: the readies and valids of the AXI4-Lite
port act from the first `axi_clk` edge that samples each reset, at 16 lanes
and in the twelve-lane derivative. Both layouts are made again from
synthesis on, and each keeps every signal pin, the outline and so the
abstract's pins of release 2.1 and of release 2.2. `make signoff` in a clean
checkout built both and gave SIGNOFF PASS for each, with every own check
passing on both (SO30), and the release runs gave SIGNOFF PASS at 16 lanes
(SO28) and for the derivative (SO31). The derivative draws 104.08 mW against
its own goal of 105 mW (SO29).

Releases 2.0 (e6c2410), 2.1 (e103ddb, the metal-only ECO on 2.0) and 2.2
(53d2621, the first twelve-lane layout) were signed off, and `make signoff`
at commit 53d2621 rebuilds and signs off all three (SO23). Their layouts
carry the two faults at resets that release 2.3 mends. Releases 1.0
(9a085f7), 1.1 (81c978c) and 1.2 (210e579, an ECO on the layout of 1.1)
rebuild from their own commits. The run records are in `runs/`.

## Release notes, 2.3

At every `axi_clk` edge that samples `s_axi_aresetn` low, `s_axi_bvalid` and
`s_axi_rvalid` now fall with the three readies, and at every `axi_clk` edge
at which `rst_n` is sampled low, or was at the `clk` edge before, the readies
are low. Up to release 2.2 a held response stayed valid for one cycle after
a register reset of the minimum length, and a core reset whose first low
sample fell on an `axi_clk` edge let a channel be transferred at the core's
first reset edge. The register map does not change, so ID keeps revision 2
(0xCE01_0210 at 16 lanes, 0xCE01_020C at 12) and does not tell release 2.3
from releases 2.1 and 2.2. The interface document gives the rule once, in
its section "Resets", and also corrects four statements and fills six gaps
that verification from it needed.

The mend is `axi_reset/rtl.patch` on the sources of releases 2.1 and 2.2;
the head's RTL, bench and vectors stay locked. `axi_reset/tb.patch` puts the
rule into the bench's protocol checker for every run and adds the run
`resetedge`; `make check-reset-unmended` shows the bench failing without the
mend (B02). The layouts are made by the flow from the patched sources
(`make src`, `build/src`), with the pins put at the places of the released
layouts (`flow/pin_places.txt`, `flow/lanes12_pin_places.txt`, held by `make
check-pin-places`), since the pin placer moved 477 and 196 pins for the
changed netlists. The spare clusters' reach limits are measured again on
the new layouts (P04, P05). At 16 lanes the post-route power recovery was
taken back, and the layout draws 132.77 mW against the release's goal of
133 mW. The derivative holds its tap allocator south-west during global
placement, where release 2.2 had it (`ALLOCATOR_AREA` in
`flow/lanes12.mk`): left free, the allocator spread over the lane zone, with
9 % more wire and 105.60 mW (P04, SO26). The post-route stage gives a clock
net that reaches a delay-line channel round the macros a buffer at the
channel's mouth where it breaks its slew limit, and recovers power before
the slew repair where setup is met as routed (P05); neither rule acts on
the 16-lane layout, which rebuilds unchanged.

## Release notes, 2.2

Release 2.2 is a derivative of the block for a handset tier that needs no
more than 192 taps: the function of release 2.1 (clip bits, revision 2) at
`LANES` = 12, laid out again from synthesis on in a smaller outline. ID
reads 0xCE01_020C, and COEF addresses of taps 12 to 15 are answered SLVERR.
Ports, pin edges and the order of the pins along each edge, clocks, modes,
register map and every target of `ceq_top` stay. Release 2.2 rebuilds from
commit 53d2621.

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

The change is made as a metal-only ECO (`make eco2` at commit 53d2621, run
E06). Make rebuilds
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

Figures of release 2.3 come from B02 (the bench with and without the mend),
P04 and P05 (layouts), SO25 and SO29 (whole sign-off of each layout with the
figures recorded), SO30 (`make signoff` in a clean checkout, both layouts),
SO28 and SO31 (release runs) and D07 and D09 (the kit's extra DRC rules on
both layouts); SO26, D08 and the derivative's part of SO27 are of its first
layout of release 2.3, which missed its power goal. Figures of release 2.2 come from S02,
P03, R02, SO22, SO23, SO24, I04 and D06; those of release 2.1 from SO19,
SO20, E06 and D05; those of release 2.0 from SO16, SO17, SO18 and D04.
Releases 1.0 to 1.2 are in the run table.

| Target | Specification | Release 2.0 | Release 2.1 | Release 2.2 (12 lanes) | Release 2.3 (16 lanes) | Release 2.3 (12 lanes) | Run |
|---|---|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted | 155 MHz (6.4516 ns), uncertainty 0.19 ns | setup +0.212 ns | setup +0.212 ns | setup +0.297 ns | setup +0.059 ns | setup +0.227 ns | SO25, SO29, SO16, SO19, SO22 |
| Register clock | 77.5 MHz, synchronous, 0.15 ns pin tolerance | met | met | met | met | met | SO25, SO29, SO16, SO19, SO22 |
| Hold, fast corner (1.32 V, -40 C) | 0 ns or more, uncertainty 0.05 ns | +0.040 ns (+0.137 ns at the slow corner) | +0.040 ns (+0.137 ns at the slow corner) | +0.058 ns (+0.191 ns at the slow corner) | +0.040 ns (+0.066 ns at the slow corner) | +0.062 ns (+0.228 ns at the slow corner) | SO25, SO29, SO16, SO19, SO22 |
| Scan shift | 25 MHz | setup +17.095 ns, hold +0.040 ns | setup +17.094 ns, hold +0.040 ns | setup +16.761 ns, hold +0.058 ns | setup +16.997 ns, hold +0.040 ns | setup +15.383 ns, hold +0.062 ns | SO25, SO29, SO16, SO19, SO22 |
| Power, sustained workload, typical corner | at most 134 mW; release 2.0 at most 133 mW | 131.5 mW (spares 0.16 mW) | 131.5 mW (the fix 2.7 uW) | 104.0 mW, 20.9% below 16 lanes (goal 105 mW) | 132.8 mW (goal 133 mW) | 104.1 mW (goal 105 mW) | SO25, SO29, SO16, SO19, W03, SO22, R02 |
| Transition limits | 1.0 ns data, 0.3 ns clock paths | met; clock tree 0.252 ns, register clock pins 0.172 ns | met; clock-tree check passes | met; clock tree 0.263 ns, register clock pins 0.174 ns | met; clock tree 0.269 ns, register clock pins 0.191 ns | met; clock tree 0.253 ns, register clock pins 0.171 ns | SO25, SO29, SO30, SO16, SO19, own check, SO22 |
| Port budgets, drivers, loads, derates | the specification's | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | sdc, constrained and clocks checks pass | SO25, SO29, SO16, SO19, SO22 |
| Cells | about 95,000 (planned ceiling 190,000; the project's bar 142,500) | 96,368 synthesized, 128,973 placed | 96,623 synthesized (patched RTL), 128,973 placed (no cell added) | 76,326 synthesized, 97,546 placed (planned ceiling 154,000; the project's bar 115,500) | 96,546 synthesized, 130,461 placed | 76,039 synthesized, 98,831 placed | SO25, SO29, SO16, SO19, S02, SO22 |
| Spare cells | about 1 to 2% of the cell area, by the data flow | 54 clusters, 1,404 cells, 1.2%; every check of the floorplan passes | 24 of 1,404 used, in 5 clusters | 50 clusters, 1,300 cells, 1.42%; every check of the floorplan passes | 54 clusters, 1,404 cells, unused; every check of the floorplan passes, reach measured again | 50 clusters, 1,300 cells, unused; every check of the floorplan passes, reach measured again | P04, P05, SP01, SO16, SO19, P03, SO22 |
| Lanes | 12 planned, 6 to 16 | 16, each in its own area | unchanged | 12, each in its own area, two rows of six | 16, each in its own area | 12, each in its own area, two rows of six | P04, P05, SO16, SO19, P03, SO22 |
| Outline | 1.6:1; die area at most 3,988,000 um2 | 2,517.7 x 1,583.6 um | the same | 2,336.64 x 1,470.42 um (3,435,842 um2; the chip's slot at most 3,588,000 um2, 1.58 to 1.62) | 2,517.7 x 1,583.6 um, pins of release 2.0 | 2,336.64 x 1,470.42 um, pins of release 2.2 | P04, SO25, SO29, SO16, SO19, S02, SO22 |
| Throughput | 34 cycles per chip interval at most | 34 | 34 | 34 | 34 | 34 | SO25, SO29, bench |
| Error loop | at most 11 cycles | 11, asserted | 11, asserted | 11, asserted | 11, asserted | 11, asserted | SO25, SO29, bench |
| Searcher bus latency | exactly 2 | 2, asserted | 2, asserted | 2, asserted | 2, asserted | 2, asserted | SO25, SO29, bench |
| Scan | full scan, ceil(registers / 800) chains | 22 chains (21 of 799 or 800 on clk), spare flops included, all shift through | 22 chains, the used spare flops on them, all shift through | 22 chains (21 of 645 or 646 on clk), spare flops included, all shift through | 22 chains (21 of 799 or 800 on clk), spare flops included, all shift through | 22 chains (21 of 645 or 646 on clk), spare flops included, all shift through | SO30, own check, own check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified, no TopMetal2 shape | as specified; only Metal1 to Metal4 and Via1 to Via3 may change, 6 masks changed | as specified, no TopMetal2 shape | as specified, no TopMetal2 shape | as specified, no TopMetal2 shape | SO25, SO29, SO30, SO16, SO19, own check, SO22 |
| Static IR drop | 3% per rail | 0.14% (1.73 mV) | 0.14% (1.73 mV) | 0.13% (1.62 mV) | 0.14% (1.62 mV) | 0.14% (1.74 mV) | SO25, SO29, SO16, SO19, SO22 |
| Router DRC, antennas, DRC, LVS | clean | clean; extra rules clean (D04) | clean; extra rules clean (D05) | clean; extra rules clean (D06) | clean; extra rules clean (D07) | clean; extra rules clean (D09) | SO25, SO29, D07, D09, SO16, SO19, D04, D05, SO22, D06 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 99.7%; all killed | 100%, 99.7%; all killed | 100%, 99.7%; all killed | 100%, 99.7%; 29 of 30 and 20 of 20 in SO25 (one survivor, reads that no output uses) | 100%, 99.7%; all killed | SO25, SO29, SO16, SO19, SO22 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC; spare map from 2.0 | read back, spare map too; models' clock-tree paths compared with the flat block | read back, spare map with the spares used, list of changed masks | read back in their own folder, spare map too; models' clock-tree paths compared with the flat block | read back, spare map too; models' clock-tree paths compared with the flat block | read back in their own folder, spare map too; models' clock-tree paths compared | SO30, SO16, SO19, I03, I04 |

## Closed, open and not checked

Closed in release 2.3: the readies and valids of the AXI4-Lite port at both
resets, specified once in the interface document, patched, tested by the
bench's protocol checker in every run and by the run `resetedge`, seen to
fail without the mend, laid out at both lane counts with the pins of the
released layouts, and signed off at both; ten corrections and additions
to the interface document; CI and `make signoff` building both layouts side
by side; the derivative's tap allocator held where release 2.2 placed it,
which brings its power under its goal again (104.08 mW against 105 mW).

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
power at 131.5 mW against the release's own goal of 133 mW.

Open points and known weaknesses:

- The layouts vary more than their inputs: a change of five register inputs
  moved the farthest cells of several units by up to a third and a unit of
  the derivative across the die, which cost the derivative 1.59 mW until its
  tap allocator was held to an area of its own (P04, P05). The other units
  south-west of the gather band are not held, so a later netlist change can
  move them the same way. The spare clusters and the scan chains are placed
  on the first global placement, before the pins, and the reach limits of
  the floorplan check are therefore measured on each layout, not held
  between layouts (P04, P05).
- The derivative's post-route stage needed all three of its rounds: after
  the first, in which the power recovery sized 6,296 cells down, 40 slew
  violations stood on the new extraction, and the second and third rounds
  repaired them (P05). A layout that needs a fourth fails the stage.
- At 16 lanes the post-route power recovery was taken back, since the core
  registers' read data starts under its margin; the layout draws 132.77 mW,
  0.23 mW under the release's goal, and its worst setup slack is +0.059 ns
  (SO25). The recovery's all-or-nothing behaviour is listed below as well.
- One drawn mutant survived at 16 lanes in SO25, SO28 and the CI dry run of
  d370fe9: a read enable of the delay line held on, which only adds reads
  that no output uses. The bench cannot reach inside the block to see it.
  Sign-off's analysis of such reads did not conclude in those runs, and set
  the same mutant aside at 16 lanes in SO27, SO30 and the CI dry run of
  2bc898d, and at 12 lanes (SO26, SO29, SO30); the bars are met either way.
- ID does not tell release 2.3 from releases 2.1 and 2.2, since the register
  map is unchanged and only a metal-only release raises the revision.

- Release 2.2's power goal of 105 mW is its first routed figure (104.01 mW)
  with 1 mW in hand for a metal-only fix. A goal 1 mW below that figure was
  tried with three changes of the flow, and none reached it (best 103.94 mW,
  R02).
- The post-route stage's power recovery is all or nothing: where it ends one
  path a few picoseconds under its margin, or follows repairs whose wires
  are only estimated, every change of the recovery is taken back (seen on
  two trial layouts of the derivative, R02, and on the allocator trial of
  P04). Releases 2.0 and 2.2 and the derivative of release 2.3 kept their
  recovery, the last since it runs before the slew repair (P05); the 16-lane
  layout of release 2.3 did not (SO25).
- At 12 lanes the units south-west of the gather band need more rows than
  they have: in release 2.2 they routed at 78.7 % of their rows (48 % at 16
  lanes) and the AXI4-Lite registers and part of the scheduler spilled east
  (P03); in release 2.3 the tap allocator spilled instead until it was held
  (P04, P05).
- In release 2.2 four bits of the derivative's searcher bus kept both flops
  near the despreader gap, held there by chains stitched on the first
  placement, which has no pins, with a worst setup slack of +0.788 ns
  (design review F5, F10); this was not measured again on release 2.3.
- In the derivative of release 2.3 cells of the core registers, the
  searcher bus and the CPICH units stand 279 to 335 um from the nearest
  spare cluster (P05), beyond the 200 to 300 um on which the cost of a spare
  was planned (design review F4). Its 50 clusters take 1.42 % of the cell
  area of release 2.2, since the plan counts clusters by unit and only the
  lanes' clusters scale.
- Chip buffer 0 overhangs the lowered delay line, so four of its capture
  flops stand 21 to 57 um from their pins (worst placed path +0.375 ns in
  release 2.2, P03).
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
- The revision ties hold one tie-high cell at revision 2, and in release
  2.1 the busy-or-reset net of the read data logic is at the fanout limit of
  8 (design review).
- The kit's stricter antenna deck was not run on the fix of release 2.1 nor
  on the layouts of release 2.3.
- At 16 lanes the ``clk`` chains have 13 places left; more spare flops on
  ``clk`` need a scan port in the RTL.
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

Not checked: the typical corner in the post-route stage's own timing (the
sign-off runs time it), the kit's density rules (no metal fill is drawn; the
chip's fill covers it), the inside of the kit's SRAM macros, and glitch
power. `make signoff` leaves the kit's extra DRC rules out, as a release run
does; they ran on their own on both layouts of release 2.3 (D07, D09). No
bench run simulates the layout with its delays.

## Using the repository

The test command, which CI runs on a clean checkout, is:

    make ci

It builds the 16-lane layout and the twelve-lane derivative side by side
(eight and seven threads) from their patched sources, each through
synthesis, placement (spare cells included), clock tree, detailed routing
and the post-route stage, failing on any unconstrained endpoint, unmatched
constraint, illegal macro, unconnected supply, unrouted net, router DRC
marker or negative slack. It then runs the sign-off command's lock, design,
bench, coverage and mutant checks of `signoff/ceq_top.toml`, proves the
16-lane routed netlist equal to its RTL, holds its placement to the
floorplan, spare and scan targets and shows that check failing on four bad
inputs, holds its pins to the places of release 2.0 and shows that
comparison failing on two swapped pins, shows the bench failing on the
sources without the mend (`make check-reset-unmended`) and runs the early
sign-off. For the derivative it runs the same route checks, proves its
routed netlist equal to its own RTL at 12 lanes, runs the floorplan check
with the derivative's targets and its bad inputs, holds its pins to the
places of release 2.2, compares its pin order with the 16-lane layout's (and
fails on two swapped pins), runs its early sign-off and the lock, design and
bench checks of `signoff/ceq_top_lanes12.toml`, and shows the derivative's
floorplan check and equivalence failing on the 16-lane layout (`make
lanes12-bad-rtl`). It took 52 minutes on 15 cores in a dry run on a clean
clone of commit d370fe9, with an empty HOME, beside `make signoff` from
another clean checkout (SO30) and the extra DRC rules of D09 (36 minutes for
commit 2bc898d beside two flows); its post-route databases of both layouts
were those of SO30 byte for byte. The later commits change records,
documents and the cell-growth report, which CI does not run.

`make signoff` builds both layouts to GDS side by side from a clean checkout
(`make layouts`), then for each writes the hand-off views with their
read-backs and runs the sign-off command, the own checks and the comparison of
the timing models' clock-tree paths with the flat block (123 minutes in a
clean checkout beside a CI dry run, SO30). A sign-off run that ends SIGNOFF
OPEN, with every failure listed in a `signoff/pending` file, exits 0 and
counts as no failure of `make signoff`; only SIGNOFF PASS is signed off, and
release 2.3 lists no open item. `make src` writes the 16-lane sources to `build/src`.
`make lanes12-synth` to `make lanes12-final` run the derivative's stages (its
sources come from `make lanes12-src`), and `make lanes12-views`,
`lanes12-checks`, `lanes12-model-insertion`, `lanes12-ci` and
`lanes12-bad-rtl` its views, checks and bad input; its views are written to
`build/lanes12/views/`. `make views` writes the GDS, DEF, LEF, routed netlist,
SPEF and Liberty at the slow and fast corners, the SDC of each mode with the
port budgets written out, and the spare map, into `build/views/`, and reads
each of them back (`make views-bad-inputs` writes the bad inputs on which each
read-back was seen to fail). `make eco` runs the post-route stage, whose
margins `ECO_SETUP_MARGIN`, `ECO_HOLD_MARGIN` and `ECO_RECOVER_MARGIN` set
(0.05, 0.04 and 0.35 ns unless given). Other targets: `make test`, `make
synth`, `make floorplan`, `make place`, `make cts`, `make groute`, `make
route`, `make final`, `make checks` (check-exceptions, check-xprop,
check-random-start, check-scan, check-tm2, check-clock-slew, check-pin-places,
prove-accumulator, prove-saturation), `make check-floorplan`, `make
check-floorplan-bad-input`, `make check-pin-places-bad-input`, `make
check-saturation-counterexamples`, `make early`, `make reports`
(report-growth, report-paths, report-insertion), `make report-power`, `make
report-correlation` and `make doc-picture`.

The metal-only stage of release 2.1 (`eco/eco2/eco2.mk` and its scripts),
its configuration `signoff/ceq_top_eco2.toml` and the mask comparison
(`scripts/masks.mk`) stay in the tree and run with `make signoff` at commit
53d2621, where `make eco2`, `eco2-views`, `eco2-checks`, `masks` and the
other targets of that stage are defined; the head runs none of them.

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
| `eco/eco2/` | Release 2.1: the patches to the RTL, model, bench and vectors, which release 2.3 applies too, and the metal-only stage (probe, fix, route, splice, final, timing) with its make file, run at commit 53d2621 |
| `axi_reset/` | Release 2.3: the patches of the mend of the AXI4-Lite port at resets and its bench test, and the make file that shows the bench failing without the mend |
| `eco/` | The ECO scripts of release 1.2, run by no target |
| `lanes12/` | The twelve-lane derivative: the patches that make its copy, its make file and the targets of its floorplan check |
| `signoff/` | Sign-off configurations of release 2.3 at 16 lanes (`ceq_top`) and at 12 (`ceq_top_lanes12`), of release 2.1 (`ceq_top_eco2`, run at commit 53d2621) and the specification's locked limits |
| `runs/` | Run table and records |
