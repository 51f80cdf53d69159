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

Release 1.1 is commit ac8a4ef. Its design, constraints, flow and checks are
those of commit 328e08a, and its `runs/signoff.csv` holds the figures that
run clean_r9 recorded there. Both of its levels are **signed off** in
clean_r9, one `make -j3 signoff` from an empty build folder at 328e08a
(runs/clean_r9.rst): `signoff run` ends in SIGNOFF PASS on `ewu_tile` and on
`ewu_top`, every own check passes (`make check-all`), and the 27 hand-off
views were written and checked against the layout (`make check-views`).
`signoff run --release` then ended in SIGNOFF PASS on both levels on the same
layouts. `signoff/pending` is empty. The pictures show clean_r9's
ECO layouts. RTL is frozen (see the specification, section Floorplan).
Release 1.0 (commit 3abbf21, run clean_r8) stays buildable from its own
commit. Main has moved on from ac8a4ef by documents, run records and one
flow change, which has run only in a development run (section Release 1.1).

## Targets and results

Figures marked *signoff* come from `signoff run` on the level named, and the
others from the project's own checks (`make check-all`), all in run clean_r9
at commit 328e08a (runs/clean_r9.rst). Setup is at SS (0.63 V, 100 C) and hold
at FF, with 5% OCV and the specification's uncertainty.

| target | specification | measured in clean_r9 | margin | source |
|---|---|---|---|---|
| clock, tile | 1.0 GHz | setup +0.075 ps, hold +13.8 ps, both modes and every corner (*signoff*) | | |
| clock, top | 1.0 GHz | setup +7.8 ps, hold +7.8 ps, both modes and every corner (*signoff*) | | |
| throughput | 32 elements/ns | 32 (`bench_elements_per_ns`, *signoff*) | | top-level testbench, workload run |
| latency | ≤ 45 cycles | 22 (`bench_latency_cycles`, *signoff*) | 23 cycles | top-level testbench, workload run |
| engine size | about 396,000 cells | 408,204 placed (16 × 24,176 + 21,388), 323,002 logic cells (*signoff*, `all_levels_cells`) | | specification, section Size |
| tile outline | about 3:2 at 52% | 90.288 × 61.020 um, 52.0% | | `make check-utilization` |
| clock insertion | ≤ 595 ps | 435.1 to 525.5 ps at SS, 297.8 to 375.4 ps at FF, flat over every register | 69.5 ps | `make check-clock` |
| clock skew | ≤ 100 ps over tiles and top | 90.3 ps at SS, 77.5 ps at FF | 9.7 ps | `make check-clock` |
| strip to row 0 | ≤ 40 ps | +7.4 ps at SS, +13.7 ps at FF | 26.3 ps | `make check-clock` |
| clock pin slew | ≤ 60 ps at TT (sign-off) | tile 32.7 ps, top 39.6 ps (*signoff*) | 20.4 ps | |
| port skew | ≤ 50 ps (sign-off) | tile 18.6 ps, top 40.5 ps at SS (*signoff*) | 9.5 ps | |
| SLVT share | ≤ 28% | tile 3.5%, top 3.8% | | `make check-slvt` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.24%, top 1.35% (9.4 mV on VSS, 7.7 mV on VDD) (*signoff*) | 0.15 points | |
| DRC, LVS | no error beyond a stock block's | both levels pass (*signoff*) | | |
| router markers | 0 after every detailed route | 0 at the end of both levels' route stage and ECO | | the flow stops above 0 |
| slew | ≤ 320 ps on every pin (sign-off) | worst 270.5 ps at SS on the top (*signoff*) | 49.5 ps | |
| flat timing | every path of every group at SS and FF, both modes | all pass: worst boundary setup +11.3 ps at SS (chain hop), worst hold inside a tile +14.1 ps and inside the top +7.8 ps at FF | | `make check-flat-timing` |
| scan | 11 chains, every flop but the synchronizer stages that the specification exempts | all 11 chains shift in simulation | | `make check-scan-shift`, `make check-floorplan` |
| reset | no control output unknown after reset | none unknown (Icarus, four-state) | | `make check-reset-x` |
| mutants | 85% of 30, 70% of 20 in control, counted at release by each level's own bench | tile 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20 (*signoff*) | | runs/bench_r4.rst |
| coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.3% (*signoff*) | | |
| power | | 190.8 mW for the engine at TT, 11.10 mW a tile (*signoff*) | | |
| hand-off views | Liberty at each corner against the layout | within 0.02 ps at SS, TT and FF in both modes | | `make check-views` |

## Release 1.1

