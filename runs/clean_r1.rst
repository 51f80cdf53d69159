=============================================
clean_r1: make signoff from an empty build
=============================================

``make signoff`` ran from a clone of main with ``build/`` pointed at an empty
folder, at 8 threads in the flow and ``signoff run -j 8``. It was split by
level. The tile ran first, at commit 63dfb50, and stopped in its ECO stage:

.. code-block:: text

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
    'u_chain.chain_valid$_DFF_P_/QN' and net '_172_' at grid (39045, 57285):
    found route to 1 pins, expected 2

A setup margin of 3 ps in the tile's ECO made the resizer rebuffer a net whose
incremental global route it could not rebuild. The margin went back to the
flow's 0 ps (commit 92d87b3), and make went on in the same build folder from
the ECO stage, every earlier stage being up to date by content. The top then ran
from its synthesis at commit dcf508a. That make stopped after the top's route,
because the tile's sign-off failed on its record (new power and bench figures)
and the recipe let that end the run. The recipe was fixed to note each part's
status and to take ``SIGNOFF_RECORD=--record`` (commit b1dd558), and make went
on in the same build folder from the top's views stage, with both sign-off
runs recording their figures.

The tile
========

Every tile stage up to the ECO gave byte-identical reports to the tile of
tile_eco1 (the same ``route_global``, ``route``, ``final`` and ``eco_start``
lines), which shows that moving the repeated steps into the flow library
changed nothing. The ECO now repairs hold to 14 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - tile_eco1
     - clean_r1
   * - setup at SS (sign-off)
     - +0.085 ps
     - +0.93 ps
   * - hold at FF (sign-off)
     - +1.7 ps
     - +11.3 ps
   * - worst flat hold inside a tile, FF
     - -0.8 ps
     - +10.9 ps
   * - cell area
     - 3,201.3 um2
     - 3,248.1 um2
   * - power (own bench's workload)
     - 10.26 mW (top-level bench)
     - 10.93 mW (tile bench)

``signoff run signoff/ewu_tile.toml --record`` ended in SIGNOFF PASS, and
``--release`` on the same layout in SIGNOFF PASS (28 checks, record included).

The top
=======

Sign-off passed every check but ``clocks``, which found 97.1 ps of clock slew
at TT on ``scan_lockup_scan_out_9/CLK`` (2 of 4,667 pins over 60 ps). The
tree stage had added a leaf beside another far pin on the same net first, and
a new leaf drops the estimate of the net it joins, so the latch's slew read
low when its turn came. The own checks failed at SS:

.. code-block:: text

    FAIL core_clk insertion delay 619.6 ps is over 595 ps
    FAIL core_clk skew 117.8 ps is over 100 ps
    strip to row 0: strip mean 572.8 ps, row 0 mean 569.2 ps, difference 3.6 ps

The strip now meets row 0 within 3.6 ps at SS. The H-tree, however, ran about
30 ps later to rows 0 to 3 than to rows 4 to 7, and every row was 15 to 40 ps
later than in top_r4, with the same buffers in the same places. The extracted
capacitance of the trunk's nets had nearly doubled (``clock_trunk_3_net``
8.9 fF in top_r4, 15.9 fF here, at the same resistance), which is coupling to
the signal wires routed beside them in the column channel.

The tree stage now finds every far pin before it adds any leaf, and routes the
H-tree at double width and spacing (commit ccec636). The top was rebuilt from
its tree stage in clean_r2.

The other own checks passed on this build: floorplan and scan of both levels,
SLVT share (tile 3.5%, top 3.7%), flat timing in both modes at both corners
(worst hold inside a tile +10.9 ps and inside the top +8.9 ps at FF, worst
boundary setup +21.9 ps at SS on the chain hop from row 2 to row 1 of column
1), scan shift through all eleven chains, the four-state reset run and the
tile's utilization. ``make handoff`` wrote 27 views and ``make check-views``
passed in both modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - figure (top, sign-off)
     - top_r4
     - clean_r1
   * - setup at SS, hold at FF
     - +12.1 ps, +5.4 ps
     - +10.5 ps, +4.6 ps
   * - static drop
     - 6.45% (VSS)
     - 1.33% (9.3 mV, VSS)
   * - clock pin slew at TT
     - 70.0 ps
     - 97.1 ps (lockup latch)
   * - power
     - 176.8 mW
     - 188.2 mW (tiles at 10.93 mW)
   * - cell area of the top's own cells
     - 3,099.0 um2
     - 3,154.0 um2
   * - DRC, LVS
     - pass
     - pass (257 of 1,281 windows)

The tile's stages took 1 hour 45 minutes (synthesis to placement 3 minutes,
route 44, the ECO 44 with one DRT-1231 retry on ``alpha[23]``), and the top's
51 minutes (placement 2 minutes, tree 2, route 24, the ECO 22 with no
retry). The sign-off runs took 9 minutes (tile) and 45 minutes (top, of which
36 in DRC), and the own checks about 40 minutes beside the top's sign-off.
