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

Release 1.0 is commit 3abbf21. Both of its levels are **signed off** in run
clean_r8, one `make signoff` from an empty build folder at that commit
(runs/clean_r8.rst): `signoff run` ends in SIGNOFF PASS on `ewu_tile` and on
`ewu_top`, every own check passes (`make check-all`), and the hand-off views
were written and checked against the layout. `signoff run --release` then
ended in SIGNOFF PASS on both levels on the same layouts. `signoff/pending` is empty.
The pictures show the same ECO layouts, drawn in clean_r7 (top) and clean_r1
(tile), whose layouts clean_r8 rebuilt byte for byte. RTL is frozen (see the
specification, section Floorplan).

Main has moved on towards release 1.1 (section Release 1.1, in progress).
Its flow changes have so far run only in development runs, so every figure
below is release 1.0's.

## Targets and results

Figures marked *signoff* come from `signoff run` on the level named, and the
others from the project's own checks (`make check-all`), all in run clean_r8
at commit 3abbf21 (runs/clean_r8.rst). Setup is at SS (0.63 V, 100 C) and hold at FF, with 5% OCV and
the specification's uncertainty.

| target | specification | measured in clean_r8 | margin | source |
|---|---|---|---|---|
| clock, tile | 1.0 GHz | setup +0.93 ps, hold +11.3 ps, both modes and every corner (*signoff*) | | |
| clock, top | 1.0 GHz | setup +16.1 ps, hold +7.8 ps, both modes and every corner (*signoff*) | | |
| throughput | 32 elements/ns | 32 (`bench_elements_per_ns`, *signoff*) | | top-level testbench, workload run |
| latency | ≤ 45 cycles | 22 (`bench_latency_cycles`, *signoff*) | 23 cycles | top-level testbench, workload run |
| engine size | about 396,000 cells | 396,675 placed (16 × 23,443 + 21,587), 323,002 logic cells (*signoff*, `all_levels_cells`) | | specification, section Size |
| tile outline | about 3:2 at 52% | 90.288 × 61.020 um, 52.0% | | `make check-utilization` |
| clock insertion | ≤ 595 ps | 421.4 to 513.5 ps at SS, 297.3 to 356.5 ps at FF, flat over every register | 81.5 ps | `make check-clock` |
| clock skew | ≤ 100 ps over tiles and top | 92.1 ps at SS, 59.2 ps at FF | 7.9 ps | `make check-clock` |
| strip to row 0 | ≤ 40 ps | -14.2 ps at SS, -0.3 ps at FF | 25.8 ps | `make check-clock` |
| clock pin slew | ≤ 60 ps at TT (sign-off) | tile 21.3 ps, top 45.2 ps (*signoff*) | 14.8 ps | |
| SLVT share | ≤ 28% | tile 3.5%, top 3.8% | | `make check-slvt` |
| static IR drop | 0.5% tile, 1.5% top | tile 0.22%, top 1.33% (9.3 mV on VSS, 7.9 mV on VDD) (*signoff*) | 0.17 points | |
| DRC, LVS | no error beyond a stock block's | both levels pass (*signoff*) | | |
| slew | ≤ 320 ps on every pin (sign-off) | worst 270.8 ps at SS on the top (*signoff*) | 49.2 ps | |
| flat timing | every path of every group at SS and FF, both modes | all pass: worst boundary setup +25.4 ps at SS (chain hop), worst hold inside a tile +12.5 ps and inside the top +7.8 ps at FF | | `make check-flat-timing` |
| scan | 11 chains, every flop but the synchronizer stages that the specification exempts | all 11 chains shift in simulation | | `make check-scan-shift`, `make check-floorplan` |
| reset | no control output unknown after reset | none unknown (Icarus, four-state) | | `make check-reset-x` |
| mutants | 85% of 30, 70% of 20 in control, counted at release by each level's own bench | tile 30 of 30 and 20 of 20; top 30 of 30 and 19 of 20 (*signoff*) | | runs/bench_r4.rst |
| coverage | 90% lines and branches | tile 100% and 100%, top 99.6% and 99.3% (*signoff*) | | |
| power | | 188.3 mW for the engine at TT, 10.93 mW a tile (*signoff*) | | |
| hand-off views | Liberty at each corner against the layout | within 0.03 ps at SS, TT and FF in both modes | | `make check-views` |

