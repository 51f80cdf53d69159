=====================================================================
clean_r10: the pending START and the frozen outline, one make signoff
=====================================================================

``make -j3 signoff SIGNOFF_RECORD=--record`` ran from a clone of main with
``build/`` pointed at an empty folder, at 8 threads in the flow and ``signoff
run -j 8``, on a machine with no earlier build. It started at commit 970a6da,
which holds both changes that the layout needs:

- RTL change after freeze: ``ewu_fabric_ctrl`` keeps a START accepted in a
  cycle in which it sees the core in reset pending, so that the next cycle
  aborts it or raises its request (runs/bench_r6.rst, with its failing test).
- ``flow/config.tcl`` sets ``tile_outline`` to the frozen 90.288 x 61.020 um,
  so the tile floorplan builds that outline instead of sizing it from the
  synthesis, and the floorplan check compares the layout with it. The limits
  of both levels, copied unchanged from the specification's lock, now bound
  the die width, height and area at the frozen figures.

Fourteen minutes in, while the tile's route stage ran, the clone was moved
forward to 275dd44, which changes only the top-level testbench, the
documents and run records, so that the top's sign-off ran the bench with the
START sweep. No stage of the flow reads those files; every stage ran once.
The later commits on main before this record (bf78688: a self-test of the
outline check) change no file that the build reads.

The figures change at the top, so the sign-off wrote them into
``runs/signoff.csv`` in place of comparing them. ``signoff run --release`` then
ran on each level from the same build folder, each with its own ``--out`` and
4 jobs, once the level's sign-off had recorded its figures.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - tile, synthesis to its ECO layout and views
     - 1 h 40 min (the ECO with one DRT-1231 and its new session)
   * - tile, sign-off
     - 12 min
   * - top, synthesis to the routed layout
     - 35 min
   * - top, flat strip offset and ECO
     - 31 min, one round, no DRT-1231
   * - top, sign-off
     - 34 min, beside the own checks
   * - own checks, hand-off views and their check
     - ``make check-all`` PASS, 27 views, ``make check-views`` PASS (every
       arc within 0.02 ps); ``make`` ended at 12:26 with every part's status 0,
       3 h 31 min after it started
   * - ``--release`` on the tile
     - 18 min, beside the top's build
   * - ``--release`` on the top
     - 77 min

Verdicts
========

.. code-block:: text

    SIGNOFF PASS ewu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ewu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release, tile: SIGNOFF PASS ewu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release, top: SIGNOFF PASS ewu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--record`` the record check is not applicable in the sign-off runs;
the release runs compare each level's figures with the ones just written.

The tile
========

The tile's RTL, constraints and flow are those of clean_r9 but for the
outline, which the floorplan now takes from the flow's configuration. The
synthesis gives the same 21,121 cells and 2,710.2 um2, and the outline it
had sized in clean_r9 was the frozen one, so the tile came out as clean_r9's:
the sign-off wrote the same twelve figures into ``runs/signoff.csv`` (setup
+0.075 ps, hold +13.75 ps, 3,314.4 um2, 131,037 um of wire, 11.10 mW), the
ECO changed 8 cells, stopped once on DRT-1231 at ``alpha[23]$_DFF_P_/SI`` and
its new session passed through the same marker counts (539, 410, 411, 5, 2,
2, 6, 0), and the layout picture is byte-identical. The two databases were
not compared, since clean_r9's build folder is not on this machine.

The sign-off's goals now hold the tile at 90.288 x 61.020 um and 5,509.4 um2,
and ``make check-utilization`` compares the outline with the frozen one (its
self-test fails on a die one grid step narrower).

The top
=======

