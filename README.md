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

The design is **not signed off**. The tile is routed, streamed to GDS and
has had one full `signoff run` (22 checks passed, 5 open); the top is placed
and clock-treed but misses setup by 107.7 ps on `m_axis_tready` and is not
routed (see below).

## Targets and results

Tile figures marked *signoff* come from `signoff run signoff/ewu_tile.toml`
on the routed tile of run tile_r1 (flow at commit 8455fc0; the routing
check was repeated at commit cb1ea09 after the final database was saved
ahead of extraction). Other figures come from the project's flow reports and
own checks at the commit named in the run record. Setup is at SS (0.63 V,
100 C) and hold at FF, with 5% OCV and the specification's uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| clock, tile | 1.0 GHz | setup −6.6 ps on 53 feedthrough endpoints (*signoff*) | runs/tile_r1.rst |
| clock, top | 1.0 GHz | +28.2 ps placed; −107.7 ps after the clock tree | runs/top_r2.rst |
| hold | ≥ 0 at SS and FF | tile +3.5 ps (*signoff*); top −0.5 ps at FF after the tree | runs/top_r2.rst |
| throughput | 32 elements/ns | 32 (`bench_elements_per_ns`) | testbench, workload run |
| latency | ≤ 45 cycles | 22 (`bench_latency_cycles`) | testbench, workload run |
| tile size | 24,000 cells planned (LANES 1 to 2) | 21,121 cells, LANES = 2 | runs/tile_r1.rst |
| top size | 12,000 own cells planned | 12,181 | runs/top_r1.rst |
| tile outline | about 3:2 at 52% | 90.288 × 61.020 um, 52.0% | runs/tile_r1.rst |
| clock insertion | ≤ 595 ps | flat 559.8 to 655.7 ps at SS, placement parasitics (estimate) | runs/top_r2.rst |
| clock skew | ≤ 100 ps over tiles and top | flat 95.9 ps at SS, 64.9 ps at FF (estimate) | runs/top_r2.rst |
| SLVT share | ≤ 28% | tile 2.7%, top 0% | runs/tile_r1.rst |
| static IR drop | 0.5% tile, 1.5% top | tile 0.20% (*signoff*); top not run | |
| slew | Liberty's and the SDC's | tile: 16 pins at 324 ps against 320 ps (*signoff*) | signoff/pending |
| DRC, LVS | no error beyond a stock block's | tile: 0 and pass (*signoff*); top not run | |
| flat timing | every tile-to-tile and tile-to-top path | SS worst setup +9.1 ps, FF worst hold +6.1 ps, on the routed tile and the top after its tree with placement parasitics (estimate) | `make check-flat-timing` |
| scan | 11 chains, every flop but synchronizer first stages | all 11 chains shift in simulation; chain 8 also holds 176 `fabric_clk` flops | `make check-scan-shift`, `make check-floorplan` |
| reset | no control output unknown after reset | none unknown (Icarus, four-state) | `make check-reset-x` |
| mutants | 85% of 30, 70% of 20 in control | top draw 30 of 30 and 18 of 20; tile draw 30 of 30 and 12 of 20 | runs/bench_r1.rst |
| coverage | 90% lines and branches | 100% lines, 99.2% branches (*signoff*) | |

## What is closed and what is open

Closed: the specification, interface and design review table; the
bit-exact reference model and its vectors; the RTL of both levels with unit
benches for the FMA, decode, requantizer, tile column and top; the top-level
testbench (twelve runs), which passes on RTL and, in the tile's full run, on
both netlists; the tile routed and streamed to GDS with its routing, DRC,
LVS, IR drop, equivalence, crossings and clock checks passing in `signoff`;
the top's clock tree, which now holds the strip within 2 ps of row 0.

Open, each listed in `signoff/pending` or in the run records: the tile's
feedthrough crossings (−6.6 ps) and 16 slew pins, for which a scripted ECO
stage (`make ewu_tile-eco`) is written but not yet closed; the tile's
control mutants (12 of 20), whose survivors only hold clock-gate enables or
drop a valid's reset and show at no port; the top's `m_axis_tready` path
into the output head (−107.7 ps), which needs the head rebuilt so that
`tready` moves only a read pointer; the top's insertion over 595 ps; top
routing, GDS and its full sign-off; hand-off views from the routed tile; flat
timing across both levels; and `runs/signoff.csv`. RTL freeze has not been
declared. The top's scan stitch puts 176 `fabric_clk` flops on the
`core_clk` chain 8, because its list of fabric cells misses the flattened
register names. The four reset-synchronizer flops of the top have an asynchronous
clear and no scan twin, so they are not on a chain yet. Two weaknesses
were found by reasoning: the FMA relies on the
leading-zero anticipator never carrying past its anticipated bit (checked
exhaustively to 11 bits and on 400,000 random cases, not proved), and the
tile's requantizer recognises NaN only in the canonical form that the FMA
produces.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's
sign-off command, which is not part of this repository), Yosys with
`read_slang`, OpenROAD, OpenSTA, Verilator, Icarus Verilog, Python 3 and the
ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`. `build/` holds every
result and is not committed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the vector check, the unit benches, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the tile's flow through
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
