==========================================================
clean_r9: release 1.1, one make signoff from an empty build
==========================================================

``make -j3 signoff SIGNOFF_RECORD=--record`` ran from a clone of main at
commit 328e08a with ``build/`` pointed at an empty folder, at 8 threads in
the flow and ``signoff run -j 8``. The figures change from release 1.0, so
the sign-off wrote them into ``runs/signoff.csv`` in place of comparing them.
``signoff run --release`` then ran on each level's layouts from the same
build folder, each with its own ``--out`` and 4 jobs, once the level's
sign-off had recorded its figures, so that the release run's record check
compared against them.

Release 1.1 is commit ac8a4ef: the design, constraints, flow and checks of
328e08a, with the ``runs/signoff.csv`` that this run recorded, so that
``make signoff`` there compares its figures with this run's.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - tile, synthesis to its ECO layout and views
     - 1 h 41 min (the ECO with one DRT-1231 and its new session), beside
       a development ECO of the top at 4 threads
   * - tile, sign-off
     - 12 min
   * - top, synthesis to the routed layout
     - 37 min
   * - top, flat strip offset and ECO
     - 37 min, one round, no DRT-1231
   * - top, sign-off
     - 33 min, beside the own checks
   * - own checks, hand-off views and their check
     - ``make check-all`` PASS, 27 views, ``make check-views`` PASS (every
       arc within 0.02 ps); ``make`` ended at 02:29 with every part's status 0,
       3 h 40 min after it started
   * - ``--release`` on the tile
     - 18 min, beside the top's build
   * - ``--release`` on the top
     - 73 min, beside a development sign-off of top_r9's layout

Verdicts
========

.. code-block:: text

    SIGNOFF PASS ewu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS ewu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    release, tile: SIGNOFF PASS ewu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release, top: SIGNOFF PASS ewu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

With ``--record`` the record check is not applicable in the sign-off runs;
the release runs compared each level's figures with the ones just written.

