# Lachute-EWU

Lachute-EWU is an element-wise engine for OCP microscaling (MX) data. It
takes two AXI4-Stream inputs of 32-element MXFP8 blocks, runs one FP32 fused
multiply-add per element (a×b or α·a+b), finds each block's new shared
exponent, and writes the block back in MXFP8 E4M3, MXFP6 E2M3 or MXFP4 E2M1
at one block per cycle. It is built on ASAP7 at 1.0 GHz as sixteen instances
of one hardened tile (`ewu_tile`, two lanes each) under a top level
(`ewu_top`) that holds the control strip, the AXI4-Lite register bank on its
own 500 MHz clock, and the stream ports.

<img src="runs/ewu_top_eco.png" width="160" alt="routed top: two columns of eight tiles below the control strip"> <img src="runs/ewu_tile_eco.png" width="300" alt="routed tile after its ECO: lane 0 in the west half, lane 1 in the east half">

The tile is **signed off**: `signoff run signoff/ewu_tile.toml` ends in
SIGNOFF PASS on its ECO layout. The top is routed and streamed to GDS, and
its full `signoff run` ends in SIGNOFF OPEN: every failing item is listed
in `signoff/pending` (clock slew at TT on 9 pins and VSS drop in one
channel), so the top is **not signed off**. RTL is frozen
(see the specification, section Floorplan).

## Targets and results

Figures marked *signoff* come from `signoff run` on the level named, at
commit 87d42c1: the tile's ECO layout (`build/ewu_tile/eco.odb`, run
tile_eco1) and the top's hold ECO layout (`build/ewu_top/eco2.odb`, run
top_r4).
The own checks (`make check-all`) ran on the same databases with extracted
parasitics. Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and the
specification's uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| clock, tile | 1.0 GHz | setup +0.085 ps, hold +1.7 ps (*signoff*) | runs/tile_eco1.rst |
| clock, top | 1.0 GHz | setup +12.1 ps, hold +5.4 ps, both modes and every corner (*signoff*) | runs/top_r4.rst |
| throughput | 32 elements/ns | 32 (`bench_elements_per_ns`) | testbench, workload run |
| latency | ≤ 45 cycles | 22 (`bench_latency_cycles`) | testbench, workload run |
| tile size | 24,000 cells planned (LANES 1 to 2) | 21,121 cells, LANES = 2 | runs/tile_r1.rst |
| top size | 12,000 own cells planned | 12,141 synthesized | runs/top_r4.rst |
| tile outline | about 3:2 at 52% | 90.288 × 61.020 um, 52.0% | `make check-utilization` |
| clock insertion | ≤ 595 ps | 464.3 to 558.3 ps at SS, 337.6 to 391.5 ps at FF, flat over every register of both levels | `make check-clock` |
| clock skew | ≤ 100 ps over tiles and top | 93.9 ps at SS, 54.0 ps at FF | `make check-clock` |
| strip to row 0 | ≤ 40 ps | **−45.4 ps at SS** (open), −19.5 ps at FF | `make check-clock` |
| SLVT share | ≤ 28% | tile 2.7%, top 1.3% | `make check-slvt` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.20% (*signoff*), top **6.45% on VSS** (open), VDD 1.0% (7.1 mV) | runs/signoff.csv |
| DRC, LVS | no error beyond a stock block's | both levels pass (*signoff*) | |
| flat timing | every tile-to-tile and tile-to-top path | all 60 boundaries pass: worst setup +17.7 ps at SS (chain hop, row 2 to row 1), worst hold +20.0 ps at FF (strip into row 0) | `make check-flat-timing` |
| scan | 11 chains, every flop but synchronizer first stages | all 11 chains shift in simulation, and every `fabric_clk` flop is on chain 10 | `make check-scan-shift`, `make check-floorplan` |
| reset | no control output unknown after reset | none unknown (Icarus, four-state) | `make check-reset-x` |
| mutants | 85% of 30, 70% of 20 in control | top draw 30 of 30 and 19 of 20 (*signoff*); tile draw 30 of 30 and 20 of 20 with the tile testbench, 12 of 20 without it | runs/bench_r2.rst |
| coverage | 90% lines and branches | passes on both levels (*signoff*), and runs in CI | |

