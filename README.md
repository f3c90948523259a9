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

The picture shows the placed standard cells of each unit and the ten memory
macros, without routing. It is drawn by `flow/unit_picture.py`
(`make doc-picture`) from the final layout of release 1.1. The floorplan
script places the macros, their channels and the pins, gives each of the 16
lanes an area of its own in two rows of eight, with the reduction spine and
the error unit between the rows, and places one buffer beside every data
port's pin.

Release 1.2 is commit 210e579, whose layout is that of commit ae015fa. It
adds the saturation counts (SAT at 0x0018) and the revision in ID, made as an
ECO on the frozen, routed layout of release 1.1, which remains commit 81c978c
and signed off (release 1.0 is 9a085f7). `make signoff` in a clean checkout
rebuilt release 1.1 byte for byte and gave it SIGNOFF PASS again, applied the
ECO, gave release 1.2 SIGNOFF PASS and passed every own check and read-back
of both layouts (SO14). The release run of release 1.2 gave SIGNOFF PASS
(SO15), and SO13 recorded its figures in `runs/signoff.csv`. The kit's extra
DRC rules, which release runs leave out at this size, ran once on each layout
(D01, D03). The run records are in `runs/`.

## Release notes, 1.2

SAT is a new read-only core register: bits [15:0] count, modulo 2^16, the
equalized chips of carrier 0 whose I or Q sat12 clipped, and bits [31:16]
those of carrier 1. It is reset by `rst_n` alone and read like CHIPS. ID
bits [15:8] hold the revision, 1 from this release, so ID reads 0xCE01_0110.
The interface document gives the count's edge, a read at that edge, each
reset alone and dropped chips, and says what differs from release 1.1.

Each byte of a count has a clock gate of its own, so the counters load only
with a count. The RTL, model, bench and vectors of release 1.1 are unchanged;
the change is a set of patches in `eco/`, which make applies to a copy. The
ECO (`make eco1`, run E03) synthesizes the patched RTL with the settings of
release 1.1, takes the netlist difference that the equivalence check proves
complete, copies the changed cones into the routed database of release 1.1
(36 registers, 4 clock gates, 465 cells), removes the 313 cells that the
change leaves dead, hangs the new gates and ungated registers on clock-tree
leaves with room and each gate's byte on a buffer behind it, puts the
registers on the scan chains, and repairs and routes the changed nets alone,
in two rounds on an extraction that equals sign-off's. No cell of release 1.1 moves or changes
size; `signoff/ceq_top_eco1.toml` holds pins, pin order, outline, placement
and clock tree to release 1.1 and bounds the cells added and removed and the
nets rerouted. `tools/README.rst` lists the ECO's steps and the tool that runs
each. The change was reviewed from the specification and the patch alone,
three times (design review E1 to E20). A first ECO without the clock gates
(E02) met every target but power, 134.12 mW against 134 mW.

## Release notes, 1.1

Release 1.1 has the function, cycle counts, clock, outline and targets of
release 1.0 at a fifth less power. The read pipeline is clock-gated by stage,
the coefficient write data is held between writes and split into four groups
per register file, and the error unit's broadcast loads only with a chip
(W02, design review G1 to G3). The constraints limit transitions to 1.0 ns on
data and 0.3 ns on clock paths, and an own check reads the slew at every pin
of both clock trees at every corner and mode (T11). The lanes lie in areas of
their own and every data port's buffer stands at its pin, so the timing
models hold within 10 ps with the chip's drivers attached and the chip needs
no extra hold margin at the inputs (F11). The coefficient read-back from the
request index is timed as a path of two cycles, which an RTL assertion
guards.

## Targets and results

Figures of release 1.2 come from SO14, the clean-checkout `make signoff` of
8431ea4 (layout of ae015fa), with SO15 for the release run at 210e579 and D03
for the kit's extra DRC rules; those of release 1.1 from
SO8 (DRC and LVS from SO10, extra rules from D01), and those of release 1.0
from SO6.

