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

The tile is **signed off and released**: from an empty build, `signoff run
signoff/ewu_tile.toml` ends in SIGNOFF PASS on its ECO layout, and `signoff
run --release` on the same layout in SIGNOFF PASS, with the tile's own
testbench as its sign-off bench. The top is routed and streamed to GDS but
**not signed off**. Its latest layout (run clean_r6, built by the flow at
this commit, with the rebuilt clock tree and the ECO's two rounds) ends in
SIGNOFF OPEN: 28 checks pass (setup +16.0 ps at SS, hold +9.6 ps at FF,
clocks, routing, DRC, LVS, IR, power 188.3 mW), and the one open item is the
slew of one scan enable pin, 324.1 ps against 320 ps at SS. The own checks on
that run's first-round layout all pass (clock insertion 419.3 to 511.9 ps and
skew 92.6 ps at SS, flat timing in both modes at SS and FF, scan shift, reset). The release's
hand-off views are still those of clean_r1's layout (28 of 29 checks passed).
The picture of the top is clean_r6's first-round ECO layout. Each miss is listed in `signoff/pending` with its figure. RTL is
frozen (see the specification, section Floorplan).

## Targets and results

Figures marked *signoff* come from `signoff run` on the level named, and the
others from the project's own checks (`make check-all`), in run clean_r1
(`make signoff SIGNOFF_RECORD=--record` from an empty build, last at commit
b1dd558, see runs/clean_r1.rst and the section Release 1.0) unless a row names
clean_r6. Run clean_r6 rebuilt the top from its tree stage at commit c432fdd,
with its ECO stage at 08969e3 (runs/clean_r6.rst); its tile was clean_r1's,
signed off again in clean_r5 with the same figures. Setup is at SS (0.63 V,
100 C) and hold at FF, with 5% OCV and the specification's uncertainty.

| target | specification | measured | source |
|---|---|---|---|
| clock, tile | 1.0 GHz | setup +0.93 ps, hold +11.3 ps, both modes and every corner (*signoff*) | runs/clean_r1.rst |
| clock, top | 1.0 GHz | clean_r6: setup +16.0 ps, hold +9.6 ps, both modes and every corner (*signoff*); clean_r1: +10.5 ps, +4.6 ps | runs/clean_r6.rst, runs/clean_r1.rst |
| throughput | 32 elements/ns | 32 (`bench_elements_per_ns`) | top-level testbench, workload run |
| latency | ≤ 45 cycles | 22 (`bench_latency_cycles`) | top-level testbench, workload run |
| engine size | about 396,000 cells | 396,648 placed (16 × 23,443 + 21,560), 323,002 logic cells (*signoff*, `all_levels_cells`) | specification, section Size |
| tile outline | about 3:2 at 52% | 90.288 × 61.020 um, 52.0% | `make check-utilization` |
| clock insertion | ≤ 595 ps | clean_r6: 419.3 to 511.9 ps at SS, 297.3 to 354.8 ps at FF; clean_r1: **619.6 ps at SS**; flat over every register | `make check-clock` |
| clock skew | ≤ 100 ps over tiles and top | clean_r6: 92.6 ps at SS, 57.5 ps at FF; clean_r1: **117.8 ps at SS** | `make check-clock` |
| strip to row 0 | ≤ 40 ps | clean_r6: -8.7 ps at SS, +6.2 ps at FF; clean_r1: +3.6 ps at SS | `make check-clock` |
| clock pin slew | ≤ 60 ps at TT (sign-off) | tile 21.3 ps; top: every pin within 60 ps in clean_r4 and clean_r6; 97.1 ps on chain 9's lockup latch in clean_r1 | *signoff* |
| SLVT share | ≤ 28% | tile 3.5%, top 3.7% | `make check-slvt` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.22%, top 1.33% (9.3 mV on VSS) (*signoff*) | runs/top_r5.rst |
| DRC, LVS | no error beyond a stock block's | both levels pass in clean_r1, and the top in clean_r6 (*signoff*) | |
| slew | ≤ 320 ps on every pin (sign-off) | tile passes; top: **324.1 ps at SS on one scan enable pin** in clean_r6 (open), passes in clean_r1 | *signoff* |
| flat timing | every path of every group at SS and FF, both modes | all pass: worst boundary setup +21.9 ps at SS (chain hop), worst hold inside a tile +10.9 ps and inside the top +8.9 ps at FF | `make check-flat-timing` |
| scan | 11 chains, every flop but the synchronizer stages that the specification exempts | all 11 chains shift in simulation | `make check-scan-shift`, `make check-floorplan` |
| reset | no control output unknown after reset | none unknown (Icarus, four-state) | `make check-reset-x` |
| mutants | 85% of 30, 70% of 20 in control, counted at release by each level's own bench | tile 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20 (*signoff*) | runs/bench_r4.rst |
| coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.3% (*signoff*) | |
| power | | 188.3 mW for the engine at TT in clean_r6 (188.2 mW in clean_r1), 10.93 mW a tile (*signoff*) | |
| hand-off views | Liberty at each corner against the layout | within 0.02 ps at SS, TT and FF in both modes | `make check-views` |

## Release 1.0

Release 1.0 is main at the commit that carries this README. It contains the
frozen RTL of both levels, the testbenches, the constraints, the flow and its
ECO stages, the sign-off configurations, the own checks, the proofs, the
documents (the specification, the interface, the design review and
`doc/integration.rst` for the engineer who places the engine) and the run
records. Its figures come from run clean_r1, made from an empty build by
`make signoff` and split by level: the tile's stages ran at commit 63dfb50 and
its ECO at 92d87b3, the top's stages from synthesis at dcf508a, and the rest of
the run, both sign-off runs and the own checks at b1dd558. Between 63dfb50 and
b1dd558 the tile's flow changed only in its ECO stage, which ran at 92d87b3,
and the top's flow did not change between dcf508a and b1dd558
(runs/clean_r1.rst).