## What is closed and what is open

Closed: the specification, interface and design review table; the
bit-exact reference model and its vectors; the RTL of both levels, frozen,
with unit benches for the FMA, decode, requantizer, tile column and top; the
top-level testbench (twelve runs) and the tile's own testbench (three runs);
the tile, signed off on its ECO layout; coverage and mutants in CI; the top
routed and streamed to GDS around the sixteen tiles from the tile's hand-off
views (LEF abstract, one Liberty view a corner, each written in a session of
its own). For the top, sign-off passes 27 checks, among them slack in both modes at every corner, routing, DRC (257 of 1,281 windows), LVS, equivalence, RTL, gatesim, crossings, structure, grid, electrical, power (176.8 mW with the sixteen tiles), coverage and mutants, and flat timing, insertion, skew, scan
shift, the four-state reset run, SLVT share and the tile outline pass in the
own checks.

Open, each with its figure in `signoff/pending` or in runs/top_r4.rst: clock
slew at TT on 9 strip clock pins (70 ps against 60 ps); 6.45% static drop on
VSS, confined to the channel between the strip and row 0, where VSS has no M8
strap; and the strip-to-row-0 skew at SS (−45.4 ps against the 40 ps
budget, own check), which needs about 40 ps more delay on the strip's tap. The
VSS drop needs the top's grid changed and the top built again from its
floorplan. The top's flow leaves the scan inputs' hold to its second ECO
stage, because the flow constraints time them at the functional period; that
belongs in the flow constraints at the next full build.

Weaknesses found by reasoning or by a probe, each still open: the FMA relies
on the leading-zero anticipator never carrying past its anticipated bit
(checked exhaustively to 11 bits and on 400,000 random cases, not proved);
the tile's requantizer recognises NaN only in the canonical form that the
FMA produces; the tile's control mutants reach 14 of 20 only with the tile's
own testbench, which a release does not count (12 of 20 by the top-level
testbench alone); the four reset-synchronizer flops of the top are on no scan
chain, since scan mode bypasses them and they have no scan twin; the tile
keeps +1.7 ps of hold and +0.085 ps of setup, less than the 6 ps of hold that
it was to keep for flat timing; `make signoff` has not yet been run from a
clean checkout, so the full rebuild is only shown stage by stage; and the
route, views and ECO scripts repeat each other between the levels and the
two top ECO stages (the extraction and streaming tail, the locked
legalization and the supply join, as `duplicates` lists them), since moving
them into shared procedures of the flow library would rebuild every stage of
both levels.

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
`-route`, `-finish`, `-eco`, `-abstract`), the same for `ewu_top` (with
`-eco2`), `make early`, `make test`, `make bumps` (the top's bump feed points
for the IR drop, written into `signoff/ewu_top.bumps.toml`), `make check-all`
(the own checks: floorplan and scan, SLVT share, clock insertion and skew,
flat timing at SS and FF, scan shift, four-state reset, tile utilization) and
`make signoff`, which builds both ECO layouts, runs `signoff run` on each level
and then `make check-all`, and fails at the end if any of them failed. A stage
is rebuilt when the content of its inputs changes. Runs use 8 threads, and
the flow repeats exactly at that count.

The top's `signoff run` takes about 40 minutes at `-j 12`, most of it in DRC,
and the tile's about 20 minutes.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review |
| `rtl/` | Verilog of the tile, the top and the wrappers |
| `model/` | reference model, its tests, the vector generator |
| `tb/`, `tests/` | top-level and tile testbenches, unit benches, vectors |
| `constraints/`, `flow/`, `scripts/` | SDC by level and mode, Tcl flow, odb scripts, checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records, layout pictures |