| Target | Specification | Release 1.0 | Release 1.1 | Release 1.2 | Run |
|---|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted | 155 MHz (6.4516 ns), uncertainty 0.19 ns | setup slack +0.167 ns | setup slack +0.249 ns | setup slack +0.249 ns (+0.406 ns through the change) | SO14 |
| Register clock | 77.5 MHz, synchronous, 0.15 ns pin tolerance | met | met in the same analysis | met in the same analysis | SO14 |
| Hold, fast corner (1.32 V, -40 C) | 0 ns or more, uncertainty 0.05 ns | +0.051 ns | +0.063 ns (func and shift) | +0.063 ns (func and shift; +0.120 ns through the change) | SO14 |
| Scan shift | 25 MHz | met | setup +17.088 ns, hold +0.063 ns | setup +17.014 ns, hold +0.063 ns | SO14, E03 |
| Power, sustained workload, typical corner | at most 134 mW (project goal, a fifth below 1.0) | 167.8 mW | 133.6 mW | 133.8 mW | SO14 |
| Transition limits | 1.0 ns data, 0.3 ns clock paths (specification) | none set (2.12 ns reached) | met; clock tree worst 0.275 ns at the slow corner (register clock pins 0.168 ns) | met; clock tree worst 0.275 ns (register clock pins 0.232 ns, behind a counter gate) | SO14, own check |
| Port budgets, drivers, loads, derates | the specification's | pass | sdc, constrained and clocks checks pass | the same | SO14 |
| Cells | about 95,000 (planned ceiling 190,000; the project's own bar 142,500) | 94,036 synthesized | 96,315 synthesized (91,782 without buffers and ties), 127,983 placed | 96,784 synthesized (92,175 without buffers and ties), 128,413 placed | SO14 |
| ECO | no cell of release 1.1 moved or resized; pins, outline, placement and clock tree held | | | 0 moved, 0 resized; 743 cells added (bound 1,090), 313 removed (490), 2,229 nets rerouted (4,740); frozen check passes | SO14, E03 |
| Lanes | 12 planned, 6 to 16 | 16 | 16, each in its own area (98.7% or more of its registers) | unchanged | F11 |
| Outline | 1.6:1, wide east-west; die area at most 3,988,000 um2 | 2,517.7 x 1,583.6 um | the same | the same | SO14 |
| Throughput | 34 cycles per chip interval at most | 34 | 34 | 34 | bench `test=workload` |
| Error loop | at most 11 cycles | 11 | 11, asserted on every update pass | 11 | bench |
| Searcher bus latency | exactly 2 | 2 | 2, asserted in every cycle | 2 | bench |
| Scan | full scan, ceil(registers / 800) chains | 22 chains | 22 chains of at most 789, all shift through | 22 chains of at most 800, all shift through | own check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as specified, no TopMetal2 shape | the same | SO14, own check |
| Static IR drop | 3% per rail | 0.26% | 0.14% (1.6 mV) | 0.14% (1.65 mV) | SO14 |
| Router DRC, antennas, DRC, LVS | clean | clean | clean; the kit's extra rules clean (D01) | clean; the kit's extra rules clean (D03) | SO14, D03 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 99.6%; 29 of 30, 20 of 20 | 100% and 99.7%; every drawn mutant killed | 100% and 99.7% with `test=saturation`; every drawn mutant killed | SO14 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | read back | read back; models within 10 ps of the flat block with and without drivers (2.7 ps) | read back; clock tree paths of the models within 1.4 ps of the flat block | SO14, I02 |

## Closed, open and not checked

Closed in release 1.2: the saturation counts and the revision, specified,
patched, reviewed (E1 to E20) and tested by the patched bench; the ECO on the
frozen layout, in make and CI, with no cell of release 1.1 moved; the power
goal, met with a clock gate for each counter byte (133.8 mW, E03); the views
of release 1.2 with their read-backs; the comparison of the timing models'
clock tree paths with the flat block, for both releases (I02); and the kit's
extra DRC rules on both layouts (D01, D03). `signoff/pending` lists nothing.

Open points and known weaknesses:

- Release 1.2 meets the power goal by 0.17 mW only, and release 1.1 by
  0.42 mW.
- The counters of carrier 1 hang on the earlier of the two families of
  `clk` leaves, and those of carrier 0 come a gate and a buffer after a leaf
  of the later one, so the spread of the clock insertion at the flops widens
  at both ends (1.382 to 2.342 ns at the slow corner, from 1.738 to
  2.057 ns), and the timing models carry it. The means move by 10 ps or
  less.
- Free sites beside the error unit lie in narrow gaps, so the legalizer put
  new cells up to 199 um from their targets; the counter bytes' clock pins
  reach 0.232 ns of slew against the 0.3 ns limit.
- The netlist difference is proved complete on the synthesized netlists; the
  routed result is proved equal to the patched RTL afterwards (CI, views,
  sign-off).
- Counter bits 13 to 15 of SAT are reached by no bench run (2^13 clipped
  chips would take far over the run budget), so the wrap at 2^16 is covered
  only by the reviews' own simulations.
- The lane areas cost about 5 mW against interleaved lanes (F11).
- The coefficient read-back is a timing exception (a path of two cycles from
  `request_index` to `cf_rdata`). An assertion guards it.
- A mutant that forces a stage clock gate's enable on only costs power, so no
  bench run can kill it.
- The proof of M01 models the lanes' error sets. No chip-level route was tried
  against the abstract.

Not checked: the kit's density rules (no metal fill is drawn; the chip's fill
covers it), the inside of the kit's SRAM macros, and glitch power. Both
configurations leave the kit's extra DRC rules out of `make signoff`, as a
release run does; they ran on each layout on their own (D01, D03). No bench
run simulates the layout with its delays, so the reset and scan hold of the
gated counters (design review E15, E16) rest on the timing checks. The own
exceptions check, the random-start runs and the accumulator proof run on
release 1.1 alone.

