=============================================================
top_r9: the ECO's strip tap judged by the total skew as well
=============================================================

A development run of the top's ECO alone, from clean_r9's routed top
(``final.odb``) and clean_r9's tile, with the flow of clean_r9 (commit
328e08a) but for the three files that this change touches, at 4 threads in
place of 8, beside clean_r9's release run. Its layout is therefore not the
one that ``make`` gives at 8 threads.

Cause
=====

In clean_r9 the strip's tree left the strip's registers at 424.8 to 498.6 ps
at SS before the ECO, within the tiles' 435.2 to 501.0 ps but for the first
10 ps. The ECO's only rule for the strip's tap was to bring the strip's mean
nearest to row 0's at the worse of SS and FF. The offset was -19.7 ps at SS
and -1.9 ps at FF, one delay buffer made it +6.7 and +13.3 ps, so the ECO
kept the buffer, which moved the strip's registers 26 ps later at SS and put
the output FIFO's head slices 24.5 ps after the tiles' latest register:
total skew 90.3 ps at SS against about 76 ps without the buffer.

Change
======

``flow/ewu_top/strip_offset.tcl`` now also writes the earliest and latest
flat arrival of the strip's registers and of the tiles' at each corner, and
the ECO reads them (and stops on any line it cannot read). For each delay
buffer it tries, it moves the strip's range by the change of the strip's
mean and estimates the total skew at each corner. It keeps a buffer when the
worst offset to row 0 is above ``strip_offset_target`` (30 ps, 10 ps inside
the specification's 40 ps) and the buffer lowers it, or when the offset stays
within 30 ps and the buffer lowers the worst total skew.

.. code-block:: text

    ewu: eco: strip tap with 1 delay buffers would give worst offset 13.3 ps, skew 89.8 ps
    ewu: eco: strip tap with 0 delay buffers, ss flat offset -19.9 ps from -19.7 ps
    ewu: eco: strip tap with 0 delay buffers, ff flat offset -2.1 ps from -1.9 ps
    ewu: eco: strip tap with 0 delay buffers, worst offset 19.7 ps, estimated skew 76.2 ps

The estimate for one buffer, 89.8 ps, is within 0.5 ps of what clean_r9's
routed layout measured with that buffer (90.3 ps).

Results
=======

Flat timing of the ECO layout with sixteen copies of clean_r9's tile
(``scripts/clock_report.tcl`` and ``flow/ewu_top/strip_offset.tcl``):

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r9
     - top_r9
   * - strip tap in the ECO
     - one delay buffer
     - none
   * - insertion, SS
     - 435.1 to 525.5 ps
     - 424.6 to 501.0 ps
   * - insertion, TT
     - 345.6 to 424.4 ps
     - 342.9 to 404.5 ps
   * - insertion, FF
     - 297.8 to 375.4 ps
     - 297.8 to 359.7 ps
   * - skew, SS / TT / FF
     - 90.3 / 78.8 / 77.5 ps
     - 76.4 / 61.6 / 61.9 ps
   * - strip minus row 0 (means), SS / FF
     - +6.7 / +13.3 ps (ECO's figure)
     - -19.7 / -1.9 ps
   * - worst clock pin slew, SS / TT
     - 45.3 / 39.6 ps
     - 45.1 / 39.5 ps
   * - ECO: cells added or resized
     - 252
     - 257
   * - ECO: router passes
     - 6,162, 738, 573, 2, 1, 1, 0
     - 6,204, 705, 584, 0; no DRT-1231
   * - the flow's setup SS / hold FF after the ECO
     - +6.5 / +7.8 ps
     - +10.1 / +8.2 ps

The skew at SS is 76.4 ps, under the 85 ps that was the aim, with the
insertion 94 ps inside its limit and the strip 19.7 ps before row 0 at SS.
The strip's earliest registers now set the earliest arrival (424.6 ps against
the tiles' 435.1 ps).

Sign-off
========

``signoff run -j 6 --record`` on this layout in the development folder, with
clean_r9's tile and its sign-off report beside it:

.. code-block:: text

    SIGNOFF PASS ewu_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Setup +11.9 ps at SS and hold +8.2 ps at FF (clean_r9: +7.8 and +7.8 ps),
port skew 40.3 ps at SS (40.5), clock pin slew 39.5 ps at TT (39.6), IR
drop 1.35% (1.35%), power 190.79 mW (190.80). The own checks and
``--release`` were not run on it, and its layout, from 4 threads, is not
the one that ``make`` builds; a clean run at 8 threads is needed before a
release carries it.