## Release 1.0

Release 1.0 is commit 3abbf21. It contains the frozen RTL of both levels, the
testbenches, the constraints, the flow and its ECO stage, the sign-off
configurations, the own checks, the proofs, the documents (the
specification, the interface, the design review and `doc/integration.rst`
for the engineer who places the engine) and the run records. Every figure
above comes from run clean_r8, which ran `make -j3 signoff` from an empty
build at that commit and then `signoff run --release` on each level's
layouts. The top's ECO was killed once by the machine's out-of-memory killer
while other jobs ran, and `make` was started again in the same folder at the
same commit, which rebuilt only that stage. Every layout of clean_r8 is
byte-identical to clean_r7's.

| level | `signoff run` | `signoff run --release` |
|---|---|---|
| `ewu_tile` | SIGNOFF PASS, 28 checks | SIGNOFF PASS, 28 checks |
| `ewu_top` | SIGNOFF PASS, 30 checks | SIGNOFF PASS, 30 checks |

`make handoff` wrote the hand-off views of both levels (GDS, LEF, Liberty at
SS, TT and FF, netlists with and without supplies, SPEF and the SDC of each
mode) into `build/handoff`, and `make check-views` compared the top's Liberty
with the layout. Nothing built is committed. To rebuild release 1.0, check
out 3abbf21 and run `make -j3 signoff` from an empty `build/`; it takes about
four hours on this machine.

## What is closed and what is open

Closed in this release: the VSS drop in the channel above row 0 (the rail on
each channel's edge row has its vias, and the power grid stage checks every
rail by query, runs/top_r5.rst); clock slew at TT on the north skids
(clusters of 10 sinks within 15 um), on chain 9's lockup latch (far clock pins
found before any leaf is added), on the tiles' clock pins (a leaf for each
tile over its pin) and on an output FIFO register 67 um from its driver (a
leaf for every clock pin beyond 60 um, runs/top_r7.rst); the flat clock
insertion and skew (the trunk runs beside the H-tree, the H-tree's nets in the
column channel at double spacing and, on M5 and M7, double width, and each
tile has its own leaf; runs/clean_r3.rst to clean_r6.rst); the strip's offset
from row 0 (set in the ECO stage from flat timing at SS and FF); setup on
`m_axis_tready`; one ECO stage at the top, since the flow constraints time the
scan inputs at the shift rate; slew on every pin, repaired 25% under the limit
before routing, since the extracted wires of long nets ran up to 24% slower
than the estimate (107 pins over in clean_r6's routed layout, none in
clean_r7's); a routing spacing fault that the ECO made beside the H-tree's
double-width trunk (the ECO keeps the wires of nets that reach across the
ruled H-tree nets, runs/clean_r7.rst); flat timing of every path group in both
modes; the repeated route, views and ECO steps as procedures of the flow
library; the tile's own testbench as its sign-off bench; the reset
synchronizers' second flops stated as a scan exception; the FMA's
anticipator bound proved on the full 79-bit sum (`make prove`,
runs/prove_lza.rst); and the hand-off views with their check.

Open: nothing on the sign-off's pending list, and no own check fails.

Weaknesses of release 1.0, found by reasoning or by a probe:

- The H-tree's rule gives M5 and M7 wires of 0.048 um and 0.064 um, which the
  layers' width tables in the technology LEF do not list (0.024, 0.12, ... on
  M5; 0.032, 0.16, ... on M7), with less spacing than the 0.072 um that the
  layers' spacing tables ask for such wires. The sign-off's DRC passes and
  the ECO keeps the wires of the nets beside the tree. Fixed on main.