`signoff run signoff/ewu_tile.toml --release` ended in SIGNOFF PASS on the
tile of clean_r1. The top is not signed off, so it was not given a release
run. Its latest layout, clean_r6's, ends in SIGNOFF OPEN with one open item
(runs/clean_r6.rst). That run was split by level and stage: the tile was
clean_r1's, signed off again in clean_r5; the top's tree and route ran at
commit c432fdd, the ECO's first round at 08969e3 and its second round at
2131cfa, which changed only the condition that starts the second round and
that round's slew margin. `make handoff` writes the hand-off views of both
levels (GDS, LEF, Liberty at SS, TT and FF, netlists with and without
supplies, SPEF and the SDC of each mode) into `build/handoff`, and `make
check-views` compares the top's Liberty with the routed layout; the views
checked so far are those of clean_r1's layout. Nothing built is committed.

## What is closed and what is open

Closed in this release: the VSS drop in the channel above row 0 (the rail on
each channel's edge row now has its vias, and the power grid stage checks
every rail by query, runs/top_r5.rst); clock slew at TT on the north skids
(clusters of 10 sinks within 15 um), on chain 9's lockup latch (far clock pins
found before any leaf is added) and on the tiles' clock pins (a leaf for each
tile over its pin): the sign-off's clock check found no pin over 60 ps in
clean_r4 and clean_r6; the flat clock insertion and skew (419.3 to 511.9 ps
and 92.6 ps at SS in clean_r6, against 595 ps and 100 ps: the trunk runs
beside the H-tree instead of on the tracks next to the wires that feed rows 0
to 3, the H-tree's nets in the column channel run at double spacing and, on M5
and M7, double width, and each tile has its own leaf, so that the tiles' pins
are reached within 9 ps of each other; runs/clean_r3.rst to clean_r6.rst);
the strip's offset from row 0 (set in the ECO stage from flat timing at SS and
FF, -8.7 ps at SS in clean_r6); setup on `m_axis_tready` (-21.1 ps in clean_r4,
+13.6 ps and +16.0 ps in clean_r6's two sign-offs); one ECO stage at the top, since the flow
constraints time the scan inputs at the shift rate; flat timing of every path
group in both modes, with the tile's hold margin raised so that no tile path
is below +10.9 ps flat; the repeated route, views and ECO steps as procedures
of the flow library (the tile rebuilt byte-identical up to its ECO); the
tile's own testbench as its sign-off bench, so that the release bars of both
levels are met by each level's own bench; the reset synchronizers' second
flops stated as a scan exception; the FMA's anticipator bound proved on the
full 79-bit sum (`make prove`, runs/prove_lza.rst); and the hand-off views
with their check.

Open, each in `signoff/pending` with its figure:

- Slew at SS on one scan enable pin (`b_data[240]/SE`): 324.1 ps against
  320 ps in clean_r6's sign-off. The ECO's first round left 8 output FIFO
  data pins at 325.8 ps on a net that its reroute lengthened; the second
  round mended them and lengthened another net in its own reroute, since it
  drops the signal wires of every cell beside its changes. One attempt so
  far.

The own checks (`make check-all`) ran on clean_r6's first-round layout:
floorplan and scan, SLVT share, the clock check at SS and FF and flat timing
in both modes at SS and FF (worst boundary setup +25.4 ps at SS on a chain
hop, worst hold inside a tile +12.5 ps and inside the top +9.4 ps at FF),
scan shift through all eleven chains, the four-state reset run and the tile's
utilization: `check-all: PASS`. They have not run on the second-round
layout.

Weaknesses found by reasoning or by a probe, each still open: the anticipator
proof leaves out a zero sum with the +1 of a subtraction, argued by hand, and
the window proof repeats four lines of the FMA's glue; the tile's requantizer
recognises NaN only in the canonical form that the FMA produces; the timing
views carry no OCV derates and single-value arcs at an ideal slew, and their
clock-tree arcs are not usable (doc/integration.rst); flat timing in shift
mode moves the scan enable's case analysis from the port to the scan flops,
because OpenSTA passes no clock through a clock gate whose test enable is held
at 1; and the top's ECO router stops on a pin without an access point
(DRT-1231) in most runs, even with the signal wires of every cell beside a
changed one dropped first (clean_r5; clean_r6's two rounds routed without
it); the ECO stage retries, and each retry reroutes all of the ECO's nets
again, about 20 minutes a pass at the top. Dropping the neighbours' wires
also lets the router lengthen nets that the ECO did not change, which is how
clean_r6's slew misses arose.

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
`runs/signoff.csv`. From an empty build it takes about three and a half hours
on this machine. A stage is rebuilt when the content of its inputs changes;
runs use 8 threads, and the flow repeats exactly at that count.

Other targets: `make LEVEL-STAGE` for `ewu_tile` and `ewu_top` (`-synth`,
`-floorplan`, `-place`, `-cts`, `-route`, `-finish`, `-eco`; the tile also has
`-abstract`), `make early`, `make test`, `make bumps` (the top's bump feed
points, written into `signoff/ewu_top.bumps.toml`), `make handoff`,
`make check-views`, and `make prove` (the FMA's anticipator bound in SBY,
outside CI; `make prove-selftest` shows it failing on a planted fault).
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
