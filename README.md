# Muscadine-CEQ

Muscadine-CEQ is the sparse-tap adaptive chip equalizer of a dual-carrier HSPA
handset modem, built as one hard macro, `ceq_top`, on IHP SG13G2. It filters
four 8-bit I/Q sample streams (two carriers, two antennas) with 16 clusters of
16 half-chip taps, adapts the 256 taps by normalized LMS against the CPICH, and
writes one 12-bit equalized chip per carrier per chip interval into two chip
buffers for the despreader. The core runs at 155 MHz and the AXI4-Lite
registers at 77.5 MHz. The block holds eight 64x64 delay-line SRAMs and two
256x32 two-port chip buffers.

![placed layout](runs/P02_placed.png)

The design is **not signed off**. It is placed on its designed floorplan; the
clock tree, routing, GDS and the whole sign-off run are still open.

## Targets and results

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Core clock, slow corner (1.08 V, 125 C), 5% OCV | 155 MHz (6.4516 ns) | WNS +0.394 ns after placement, ideal clocks | P02, 6e2e96d |
| Register clock | 77.5 MHz, synchronous | met after placement, ideal clocks | P02, 6e2e96d |
| Hold after placement | 0 ns or more | +0.024 ns | P02, 6e2e96d |
| Cells | about 95,000 | 94,046 synthesized, 113,455 placed instances | S01, P02 |
| Lanes | 12 planned, 6 to 16 | 16, nearest 95,000 cells | S01, 209a8a9 |
| Starting utilization | 56% | 56.1%, 66.1% after placement | P02, 6e2e96d |
| Aspect ratio | 1.6:1, wide east-west | core 2,496.5 x 1,557.4 um | P02, 6e2e96d |
| Throughput | 34 cycles per chip interval at most | 34 | bench `test=workload`, 9ce2e65 |
| Error loop | at most 11 cycles | 11, asserted on every update pass | bench, 9ce2e65 |
| Searcher bus latency | exactly 2 | 2, asserted in every cycle | bench, 9ce2e65 |
| Scan | full scan, ceil(registers / 800) chains | 22 chains of at most 788 | P02, 6e2e96d |
| Port budgets, drivers, loads, derates | the specification's | early sign-off passes (sdc, constrained, exceptions) | P02, 6e2e96d |
| Setup and hold at slow and fast, extracted | no negative slack | not run yet | |
| Static IR drop | 3% per rail | not run yet | |
| DRC, LVS, antennas | clean | not run yet | |

## Using the repository

The test command, which CI runs on a clean checkout, is:

    make ci

It runs the sign-off command's lock, design and bench checks, synthesizes and
places the full design, holds the placement to the floorplan and scan targets,
and runs the early sign-off on the placed design. Other targets: `make test`
(the bench through sign-off), `make synth`, `make floorplan`, `make place`,
`make check-floorplan`, `make early`.

The project needs the sign-off command `signoff` (it is the project's
sign-off, and `signoff/ceq_top.toml` configures it), OpenROAD-flow-scripts in
`$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`, Verilator, Python 3 with
NumPy, and the synthesis, layout, simulation and equivalence tools that
`tools/README.rst` lists with the step each one runs.

## Contents

| Path | Content |
|---|---|
| `doc/specification.rst` | The specification: arithmetic, schedule, pipeline, floorplan, clocking |
| `doc/interface.rst` | Ports, timing at the ports, registers, resets, meeting requests |
| `doc/integration.rst` | What the chip must provide around the macro |
| `doc/design_review.rst` | Review findings, fixes and the tests that cover them |
| `rtl/` | SystemVerilog RTL, one module per file |
| `model/`, `tests/` | Reference model, vector generator and generated vectors |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/`, `tools/`, `scripts/` | Layout flow settings and scripts, tool-specific files, own checks |
| `signoff/` | Sign-off configuration and the specification's locked limits |
| `runs/` | Run table and records |