- The tile's ECO ends its detailed route with 649 markers by the router's own
  count, 140 of them shorts, none of which is in the saved layout: they are
  the first detailed route's unfinished state, which a second call in the
  same session after DRT-1231 reports again, and the clock tree rule's
  spacing to the rails, which a router sees on any routing read back from a
  database (runs/tile_r2.rst). The sign-off's routing, DRC and LVS pass, but
  the flow does not stop on a router's markers. Fixed on main.
- The total skew meets its limit with 7.9 ps, because the strip's own tree
  spreads its registers over about 100 ps (its clock-gated output FIFO head
  slices come last). Fixed on main in a development run.
- The anticipator proof leaves out a zero sum with the +1 of a subtraction,
  argued by hand, and the window proof repeats four lines of the FMA's glue.
  The tile's requantizer recognises NaN only in the canonical form that the
  FMA produces. Both cases are proved on main.
- The timing views carry no OCV derates and single-value arcs at an ideal
  slew, and their clock-tree arcs are not usable (doc/integration.rst).
- Flat timing in shift mode moves the scan enable's case analysis from the
  port to the scan flops, because OpenSTA passes no clock through a clock gate
  whose test enable is held at 1.
- The ECO router stops on a pin without an access point (DRT-1231) in some
  runs (the tile's ECO, once, in clean_r7 and clean_r8), and the retry
  reroutes all of the ECO's nets again.

## Release 1.1, in progress

Main carries these changes since 3abbf21, with the RTL, the outline and the
specification's limits unchanged. None has run in a clean build yet, so
release 1.1 has no sign-off figures.

| change | development run | seen there |
|---|---|---|
| The tile's route stage sizes the crossing inputs and repairs setup (8 ps) and hold (17 ps) before its detailed route; its ECO repairs setup to 3 ps | tile_r2 | the ECO changed 5 to 10 cells, not 1,183, and routed to 0 markers; sign-off timing passed at +0.075 ps setup, +13.8 ps hold |
| Every detailed route stops the flow when the router ends above 0 markers, with the count by type and layer in the log | tile_r2, top_r8 | route stages and the tile's ECO at 0 |
| After DRT-1231 the ECO finishes in a new session from the saved database | tile_r2 | retry from 538 to 0 markers on the tile; not yet run at the top |
| The tile's tree clocks its scan lockup latches a level above their leaves | tile_r2 | port skew 50.1 ps to 18.7 ps at SS |
| The H-tree's rule takes its M5 and M7 widths from the width tables (0.12 and 0.16 um) at the tables' 0.072 um spacing | top_r8 | route at 0 markers, H-tree arrival at the tiles within 9.5 ps at SS (15.4 ps) |
| The strip's tree moves branches past over-long latency buffers, sizes weak clock gates and pulls registers more than 30 ps early | top_r8 | flat skew 62.4 ps at SS before the ECO (91.3 ps at the same stage of release 1.0) |
| Proofs on the whole FMA that no zero total takes the +1 and that every NaN is 0x7FC00000, and the tile bench's NaN check at every FMA output and requantizer input | runs/prove_lza.rst, runs/bench_r5.rst | `make prove`, `make prove-selftest` and `tests/unit/tile/run.sh --nan-fault` as expected |

Open for release 1.1: one `make signoff` from an empty build at one commit,
`--release` on both levels, and the specification's clock figures and
`doc/integration.rst` from that run. The last tile development layout
passed the sign-off's timing group with only 0.075 ps of setup at SS
(tile_r2), and the top has not yet been built from the new tile views. The two proofs on the
whole FMA hold its clock gates open on a cell model without its latch and
rest on z3 alone, because ABC's pdr timed out after 20 minutes.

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
on this machine. A stage is rebuilt when the content of its inputs changes;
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