Release 1.1 is commit ac8a4ef, whose design and flow are 328e08a's with
clean_r9's figures in `runs/signoff.csv`, so that `make signoff` there
compares its figures with clean_r9's. It changes the flow, not the RTL, the outline,
the pins or any limit of the specification. Every figure in the table below
comes from run clean_r9 at that commit, against release 1.0's run clean_r8
(byte-identical to clean_r7) at 3abbf21. clean_r9 ran `make -j3 signoff` from
an empty build in 3 h 40 min with `SIGNOFF_RECORD=--record`, since the
figures change, so `runs/signoff.csv` holds clean_r9's figures; then `signoff
run --release` on each level from the same build.

| level | `signoff run` | `signoff run --release` |
|---|---|---|
| `ewu_tile` | SIGNOFF PASS, 27 checks (the record check not applicable under `--record`) | SIGNOFF PASS, 28 checks |
| `ewu_top` | SIGNOFF PASS, 29 checks (the record check not applicable under `--record`) | SIGNOFF PASS, 30 checks |

| change | release 1.0 (clean_r8) | release 1.1 (clean_r9) |
|---|---|---|
| The tile's route stage sizes the crossing inputs and repairs setup (8 ps) and hold (17 ps) before its detailed route; its ECO repairs setup to 3 ps | the ECO changed 1,183 cells and its router ended at 649 markers (runs/tile_r2.rst) | the ECO changes 8 cells and its router ends at 0 |
| After DRT-1231 the ECO saves its database and routes again in a new session | a second call in the same session reported the first call's markers again | the tile's ECO stopped on DRT-1231 once and its new session ended at 0 markers in 8 passes; the top's retry ran in a development run (top_r8: 0 markers) and was not needed in clean_r9 |
| Every detailed route of both levels stops the flow above 0 router markers, with the count by type and layer in its log | the flow did not stop on the router's count | 0 at the end of all four detailed routes |
| The tile's tree clocks its scan lockup latches a level above their leaves | tile port skew 49.4 ps, tile clock skew 79.2 ps at SS | 18.6 ps and 51.3 ps |
| The H-tree's rule takes its M5 and M7 widths from the LEF width tables (0.12 and 0.16 um) at the spacing tables' 0.072 um | 0.048 and 0.064 um, not listed in the tables | within the tables; top route and ECO at 0 markers; H-tree arrival at the tiles 248.2 to 262.4 ps at SS |
| The strip's tree moves branches past over-long latency buffers, sizes weak clock gates and pulls registers more than 30 ps early | strip's registers 421.4 to 513.5 ps at SS | 424.8 to 498.6 ps before the ECO; the ECO's tap delay then moved them to 451.8 to 525.5 ps (see below) |
| Proofs on the whole FMA that no zero total takes the +1 and that every NaN is 0x7FC00000; the tile bench checks the NaN encoding at every FMA output and requantizer input | argued by hand | `make prove`, `make prove-selftest` and `tests/unit/tile/run.sh --nan-fault` as expected (runs/prove_lza.rst, runs/bench_r5.rst) |

The aim for the total skew was 85 ps or less at SS, and clean_r9 reached
90.3 ps (release 1.0: 92.1 ps). The strip's tree came out of the tree stage
within the tiles' arrivals but for its first 10 ps, which alone would give
about 76 ps; the ECO then delayed the strip's tap by one buffer, because its
only rule was to bring the strip's mean nearest to row 0's at the worse
corner (19.7 ps at SS before, 13.3 ps at FF after), and this put the output
FIFO's clock-gated head slices last, 24.5 ps after the tiles' latest
register. Release 1.1 keeps this layout, which signs off with the smaller
skew of the two releases; the cause and the figures are in
runs/clean_r9.rst.

Main after ac8a4ef: the ECO now keeps a delay buffer at the strip's tap only
where it brings the strip nearer to row 0 while the two are more than 30 ps
apart, or lowers the total skew while they stay within 30 ps, judged from
the flat earliest and latest arrivals of the strip's and the tiles'
registers. A development run of the top's ECO alone from clean_r9's routed
layout, at 4 threads (top_r9), kept no delay buffer and measured a total
skew of 76.4 ps at SS, 61.9 ps at FF, insertion 424.6 to 501.0 ps at SS and
the strip 19.7 ps before row 0 at SS; `signoff run` on that layout ended in
SIGNOFF PASS (29 checks, setup +11.9 ps, hold +8.2 ps). It is not part of
release 1.1 and has not run in a clean build, the own checks or `--release`.

## Release 1.0

Release 1.0 is commit 3abbf21, signed off in run clean_r8: `make -j3
signoff` from an empty build at that commit, SIGNOFF PASS on both levels
(tile 28 checks, top 30) and `signoff run --release` PASS on both, `make
check-all` PASS and 27 hand-off views checked (runs/clean_r8.rst). Its
figures are in clean_r8's record and in the first column of the table
above. To rebuild it, check out 3abbf21 and run `make -j3 signoff` from an
empty `build/`; it takes about four hours on this machine.

## What is closed and what is open

Closed in release 1.1: the tile's ECO route at 0 router markers and its
cause (runs/tile_r2.rst); a stop of the flow on any detailed route above 0
markers; the ECO's route after DRT-1231 in a new session; the H-tree's rule
within the technology LEF's width and spacing tables; the
proofs of the FMA's zero total with the +1 and of its NaN encoding.
Closed in release 1.0 and kept: the top's power grid over every channel, the
clock slew at TT, the strip's offset from row 0, flat timing of every path
group in both modes, one ECO stage at each level, the repeated flow steps as
procedures, the tile's own testbench as its sign-off bench, the reset
synchronizers' scan exception, and the hand-off views with their check
(runs/clean_r1.rst to runs/clean_r8.rst).

Open: nothing on the sign-off's pending list, and no own check fails.

Weaknesses of release 1.1, found by reasoning or by a probe:

- The total skew is 90.3 ps at SS, 9.7 ps under the specification's limit,
  and 77.5 ps at FF (59.2 ps in release 1.0), because the ECO's tap delay
  moved the strip's registers after the tiles' (see Release 1.1). The fix on
  main has run only in a development run (top_r9, 76.4 ps, sign-off PASS).
- The tile keeps only 0.075 ps of setup at SS in its sign-off, on an output
  port path from `u_chain.chain_valid`, which the sign-off reads 2.4 ps worse
  than the flow's own timing (runs/tile_r2.rst). Flat timing of the whole
  engine gives the worst path across a tile's boundary +11.3 ps.
- The tile's ECO stops on DRT-1231 at `alpha[23]$_DFF_P_/SI` in every run
  since clean_r7, even with 5 changed cells, and then routes again in a new
  session. The session that stopped keeps its memory while the new one runs
  (about 9 GB each for the tile, 10 GB for the top).
- The H-tree reaches the tiles within 14.2 ps at SS, not the 9.5 ps of the
  development run top_r8, which kept release 1.0's top placement; rows 0
  and 1 of column 0 come last.
- The release places 3% more cells than the specification's 396,000 (the
  tile's route stage repairs to the ECO's margins before routing).
- The two proofs on the whole FMA rest on z3 alone (ABC's pdr timed out after
  20 minutes) and hold the clock gates open on a cell model without its latch.
- The timing views carry no OCV derates and single-value arcs at an ideal
  slew, and their clock-tree arcs are not usable (doc/integration.rst).
- Flat timing in shift mode moves the scan enable's case analysis from the
  port to the scan flops, because OpenSTA passes no clock through a clock gate
  whose test enable is held at 1.

## Using the repository

You need the tools installed on this machine: `signoff` (the project's
sign-off command, which is not part of this repository), Yosys with
`read_slang`, OpenROAD, OpenSTA, KLayout, SBY with Z3, Verilator, Icarus
Verilog, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME`. `build/` holds every result and is not committed.

