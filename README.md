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

Release 1.2 is commit 2224540. Its design, constraints and flow are
those of commit 970a6da, its top-level testbench that of 275dd44, and its
`runs/signoff.csv` holds the figures that run clean_r10 recorded there; the
commits between add a check's self-test, documents and run records. Both of its levels are **signed
off** in clean_r10, one `make -j3 signoff` from an empty build folder
(runs/clean_r10.rst): `signoff run` ends in SIGNOFF PASS on `ewu_tile` and on
`ewu_top`, every own check passes (`make check-all`), and the 27 hand-off
views were written and checked against the layout (`make check-views`).
`signoff run --release` then ended in SIGNOFF PASS on both levels on the same
layouts. `signoff/pending` is empty. The pictures show clean_r10's ECO
layouts. RTL is frozen (see the specification, section Floorplan), with one
change since, in release 1.2. Releases 1.0 (commit 3abbf21, run clean_r8) and
1.1 (commit ac8a4ef, run clean_r9) stay buildable from their own commits.

## Targets and results

Figures marked *signoff* come from `signoff run` on the level named, and the
others from the project's own checks (`make check-all`), all in run clean_r10
(runs/clean_r10.rst). Setup is at SS (0.63 V, 100 C) and hold at FF, with 5%
OCV and the specification's uncertainty.

| target | specification | measured in clean_r10 | margin | source |
|---|---|---|---|---|
| clock, tile | 1.0 GHz | setup +0.075 ps, hold +13.8 ps, both modes and every corner (*signoff*) | | |
| clock, top | 1.0 GHz | setup +32.9 ps, hold +0.97 ps, both modes and every corner (*signoff*) | | |
| throughput | 32 elements/ns | 32 (`bench_elements_per_ns`, *signoff*) | | top-level testbench, workload run |
| latency | ≤ 45 cycles | 22 (`bench_latency_cycles`, *signoff*) | 23 cycles | top-level testbench, workload run |
| engine size | about 396,000 cells | 408,336 placed (16 × 24,176 + 21,520), 323,030 logic cells (*signoff*, `all_levels_cells`) | | specification, section Size |
| tile outline | frozen 90.288 × 61.020 um, about 3:2 at 52% | 90.288 × 61.020 um (*signoff* goals), 52.0% | | `make check-utilization` |
| die | frozen 200.880 × 602.370 um | 200.880 × 602.370 um (*signoff* goals) | | |
| clock insertion | ≤ 595 ps | 435.0 to 517.6 ps at SS, 297.7 to 363.9 ps at FF, flat over every register | 77.4 ps | `make check-clock` |
| clock skew | ≤ 100 ps over tiles and top | 82.6 ps at SS, 66.1 ps at FF | 17.4 ps | `make check-clock` |
| strip to row 0 | ≤ 40 ps | +8.7 ps at SS, +15.3 ps at FF | 24.7 ps | `make check-clock` |
| clock pin slew | ≤ 60 ps at TT (sign-off) | tile 32.7 ps, top 40.3 ps (*signoff*) | 19.7 ps | |
| port skew | ≤ 50 ps (sign-off) | tile 18.6 ps, top 47.4 ps at SS (*signoff*) | 2.6 ps | |
| SLVT share | ≤ 28% | tile 3.5%, top 3.9% | | `make check-slvt` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.24%, top 1.35% (9.4 mV on VSS, 8.3 mV on VDD) (*signoff*) | 0.15 points | |
| DRC, LVS | no error beyond a stock block's | both levels pass (*signoff*) | | |
| router markers | 0 after every detailed route | 0 at the end of both levels' route stage and ECO | | the flow stops above 0 |
| slew | ≤ 320 ps on every pin (sign-off) | worst 308.5 ps at FF on the top (*signoff*) | 11.5 ps | |
| flat timing | every path of every group at SS and FF, both modes | all pass: worst boundary setup +11.3 ps at SS (chain hop), worst hold inside a tile +14.1 ps and inside the top +8.8 ps at FF | | `make check-flat-timing` |
| scan | 11 chains, every flop but the synchronizer stages that the specification exempts | all 11 chains shift in simulation | | `make check-scan-shift`, `make check-floorplan` |
| reset | no control output unknown after reset | none unknown (Icarus, four-state) | | `make check-reset-x` |
| mutants | 85% of 30, 70% of 20 in control, counted at release by each level's own bench | tile 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20 (*signoff*) | | runs/bench_r4.rst |
| coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.3% (*signoff*) | | |
| power | | 190.8 mW for the engine at TT, 11.10 mW a tile (*signoff*) | | |
| hand-off views | Liberty at each corner against the layout | within 0.02 ps at SS, TT and FF in both modes | | `make check-views` |

## Release 1.2

