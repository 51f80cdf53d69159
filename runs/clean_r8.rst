===================================================
clean_r8: release 1.0, one make signoff at 3abbf21
===================================================

``make -j3 signoff`` ran from a clone of main at commit 3abbf21 with
``build/`` pointed at an empty folder, at 8 threads in the flow and
``signoff run -j 8``, without ``--record``, so the sign-off compared every
figure with ``runs/signoff.csv``. ``signoff run --release`` then ran on each
level's layouts from the same build folder, each with its own ``--out``.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - tile, synthesis to its views
     - 2 h 10 min (route 65 min, ECO 61 min with one DRT-1231 retry), beside
       other runs on the machine
   * - top, synthesis to the ECO's inputs
     - 49 min (route 40 min)
   * - top, ECO
     - killed after 33 min by the kernel's out-of-memory killer, while other
       runs on the machine took most of its memory; ``make -j3 signoff``
       started again in the same folder at the same commit, found every
       earlier stage up to date by content and ran the ECO again, 28 min
   * - sign-off of both levels, own checks, hand-off views
     - tile 17 min (and again after the restart, with the same verdict),
       top 57 min, own checks and views 62 min beside the top's sign-off;
       ``make`` ended with status 0 at 22:21, 5 h 3 min after it started
   * - ``--release`` on the tile
     - 16 min
   * - ``--release`` on the top
     - 65 min, beside the own checks

The stop cost time only. The stages repeat exactly at 8 threads, and every
layout of this run is byte-identical to clean_r7's (tile and top databases,
DEF, netlists and GDS, and the SPEF but for its date line), so the figures
are those of clean_r7 as well.

Verdicts
========

.. code-block:: text

    SIGNOFF PASS ewu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS ewu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
    release, tile: SIGNOFF PASS ewu_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    release, top: SIGNOFF PASS ewu_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The record check passed on both levels, so ``runs/signoff.csv`` was not
recorded again.

Figures
=======

.. list-table::
   :header-rows: 1

   * - figure
     - clean_r7
     - clean_r8
   * - tile setup SS / hold FF (sign-off)
     - +0.93 / +11.3 ps
     - +0.93 / +11.3 ps
   * - top setup SS / hold FF (sign-off)
     - +16.1 / +7.8 ps
     - +16.1 / +7.8 ps
   * - power, engine at TT (sign-off)
     - 188.32 mW
     - 188.32 mW
   * - insertion at SS, flat
     - 421.4 to 513.5 ps
     - 421.4 to 513.5 ps
   * - skew at SS / FF, flat
     - 92.1 / 59.2 ps
     - 92.1 / 59.2 ps
   * - strip minus row 0 at SS / FF
     - -14.2 / -0.3 ps
     - -14.2 / -0.3 ps
   * - flat timing, worst boundary setup at SS
     - +25.4 ps
     - +25.4 ps
   * - flat timing, worst hold in the top at FF
     - +7.8 ps
     - +7.8 ps
   * - hand-off views
     - 27
     - 27, ``make check-views`` PASS

``make check-all`` ended in PASS.

The tile's ECO stopped once on DRT-1231 at ``alpha[23]$_DFF_P_/SI`` and its
router ended at 649 markers, as in clean_r7, and the top's ECO ran one round
with no DRT-1231 and ended at 0. The cause of the tile's 649 is in
tile_r2.rst.