## Using the repository

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes
the full design through synthesis, placement, clock tree and detailed routing
(failing on any unconstrained endpoint, unmatched constraint, illegal macro,
unconnected supply, unrouted net, router DRC marker or negative slack that
`signoff/pending` does not list), runs the post-route ECO stage, proves the
routed netlist equal to the RTL, holds the placement to the floorplan and scan
targets, and runs the early sign-off on the placed design. It then applies the
ECO of release 1.2 to that layout, runs the same checks of the routed design
on it, proves its routed netlist equal to the patched RTL, and runs the lock,
design and bench checks of `signoff/ceq_top_eco1.toml`. It takes about
20 minutes on 8 cores.

`make signoff` rebuilds release 1.1 to GDS from a clean checkout, ECO stage
included, checks its final DEF against the release's
(`make check-release-1.1`), writes the hand-off views with their read-backs
and runs the sign-off and the own checks, then applies the ECO of release 1.2
(`make eco1`) and does the same for its layout (`make eco1-views`,
`make eco1-model-insertion`, `make eco1-checks`), the two sign-off runs one
after the other (about 95 minutes).
`make views` writes the GDS, DEF, LEF, routed netlist, SPEF and Liberty at
the slow and fast corners, and the SDC of each mode with the port budgets
written out, into `build/views/`, and reads each of them back
(`make views-bad-inputs` writes the bad inputs on which each read-back was
seen to fail). `make eco` runs the post-route ECO stage, whose margins
`ECO_SETUP_MARGIN` and `ECO_HOLD_MARGIN` set (0.05 and 0.04 ns unless given). Other
targets: `make test`, `make synth`, `make floorplan`, `make place`,
`make cts`, `make groute`, `make route`, `make final`, `make checks`
(check-exceptions, check-xprop, check-random-start, check-scan, check-tm2,
check-clock-slew, prove-accumulator), `make check-floorplan`, `make early`, `make reports`
(report-growth, report-paths, report-insertion), `make report-power` and
`make doc-picture`, and for release 1.2 `make eco1-src` (the patched copy)
and `make eco1-synth`.

The project needs the sign-off command `signoff` (it is the project's
sign-off, and `signoff/ceq_top.toml` and `signoff/ceq_top_eco1.toml`
configure it), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, OpenROAD, KLayout's Python
module, Verilator, Python 3 with NumPy, Yosys, SymbiYosys and Z3 for the
proof, and the synthesis, layout, simulation and equivalence tools that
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
| `flow/`, `tools/`, `scripts/` | Layout flow settings and scripts (post-route ECO stage and views included), tool-specific files, own checks and reports |
| `formal/` | Proof of the window accumulator mutant |
| `eco/` | Release 1.2: RTL, model, vector and bench patches, and the ECO stage's scripts |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table and records |