Release 1.2 is commit 2224540. clean_r10 ran `make -j3 signoff
SIGNOFF_RECORD=--record` from an empty build in 3 h 31 min, on a machine
with no earlier build, starting at 970a6da; its clone moved forward to
275dd44 (testbench, documents and run records only) while the tile's route
stage ran, so that the top's sign-off ran the new bench. Then `signoff run
--release` ran on each level from the same build.

| level | `signoff run` | `signoff run --release` |
|---|---|---|
| `ewu_tile` | SIGNOFF PASS, 27 checks (the record check not applicable under `--record`) | SIGNOFF PASS, 28 checks |
| `ewu_top` | SIGNOFF PASS, 29 checks (the record check not applicable under `--record`) | SIGNOFF PASS, 30 checks |

| change | release 1.1 (clean_r9) | release 1.2 (clean_r10) |
|---|---|---|
| RTL change after freeze: the fabric control keeps a START accepted while it sees the core in reset pending, so that the next cycle aborts it or raises its request | a START handshaked in the last fabric cycle of a core reset left BUSY at 1 for ever, with no done | the core_reset run's sweep of a START on each fabric edge of the first 12 ns after `core_rst_n` rises, at eight clock phases, ends in 16 aborted dones and 32 normal jobs; it fails on the RTL before the change (runs/bench_r6.rst) |
| The flow builds the frozen tile outline from `flow/config.tcl`, and the floorplan check compares the layout with it; the limits bound both levels' die at the frozen figures | the outline was sized from the synthesis on every build, and the sign-off bounded the die area only from above | 90.288 × 61.020 um and 200.880 × 602.370 um, held by the sign-off's goals; `make check-utilization-selftest` fails on a die one grid step narrower |
| The top's ECO keeps a delay buffer at the strip's tap only where it lowers the total skew while the strip stays within 30 ps of row 0 (on main since release 1.1) | one buffer by the offset alone: skew 90.3 ps at SS, 77.5 ps at FF | one buffer, judged by the skew: 82.6 ps at SS, 66.1 ps at FF |

The tile's RTL, constraints and flow are release 1.1's but for the outline
setting, whose value is the outline that clean_r9 had sized, so the tile was
rebuilt (this machine held no earlier build) and came out as clean_r9's: the
same twelve sign-off figures, the same ECO and router passes, and a
byte-identical layout picture. The top was placed and routed anew, since the
RTL change moves its synthesis by 19 cells. No ECO script or metal patch was
retired: both levels were laid out by the flow from their synthesis, and
every script in `flow/` is part of it.

## Release 1.1 and 1.0

Release 1.1 is commit ac8a4ef (design and flow of 328e08a), signed off in
run clean_r9 with `--release` PASS on both levels (runs/clean_r9.rst).
Release 1.0 is commit 3abbf21, signed off in run clean_r8
(runs/clean_r8.rst). To rebuild either, check out its commit and run `make
-j3 signoff` from an empty `build/`; it takes about four hours on this
machine. Both have the fault that release 1.2 mends: a START handshaked in
the last fabric cycle of a core reset leaves BUSY set until a further reset.

## What is closed and what is open

Closed in release 1.2: a START taken as the core leaves reset ends as an
aborted done or runs (runs/bench_r6.rst); the frozen outline is built and
held by the flow and the sign-off; the strip's tap judged by the total skew.
Closed in release 1.1 and kept: the tile's ECO route at 0 router markers and
its cause (runs/tile_r2.rst); a stop of the flow on any detailed route above
0 markers; the ECO's route after DRT-1231 in a new session; the H-tree's rule
within the technology LEF's width and spacing tables; the proofs of the FMA's
zero total with the +1 and of its NaN encoding. Closed in release 1.0 and
kept: the top's power grid over every channel, the clock slew at TT, the
strip's offset from row 0, flat timing of every path group in both modes,
one ECO stage at each level, the repeated flow steps as procedures, the
tile's own testbench as its sign-off bench, the reset synchronizers' scan
exception, and the hand-off views with their check (runs/clean_r1.rst to
runs/clean_r8.rst).

Open: nothing on the sign-off's pending list, and no own check fails.

Weaknesses of release 1.2, found by reasoning or by a probe:

- The top's worst hold is +0.97 ps at FF, from `m_axis_tready` to the output
  FIFO's `pop_q`, and its port skew is 47.4 ps at SS against 50 ps: the
  strip's tap delay buffer moves the strip's registers about 26 ps later,
  and `a_data[72]` stays 47 ps before their mean. Flat timing of the whole
  engine, which counts port budgets from a register chosen over the flat
  design, gives the `m_axis_tready` path -14.9 ps at FF; it does not judge
  port paths, and the sign-off, which does, passes (runs/clean_r10.rst).
- The worst slew on the top is 308.5 ps at FF, 11.5 ps under the sign-off's
  320 ps.
- The tile keeps only 0.075 ps of setup at SS in its sign-off, on an output
  port path from `u_chain.chain_valid`, which the sign-off reads 2.4 ps worse
  than the flow's own timing (runs/tile_r2.rst). Flat timing of the whole
  engine gives the worst path across a tile's boundary +11.3 ps.
- The tile's ECO stops on DRT-1231 at `alpha[23]$_DFF_P_/SI` in every run
  since clean_r7, even with 5 changed cells, and then routes again in a new
  session. The session that stopped keeps its memory while the new one runs
  (about 9 GB each for the tile, 10 GB for the top).
- The release places 3% more cells than the specification's 396,000 (the
  tile's route stage repairs to the ECO's margins before routing).
- The START sweep runs the RTL with ideal clocks and zero-delay
  synchronizers; where a metastable first flop resolves is not modelled.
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
on this machine (3 h 31 min in clean_r10). A stage is rebuilt when the content of its inputs changes;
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