The RTL change moves the top's synthesis (12,141 to 12,160 cells), so the
top was placed and routed anew. Its die is 200.880 x 602.370 um, held by the
sign-off's goals.

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r9 (release 1.1)
     - clean_r10
   * - route stage: router passes
     - 7,137, 935, 688, 4, 0
     - 6,941, 943, 583, 14, 0
   * - flat strip offset before the ECO, SS / FF
     - -19.7 / -1.9 ps
     - -18.6 / -0.4 ps
   * - strip and tiles before the ECO, SS
     - strip 424.8 to 498.6 ps, tiles 435.2 to 501.0 ps
     - strip 408.0 to 490.4 ps, tiles 435.0 to 495.1 ps
   * - ECO: strip tap
     - one delay buffer (rule: offset alone)
     - one delay buffer (rule: total skew within a 30 ps offset; estimated
       skew 82.4 ps against 87.1 ps without, 105.8 ps with two)
   * - ECO: cells added or resized
     - 252
     - 187
   * - ECO: router passes
     - 6,162, 738, 573, 2, 1, 1, 0; no DRT-1231
     - 5,530, 760, 570, 12, 0; no DRT-1231
   * - setup SS / hold FF (sign-off)
     - +7.8 / +7.8 ps
     - +32.9 / +0.97 ps
   * - setup SS worst path (sign-off)
     - ``m_axis_tready`` to ``u_out_fifo.stored[1]``
     - ``m_axis_tready`` to ``u_out_fifo.g_head[7].u_gate_head.u_icg/ENA``
   * - hold FF worst path (sign-off)
     -
     - ``m_axis_tready`` to ``pop_q``
   * - port skew at SS (sign-off, limit 50 ps)
     - 40.5 ps
     - 47.4 ps (``a_data[72]`` at 426.1 ps against a mean of 473.5 ps)
   * - worst clock pin slew at TT (sign-off, limit 60 ps)
     - 39.6 ps
     - 40.3 ps
   * - worst slew (sign-off, limit 320 ps)
     - 270.5 ps
     - 308.5 ps at FF
   * - IR drop, VSS / VDD (sign-off)
     - 1.35% / 1.10%
     - 1.35% / 1.18%
   * - power, engine at TT (sign-off)
     - 190.80 mW
     - 190.79 mW
   * - cell area of the top's own cells (sign-off)
     - 3,160.4 um2
     - 3,177.6 um2
   * - mutants, control mutants; coverage lines / branches (sign-off)
     - 100%, 95%; 99.6% / 99.3%
     - 100%, 95%; 99.6% / 99.3%
   * - logic cells of the engine (sign-off, ``all_levels_cells``)
     - 323,002
     - 323,030
   * - placed cells (``make check-slvt``)
     - 408,204 (16 x 24,176 + 21,388)
     - 408,336 (16 x 24,176 + 21,520)

The clock over the whole engine
===============================

Flat timing of the routed and extracted top with sixteen copies of the routed
and extracted tile: ``make check-clock`` (SS and FF) and
``scripts/clock_report.tcl`` (SS and TT), on the ECO layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r9 (release 1.1)
     - clean_r10
   * - H-tree arrival at the tiles' clock pins, SS
     - 248.2 to 262.4 ps
     - 248.0 to 256.7 ps
   * - H-tree arrival at the tiles' clock pins, TT
     - 207.7 to 220.4 ps
     - 207.6 to 215.3 ps
   * - insertion, SS
     - 435.1 to 525.5 ps
     - 435.0 to 517.6 ps
   * - insertion, TT
     - 345.6 to 424.4 ps
     - 345.5 to 416.9 ps
   * - insertion, FF
     - 297.8 to 375.4 ps
     - 297.7 to 363.9 ps
   * - skew, SS (limit 100 ps)
     - 90.3 ps
     - 82.6 ps
   * - skew, TT
     - 78.8 ps
     - 71.4 ps
   * - skew, FF
     - 77.5 ps
     - 66.1 ps
   * - strip minus row 0, SS / FF (budget 40 ps)
     - +7.4 / +13.7 ps
     - +8.7 / +15.3 ps
   * - worst clock pin slew, SS / TT
     - 45.3 / 39.6 ps
     - 45.4 / 40.3 ps
   * - flat timing, worst setup at SS
     - +11.3 ps (chain hop)
     - +11.3 ps (chain hop, ``u_tile_c0_r4`` to ``u_tile_c0_r3``)
   * - flat timing, worst hold at FF inside a tile / inside the top
     - +14.1 / +7.8 ps
     - +14.1 / +8.8 ps

The tap rule of the ECO now judges the total skew, and kept one delay buffer
because it lowers the estimated skew from 87.1 to 82.4 ps; the measured
figure is 82.6 ps at SS. The H-tree's spread over the tiles is 8.7 ps at SS
(14.2 ps in clean_r9).

Port paths
==========

The delay buffer moves the strip's registers about 26 ps later, towards the
tiles' latest, and that costs the ports: the top's port skew at SS is 47.4 ps
of its 50 ps, and its worst hold is +0.97 ps at FF, from ``m_axis_tready``
through three hold buffers to the output FIFO's ``pop_q``. Flat timing of the
whole engine, where the SDC's port budgets count from a reference register
chosen over the flat design (here inside ``u_tile_c1_r5``, 293.7 ps at FF),
gives that path -14.9 ps (``make check-flat-timing``, ff func). That check
does not judge port paths; the sign-off times them against the top's own
reference and passes. Both figures are listed as weaknesses in the README.