The test command, which CI runs through `.ci/run`:

    make ci

It runs the model's tests and the vector check, the unit benches, `signoff run
--only lock,design,bench,coverage,mutants` on both levels, the tile's flow through
placement with its constraint, supply and floorplan checks, and `signoff run
--early` on both levels, and ends with a pass and fail count.

`make signoff` builds both levels to their ECO layouts, then runs `signoff
run` on each level, the own checks (`make check-all`: floorplan and scan,
SLVT share, clock insertion and skew, flat timing of every path group at SS
and FF in both modes, scan shift, four-state reset, tile utilization), the
hand-off views (`make handoff`) and their check against the layout (`make
check-views`), and fails at the end if any part failed. With `make -j3` the
tile's sign-off runs while the top is built, and the own checks beside the
top's sign-off. `SIGNOFF_RECORD=--record` writes the figures into
`runs/signoff.csv`. From an empty build it takes about four hours
on this machine (3 h 40 min in clean_r9). A stage is rebuilt when the content of its inputs changes;
runs use 8 threads, and the flow repeats exactly at that count.

Other targets: `make LEVEL-STAGE` for `ewu_tile` and `ewu_top` (`-synth`,
`-floorplan`, `-place`, `-cts`, `-route`, `-finish`, `-eco`; the tile also has
`-abstract`), `make early`, `make test`, `make bumps` (the top's bump feed
points, written into `signoff/ewu_top.bumps.toml`), `make handoff`,
`make check-views`, and `make prove` (the FMA's proofs in SBY, about seven minutes, outside CI;
`make prove-selftest` shows each failing on a planted fault).
`scripts/ir_bands.py` gives each rail's worst drop per 10 um band from a
sign-off run's IR report.

| folder | contents |
|---|---|
| `doc/` | specification, interface, design review, integration guide |
| `rtl/` | Verilog of the tile, the top and the wrappers |
| `model/` | reference model, its tests, the vector generator |
| `tb/`, `tests/` | top-level and tile testbenches, unit benches, vectors |
| `formal/` | the anticipator proofs |
| `constraints/`, `flow/`, `scripts/` | SDC by level and mode, Tcl flow, odb scripts, checks |
| `signoff/` | sign-off configurations and the specification's limits |
| `runs/` | run table, run records, layout pictures |
