==============================================
clean_r7: make signoff from an empty build
==============================================

``make -j3 signoff SIGNOFF_RECORD=--record`` ran from a clone of main with
``build/`` pointed at an empty folder, at 8 threads in the flow and
``signoff run -j 8``. The run was split by stage, and each part says at which
commit it ran:

.. list-table::
   :header-rows: 1

   * - part
     - commit
     - time
   * - tile, synthesis to its views
     - 53c4bf2 (the tile's flow is unchanged up to 3ada893)
     - 1 h 49 min (route 45 min, ECO 59 min with one DRT-1231 retry)
   * - top, synthesis to placement
     - 98f2641 (the top's synthesis to placement unchanged up to 1f65a66)
     - 4 min
   * - top, tree to the ECO's inputs
     - 3ada893
     - tree 2 min, route 32 min, views and strip offset 5 min
   * - top, ECO
     - 1f65a66, run by ``make ewu_top-eco`` in a copy of the build folder
       and copied back
     - 22 min, one round, no DRT-1231
   * - sign-off of both levels, own checks, hand-off views
     - 1f65a66; the top's sign-off again at a070fb9, which changed only the
       Makefile
     - tile 18 min, top 45 min (run again alone, see below), own checks and
       views 62 min

The first top tree ran at 98f2641 and its route was stopped, because top_r7
had shown that its ECO stage was wrong; make restarted at 3ada893 from the
top's tree stage. The first ECO, at 3ada893, routed to 0 markers, but its
sign-off failed one routing item (below), and the ECO stage was changed and
run again. The tile's layout is byte-identical to clean_r1's (GDS, database,
netlist and SPEF but for its date), so clean_r1's tile release run stands for
it.

The tile
========

``signoff run signoff/ewu_tile.toml --record`` ended in SIGNOFF PASS with the
figures of clean_r1 (setup +0.93 ps at SS, hold +11.3 ps at FF, 10.93 mW). The
tile's ECO ends its detailed route with 649 markers by the router's own count
(the same in clean_r1), which the sign-off's routing and DRC checks do not
find; see the README's weaknesses.

The top
=======

The top is built with slew repaired 25% under the limit before routing
(top_r7), and with a leaf for every register clock pin more than 60 um from
its driver. The tree stage added 6 such leaves (5 in top_r7), and the routed
layout read 45.9 ps at worst on a clock pin at TT in the flow's own check,
against 60.6 ps in top_r7.

.. code-block:: text

    ewu: route ss setup_wns 1.2 setup_tns 0.0 hold_wns 26.5 hold_tns 0.0
    ewu: final ss setup_wns 6.6 setup_tns 0.0 hold_wns 24.8 hold_tns 0.0
    ewu: final ff setup_wns 109.7 setup_tns 0.0 hold_wns 1.6 hold_tns 0.0
    ewu: eco: strip tap with 0 delay buffers, ss flat offset -14.4 ps from -14.2 ps
    ewu: eco: 214 cells added or resized
    ewu: router violations: 0
    ewu: eco ss setup_wns 8.7 setup_tns 0.0 hold_wns 27.9 hold_tns 0.0
    ewu: eco ff setup_wns 114.0 setup_tns 0.0 hold_wns 7.8 hold_tns 0.0

The routed and extracted layout had no pin over its slew limit before the
ECO (107 in clean_r6), so the ECO ran one round.

First ECO
---------

The sign-off on the first ECO's layout passed 28 checks, DRC among them, and
failed one item of ``routing``:

.. code-block:: text

    Metal Spacing/M5: clock_trunk_3_net and col1_bc_in[4] at 102.642 564.276 um
    SIGNOFF FAIL ewu_top (not signed off): 28 passed; failed: routing

The ECO had rerouted the broadcast net ``col1_bc_in[4]`` as a neighbour of a
changed cell, and the router put its M5 jog 0.060 um beside the trunk's
double-width M5 wire, where the layer's spacing table asks 0.072 um for a
wire wider than 0.025 um. The route stage had placed the same jog 0.108 um
away, and ``drt::check_drc`` on the ECO's database did not report it. Raising
the H-tree rule's M5 and M7 spacing to the table's 0.072 um in the ECO
(commit da65572, run in a copy) gave the same reroute. The ECO now keeps the
route stage's wires of every neighbour net whose pins span one of the
H-tree's ruled nets (57 nets; commit 1f65a66), and the jog stayed at 0.108
um.

Sign-off
========

The sign-off runs of the final layouts, with make's ``-j3``, began
together, and the top's ``levels`` check found the tile's report folder
emptied by the tile's own run, which had just started: 28 checks passed and
``levels`` failed. The tile's run ended in SIGNOFF PASS. The top's sign-off
then ran again alone, with the tile's report in place, by the recipe's own
command (``signoff run -j 8 --record signoff/ewu_top.toml``), and the
Makefile now makes the top's run wait for the tile's (commit a070fb9).

.. code-block:: text

    SIGNOFF PASS ewu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ewu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    figures: ... cell_area_um2=3176.2 power_mw=188.32 setup_slack_ns=0.016055 hold_slack_ns=0.007794

.. list-table::
   :header-rows: 1

   * - figure (top, sign-off)
     - clean_r6, second round
     - clean_r7
   * - setup at SS
     - +16.0 ps
     - +16.1 ps
   * - hold at FF
     - +9.6 ps
     - +7.8 ps
   * - worst slew at SS
     - 324.1 ps
     - 270.8 ps
   * - worst clock pin slew at TT
     - within 60 ps
     - 45.2 ps
   * - IR drop
     - pass
     - 1.33% (9.3 mV on VSS)
   * - power, engine at TT
     - 188.33 mW
     - 188.32 mW
   * - cell area, top's own
     - 3,157.8 um2
     - 3,176.2 um2

``runs/signoff.csv`` holds the figures of both runs with ``--record``. No
``--release`` run was made on the top.

Own checks
==========

``make check-all`` on the final layouts of both levels (the second ECO's)
ended in PASS: floorplan and scan of both levels, the SLVT share (tile 3.5%,
top 3.8%), the clock check at SS and FF, flat timing in both modes at SS and
FF, scan shift through all eleven chains, the four-state reset run and the
tile's utilization.

.. code-block:: text

    check-clock ss: core_clk: 46475 registers, insertion 421.4 to 513.5 ps, skew 92.1 ps
                    strip to row 0: strip mean 464.8 ps, row 0 mean 479.0 ps, difference -14.2 ps
    check-clock ff: core_clk: 46475 registers, insertion 297.3 to 356.5 ps, skew 59.2 ps
                    strip to row 0: strip mean 329.1 ps, row 0 mean 329.5 ps, difference -0.3 ps
    check-flat-timing ss func: worst setup slack 25.4 ps from u_tile_c0_r4 to u_tile_c0_r3 (chain hop), 12.0 ps with the ports
    check-flat-timing ff func: worst hold slack 7.8 ps from top to top (inside the top), 2.5 ps with the ports
    check-all: PASS

The worst flat hold inside a tile is +12.5 ps at FF. The H-tree reaches the
tiles' clock pins at 259.1 to 275.1 ps at SS, with 15.9 to 17.9 ps of slew,
on the ECO layout. ``make handoff`` wrote 27 views, and ``make check-views``
found the top's Liberty within 0.03 ps of the layout at SS, TT and FF in both
modes.
