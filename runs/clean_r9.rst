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

This record is being written while the run goes on. The top's part is not
finished.

.. list-table::
   :header-rows: 1

   * - part
     - time
   * - tile, synthesis to its views
     - 1 h 45 min (the ECO with one DRT-1231 and its new session), beside a
       development ECO of the top at 4 threads
   * - tile, sign-off
     - 12 min
   * - top
     - running

Verdicts
========

.. code-block:: text

    SIGNOFF PASS ewu_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile's layout is the one that tile_r2's last development run gave (the
ECO's setup margin at 3 ps): the same cells changed, the same router passes,
the same sign-off figures, so the flow repeated exactly at 8 threads across
the two builds.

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
