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

Release 1.1 is commit 81c978c, and release 1.0 remains commit 9a085f7 in the
history. `make signoff` in a clean checkout of release
1.1 rebuilt the layout to GDS, ECO stage included, wrote every hand-off view
and read it back, and passed every own check. Its sign-off step was ended by
the kernel for lack of memory while SO10 ran beside it, and the sign-off
command, run again in that clone with the release bars, ended in SIGNOFF PASS
(SO9). `signoff run signoff/ceq_top.toml --release` on
the same layout ended in SIGNOFF PASS with the release bars and the lock
compared (SO10). The run records are in `runs/`, and
`runs/signoff.csv` holds the recorded figures (SO8).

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

Figures of release 1.1 come from SO8, the sign-off of the layout of 81c978c
without its DRC and LVS checks, which SO9 and SO10 ran; those of release 1.0
from SO6.

| Target | Specification | Release 1.0 | Release 1.1 | Run |
|---|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV, extracted | 155 MHz (6.4516 ns), uncertainty 0.19 ns | setup slack +0.167 ns | setup slack +0.249 ns | SO8 |
| Register clock | 77.5 MHz, synchronous, 0.15 ns pin tolerance | met | met in the same analysis | SO8 |
| Hold, fast corner (1.32 V, -40 C) | 0 ns or more, uncertainty 0.05 ns | +0.051 ns | +0.063 ns (func and shift) | SO8 |
| Scan shift | 25 MHz | met | setup +17.088 ns, hold +0.063 ns | SO8 |
| Power, sustained workload, typical corner | at most 134 mW (project goal, a fifth below 1.0) | 167.8 mW | 133.6 mW | SO8, W02 |
| Transition limits | 1.0 ns data, 0.3 ns clock paths (specification) | none set (2.12 ns reached) | met; clock tree worst 0.275 ns at the slow corner (register clock pins 0.168 ns) | SO8, own check |
| Port budgets, drivers, loads, derates | the specification's | pass | sdc, constrained and clocks checks pass | SO8 |
| Cells | about 95,000 (planned ceiling 190,000; the project's own bar 142,500) | 94,036 synthesized | 96,315 synthesized (91,782 without buffers and ties), 127,983 placed | SO8 |
| Lanes | 12 planned, 6 to 16 | 16 | 16, each in its own area (98.7% or more of its registers) | F11 |
| Outline | 1.6:1, wide east-west; die area at most 3,988,000 um2 | 2,517.7 x 1,583.6 um | the same | SO8 |
| Throughput | 34 cycles per chip interval at most | 34 | 34 | bench `test=workload` |
| Error loop | at most 11 cycles | 11 | 11, asserted on every update pass | bench |
| Searcher bus latency | exactly 2 | 2 | 2, asserted in every cycle | bench |
| Scan | full scan, ceil(registers / 800) chains | 22 chains | 22 chains of at most 789, all shift through | own check |
| Layers | signals Metal1 to Metal5, grid Metal5 and TopMetal1 | as specified | as specified, no TopMetal2 shape | SO8, own check |
| Static IR drop | 3% per rail | 0.26% | 0.14% (1.6 mV) | SO8 |
| Router DRC, antennas, DRC, LVS | clean | clean | clean (router DRC 0; DRC and LVS with the kit's main rules, SO10) | SO8, SO9 |
| Coverage, mutants | 90% lines and branches; 26 of 30 and 14 of 20 | 100%, 99.6%; 29 of 30, 20 of 20 | 100% and 99.7%; every drawn mutant killed (100% and 100%) | SO8 |
| Hand-off views | GDS, LEF, Liberty, netlist, SPEF, SDC | read back | read back; models within 10 ps of the flat block with and without drivers (2.7 ps) | F11, SO9 |

## Closed, open and not checked

Closed in this release: the power target (133.6 mW against 134 mW), the
lanes' areas (design review L8), the transition limits with their clock-tree
slew check, and the port buffers at the pins, which withdraw the request for
extra hold margin at 76 inputs (L7). The power record of release 1.0 by group
and unit is W01.

Open points and known weaknesses:

- The power target is met by 0.4 mW only. The lane areas cost about 5 mW of
  wire and repair power against the interleaved lanes of release 1.0 (F11),
  and repair and rebuilt logic grew with them.
- The coefficient read-back is a timing exception (a path of two cycles from
  `request_index` to `cf_rdata`). An assertion guards it, and the locked
  bench exercises it in the runs that read coefficients.
- A mutant that forces a stage clock gate's enable on only costs power, so no
  bench run can kill it. Sign-off's mutant check drew none in these runs.
- The proof of M01 models the lanes' error sets. No chip-level route was tried
  against the abstract. The timing models' clock tree paths were not compared
  with the insertion delays again.

Not checked: the kit's density rules (no metal fill is drawn; the chip's fill
covers it), the inside of the kit's SRAM macros, and glitch power. The
release runs leave out the kit's extra DRC rules at this size, and this
release has no run of them (see SO9).

## Using the repository

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design, bench, coverage and mutant checks, takes
the full design through synthesis, placement, clock tree and detailed routing
(failing on any unconstrained endpoint, unmatched constraint, illegal macro,
unconnected supply, unrouted net, router DRC marker or negative slack that
`signoff/pending` does not list), runs the ECO stage, proves the routed
netlist equal to the RTL,
holds the placement to the floorplan and scan targets, and runs the early
sign-off on the placed design. It takes about 10 minutes on 8 cores.

`make signoff` rebuilds every stage to GDS from a clean checkout, ECO stage
included, writes the hand-off views with their read-backs and runs the whole
sign-off and the own checks (about 80 minutes, most of it in the DRC deck).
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
`make doc-picture`.

The project needs the sign-off command `signoff` (it is the project's
sign-off, and `signoff/ceq_top.toml` configures it), OpenROAD-flow-scripts in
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
| `flow/`, `tools/`, `scripts/` | Layout flow settings and scripts (ECO stage and views included), tool-specific files, own checks and reports |
| `formal/` | Proof of the window accumulator mutant |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table and records |