The tile's layout is the one that tile_r2's last development run gave (the
ECO's setup margin at 3 ps): the same number of cells changed, the same
router passes and the same sign-off slacks; the two databases were not
compared byte for byte.

The tile
========

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r8 (release 1.0)
     - clean_r9
   * - route stage: router markers at the end
     - 0
     - 0
   * - route stage: cells, area (the flow's count, fillers and taps included)
     - 49,443 cells, 3,157.6 um2
     - 50,203 cells, 3,336.5 um2 (hold repaired to 17 ps before the detailed route)
   * - ECO: cells added or resized
     - 1,183
     - 8
   * - ECO: DRT-1231
     - once, ``alpha[23]$_DFF_P_/SI``, retried in the same session
     - once, the same pin, routed again in a new session
   * - ECO: router markers by pass
     - 4,593, 706, stop; then 5,252 ... 649 (64 passes)
     - 522, 410, stop; new session: 539, 410, 411, 5, 2, 2, 6, 0
   * - setup SS / hold FF (sign-off)
     - +0.93 / +11.3 ps
     - +0.075 / +13.75 ps
   * - port skew at SS (sign-off, limit 50 ps)
     - 49.4 ps
     - 18.6 ps
   * - clock skew at SS (sign-off)
     - 79.2 ps
     - 51.3 ps
   * - worst clock pin slew at TT (sign-off)
     - 21.3 ps
     - 32.7 ps, on a lockup latch
   * - cell area (sign-off)
     - 3,248.1 um2
     - 3,314.4 um2
   * - wire length (sign-off)
     - 130,379 um
     - 131,037 um
   * - power at TT (sign-off)
     - 10.93 mW
     - 11.10 mW

The tile's ECO now changes 8 cells in place of 1,183, since the route stage
repairs setup and hold to the ECO's margins before its detailed route. Its
first detailed route still stops on DRT-1231 at the same scan input, and the
new session that follows ends at 0 markers in eight passes. The lockup
latches, clocked a level above their leaves, take the tile's port skew from
49.4 to 18.6 ps and its clock skew from 79.2 to 51.3 ps; their clock pins see
the slowest edge of the tile (32.7 ps at TT, against 60 ps). The tile keeps
only 0.075 ps of setup at SS in the sign-off, on an output port path, as in
tile_r2.

The top
=======

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r8 (release 1.0)
     - clean_r9
   * - H-tree rule, M5 and M7 widths
     - 0.048 and 0.064 um, not in the width tables
     - 0.12 and 0.16 um at 0.072 um spacing, from the width and spacing tables
   * - route stage: router passes
     - 7,585, 1,009, 638, 10, 0
     - 7,137, 935, 688, 4, 0
   * - ECO: strip tap
     - no delay buffer: flat offset -14.2 ps at SS, -0.3 ps at FF
     - one delay buffer: flat offset at SS from -19.7 to +6.7 ps, at FF from
       -1.9 to +13.3 ps
   * - ECO: cells added or resized
     - 214
     - 252
   * - ECO: router passes
     - 5,959, 788, 501, 5, 1, 1, 0
     - 6,162, 738, 573, 2, 1, 1, 0; no DRT-1231
   * - setup SS / hold FF (sign-off)
     - +16.1 / +7.8 ps
     - +7.8 / +7.8 ps
   * - setup SS worst path (sign-off)
     - ``m_axis_tready`` to ``u_out_fifo.stored[0]``
     - ``m_axis_tready`` to ``u_out_fifo.stored[1]``
   * - port skew at SS (sign-off, limit 50 ps)
     - 48.1 ps
     - 40.5 ps
   * - worst clock pin slew at TT (sign-off, limit 60 ps)
     - 45.2 ps
     - 39.6 ps
   * - worst slew (sign-off, limit 320 ps)
     - 270.8 ps
     - 270.5 ps
   * - IR drop, VSS / VDD (sign-off)
     - 1.33% / 1.12%
     - 1.35% / 1.10%
   * - power, engine at TT (sign-off)
     - 188.32 mW
     - 190.80 mW
   * - cell area of the top's own cells (sign-off)
     - 3,176.2 um2
     - 3,160.4 um2
   * - mutants, control mutants; coverage lines / branches (sign-off)
     - 100%, 95%; 99.6% / 99.3%
     - 100%, 95%; 99.6% / 99.3%

The clock over the whole engine
===============================

Flat timing of the routed and extracted top with sixteen copies of the routed
and extracted tile: ``make check-clock`` (SS and FF) and
``scripts/clock_report.tcl`` (SS and TT), on each release's ECO layouts.

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r8 (release 1.0)
     - clean_r9
   * - H-tree arrival at the tiles' clock pins, SS
     - 247.1 to 262.5 ps (before the ECO)
     - 248.2 to 262.4 ps
   * - H-tree arrival at the tiles' clock pins, TT
     - 206.8 to 220.9 ps (before the ECO)
     - 207.7 to 220.4 ps
   * - insertion, SS
     - 421.4 to 513.5 ps
     - 435.1 to 525.5 ps
   * - insertion, TT
     - 342.2 to 410.3 ps (before the ECO)
     - 345.6 to 424.4 ps
   * - insertion, FF
     - 297.3 to 356.5 ps
     - 297.8 to 375.4 ps
   * - skew, SS (limit 100 ps)
     - 92.1 ps
     - 90.3 ps
   * - skew, TT
     - 68.1 ps (before the ECO)
     - 78.8 ps
   * - skew, FF
     - 59.2 ps
     - 77.5 ps
   * - strip minus row 0, SS / FF (budget 40 ps)
     - -14.2 / -0.3 ps
     - +7.4 / +13.7 ps
   * - worst clock pin slew, SS / TT
     - 48.4 / 45.9 ps (before the ECO)
     - 45.3 / 39.6 ps
   * - flat timing, worst setup at SS
     - +25.4 ps (chain hop)
     - +11.3 ps (chain hop, ``u_tile_c0_r4`` to ``u_tile_c0_r3``)
   * - flat timing, worst hold at FF inside a tile / inside the top
     - +12.5 / +7.8 ps
     - +14.1 / +7.8 ps

The H-tree's spread over the tiles is 14.2 ps at SS, not the 9.5 ps of
top_r8: that run placed the top of release 1.0 with the tile views of
release 1.0, while this one built the top from its synthesis with the new
tile views, and rows 0 and 1 of column 0 again come last (262.4 and
258.5 ps).

Skew
====

The total skew at SS is 90.3 ps, not the 85 ps or less that was the aim. The
strip's tree gave its registers a spread of 73.8 ps before the ECO (424.8 to
498.6 ps at SS), against the tiles' 65.8 ps (435.2 to 501.0 ps), so that the
strip lay within the tiles' arrivals but for its first 10 ps. The ECO then
delayed the strip's tap by one buffer, because its only rule was to bring
the strip's mean nearest to row 0's at the worse corner (19.7 ps at SS
before, 13.3 ps at FF after). That moved the strip's registers 26 ps later
at SS and 15 ps at FF, so that the output FIFO's head slices
(``m_axis_tdata[248]`` and its neighbours, 525.5 ps) set the latest arrival
and the skew rose from about 76 to 90.3 ps at SS, and to 77.5 ps at FF. The
figure is still below release 1.0's 92.1 ps, so this layout is kept as
release 1.1's.
