# Lachute-EWU

Lachute-EWU is an element-wise engine for OCP microscaling (MX) data. It
takes two AXI4-Stream inputs of 32-element MXFP8 blocks, runs one FP32 fused
multiply-add per element (a×b or α·a+b), finds each block's new shared
exponent, and writes the block back in MXFP8 E4M3, MXFP6 E2M3 or MXFP4 E2M1
at one block per cycle. It is built on ASAP7 at 1.0 GHz as sixteen instances
of one hardened tile (`ewu_tile`, two lanes each) under a top level
(`ewu_top`) that holds the control strip, the AXI4-Lite register bank on its
own 500 MHz clock, and the stream ports.

<img src="runs/ewu_top_place.png" width="160" alt="placed top: two columns of eight tiles below the control strip">

The design is **not signed off**. Both levels are placed on their designed
floorplans and the tile is routed to GDS; the top's clock tree, routing and
every full sign-off run are still open (see below).

## Targets and results

Figures come from commit 62ac995 unless a row says otherwise. Setup is at SS
(0.63 V, 100 C) and hold at FF, with 5% OCV and the specification's
uncertainty, as reported by the project's flow. None of them is a
`signoff` figure yet.

| target | specification | measured | where |
|---|---|---|---|
| clock | 1.0 GHz | tile: WNS −6.6 ps, TNS −106 ps after routing and extraction; top: +28.2 ps placed | runs/tile_r1.rst, runs/top_r1.rst |
| hold | ≥ 0 at FF, tile keeps 6 ps | tile +3.5 ps routed; top +9.9 ps placed | same |
| throughput | 32 elements/ns | 32 (`bench_elements_per_ns`) | testbench run workload |
| latency | ≤ 45 cycles | 22 (`bench_latency_cycles`) | testbench run workload |
| tile size | 24,000 cells planned (LANES 1 to 2) | 21,121 cells, LANES = 2 | runs/tile_r1.rst |
| top size | 12,000 own cells planned | 12,181 | runs/top_r1.rst |
| tile outline | about 3:2 at 52% | 90.288 × 61.020 um, 52.0% | runs/tile_r1.rst |
| clock insertion | ≤ 595 ps | tile 224 ps alone; top tree open | runs/top_r1.rst |
| clock skew | ≤ 100 ps over tiles and top | open: top tree failed (380 ps) | runs/top_r1.rst |
| SLVT share | ≤ 28% | tile 2.7%, top 0% | runs/tile_r1.rst |
| static IR drop | 0.5% tile, 1.5% top | not run | |
| flat timing | every tile-to-tile and tile-to-top path | not run | |
| mutants | 85% of 30, 70% of 20 in control | 30 of 30, 18 of 20 | runs/bench_r1.rst |
| coverage | 90% lines and branches | 99.6% lines, 99.3% branches (before the FMA corner blocks were added) | testbench |

## What is closed and what is open

Closed: the specification, interface and design review table; the
bit-exact reference model and its vectors; the RTL of both levels with unit
benches for the FMA, decode, requantizer, tile column and top; the top-level
testbench (twelve runs, 7 s of simulation), which passes with the mutant
bars met; both levels placed at 1.0 GHz within 1% of the period; the tile
routed with no overflow and no router marker, and streamed to GDS.

Open, each with its figure in the table above and its record under `runs/`:
the tile's feedthrough crossings miss setup by 6.6 ps after extraction;
the top's clock tree (the strip's gated branches end 380 ps after the tile
pins, and hold repair runs out of buffers); top routing and GDS; hand-off
views from the routed tile; IR drop, DRC and LVS; flat timing, clock
insertion and skew across both levels; and every full `signoff run`. RTL
freeze has not been declared. The four reset-synchronizer flops of the top
have an asynchronous clear and no scan twin, so they are not on a chain yet.
Two control mutants survive (reset values of valids that only enable clock
gates, runs/bench_r1.rst).

## Using the repository

You need the tools installed on this machine: `signoff` (the project's
sign-off command, which is not part of this repository), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every
result and is not committed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the vector check, the unit benches, `signoff run
--only lock,design,bench,mutants` on both levels, the tile's flow through
placement with its constraint, supply and floorplan checks, and `signoff run
--early` on both levels, and ends with a pass and fail count.

Other targets: `make ewu_tile-place` (and `-synth`, `-floorplan`, `-cts`,
`-route`, `-finish`, `-abstract`), the same for `ewu_top`, `make early`,
`make test` and `make signoff`. A stage is rebuilt when the content of its
inputs changes.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog of the tile, the top and the wrappers |
| `model/` | reference model, its tests, the vector generator |
| `tb/`, `tests/` | top-level testbench, unit benches, vectors |
| `constraints/`, `flow/`, `scripts/` | SDC by level and mode, Tcl flow, odb scripts, checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records, layout pictures |
