====
Runs
====

Each row is one run of the flow that decided something. Setup figures are
at SS and hold figures at FF, both with 5% OCV and the specification's
uncertainty. Slack is in ps, area is standard-cell area in um2. A record of
each run is in the file named in the first column.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold WNS
     - overflow
     - DRC
     - cell area
   * - `tile_r1 <tile_r1.rst>`_
     - ewu_tile
     - placement
     - -0.7
     - -7.0
     - +6.1
     - 0
     - not run
     - 2969
   * - `tile_r1 <tile_r1.rst>`_
     - ewu_tile
     - route, extracted
     - -6.6
     - -106.1
     - +3.5
     - 0
     - 0 router markers
     - 3158
   * - `top_r1 <top_r1.rst>`_
     - ewu_top
     - placement
     - +28.2
     - 0
     - +9.9
     - not run
     - not run
     - 2016 own, 16 tiles
   * - `top_r1 <top_r1.rst>`_
     - ewu_top
     - clock tree (failed)
     - -206.7
     - -986.9
     - -122.2 (SS), -110.5
     - not run
     - not run
     - 2200 own
   * - `top_r2 <top_r2.rst>`_
     - ewu_top
     - clock tree, repaired
     - -107.7
     - -197.6
     - +10.8 (SS), -0.5
     - not run
     - not run
     - 2200 own
   * - `tile_eco1 <tile_eco1.rst>`_
     - ewu_tile
     - ECO, before detailed route (estimate)
     - +2.6
     - 0
     - +8.1
     - 0
     - stopped, DRT-1231
     - 3224

   * - `tile_eco1 <tile_eco1.rst>`_
     - ewu_tile
     - ECO, routed, extracted (sign-off)
     - +0.085
     - 0
     - +1.7
     - 0
     - 0 router markers, DRC pass
     - 3201
   * - `top_r3 <top_r3.rst>`_
     - ewu_top
     - clock tree, repaired
     - +4.6
     - 0
     - +10.0
     - not run
     - not run
     - 2200 own
   * - `top_r4 <top_r4.rst>`_
     - ewu_top
     - route, extracted
     - +6.1
     - 0
     - +0.5
     - 0
     - 0 router markers
     - not measured
   * - `top_r4 <top_r4.rst>`_
     - ewu_top
     - timing ECO (sign-off)
     - +12.2
     - 0
     - -2.7 (func), -12.9 (shift)
     - 0
     - 0 router markers, DRC pass
     - 3097 own
   * - `top_r4 <top_r4.rst>`_
     - ewu_top
     - hold ECO (flow figures)
     - +6.5
     - 0
     - +9.8
     - 0
     - 0 router markers
     - see runs/signoff.csv

   * - `top_r5 <top_r5.rst>`_
     - ewu_top
     - ECO, on the views of tile_eco1
     - +6.9 (sign-off)
     - 0
     - +6.1 (sign-off)
     - 0
     - 0 router markers
     - 91,672.6 with the tiles
   * - `clean_r1 <clean_r1.rst>`_
     - ewu_tile
     - ECO, from an empty build (sign-off)
     - +0.93
     - 0
     - +11.3
     - 0
     - 0 router markers, DRC pass
     - 3,248.1
   * - `clean_r1 <clean_r1.rst>`_
     - ewu_top
     - ECO, from an empty build (sign-off)
     - +10.5
     - 0
     - +4.6
     - 0
     - 0 router markers, DRC pass
     - 3,154.0 own
   * - `clean_r2 <clean_r2.rst>`_
     - ewu_top
     - ECO from the tree stage (stopped at 385 router markers)
     - not run
     - not run
     - not run
     - 0
     - 385 router markers
     - not measured
   * - `clean_r3 <clean_r3.rst>`_
     - ewu_top
     - route, extracted (H-tree rebuilt)
     - -1.0
     - -1.0
     - +10.0
     - 0
     - 0 router markers
     - 91,670.9 with the tiles
   * - `clean_r3 <clean_r3.rst>`_
     - ewu_top
     - ECO, whole top routed again (stopped before sign-off)
     - -57.7
     - -317.8
     - +5.9
     - 0
     - 0 router markers
     - 91,688.6 with the tiles
   * - `clean_r4 <clean_r4.rst>`_
     - ewu_top
     - route, extracted (a leaf for each tile)
     - +1.2
     - 0
     - +9.4
     - 0
     - 6 router markers (rect-only, M5)
     - 91,672.0 with the tiles
   * - `clean_r4 <clean_r4.rst>`_
     - ewu_top
     - ECO (sign-off)
     - -21.1
     - -92.5
     - +9.1
     - 0
     - 6 routing markers, 14 DRC markers
     - 91,691.3 with the tiles
   * - `clean_r5 <clean_r5.rst>`_
     - ewu_top
     - route, extracted (leaves' feeds at the default rule)
     - +2.3
     - 0
     - +10.0
     - 0
     - 0 router markers
     - 91,672.8 with the tiles
   * - `clean_r6 <clean_r6.rst>`_
     - ewu_top
     - route, extracted (H-tree rule at default width on M4 and M6)
     - +2.2
     - 0
     - +10.0
     - 0
     - 0 router markers
     - 91,672.8 with the tiles
   * - `clean_r6 <clean_r6.rst>`_
     - ewu_top
     - ECO, first round
     - +6.9
     - 0
     - +9.4
     - 0
     - 0 router markers
     - 91,690.3 with the tiles
   * - `clean_r6 <clean_r6.rst>`_
     - ewu_top
     - ECO, second round (sign-off: OPEN, one slew pin)
     - +16.0
     - 0
     - +9.6
     - 0
     - 0 router markers, DRC pass
     - 3,157.8 own
   * - `top_r7 <top_r7.rst>`_
     - ewu_top
     - route, extracted (slew repaired 25% under the limit)
     - +4.8
     - 0
     - +1.2
     - 0
     - 0 router markers
     - 91,694.3 with the tiles
   * - `top_r7 <top_r7.rst>`_
     - ewu_top
     - ECO (sign-off: one clock pin at 60.6 ps at TT)
     - +16.9
     - 0
     - +7.3
     - 0
     - 0 router markers, DRC pass
     - 91,711.6 with the tiles
   * - `top_r7 <top_r7.rst>`_
     - ewu_top
     - ECO with far leaves (withdrawn)
     - -67.9
     - -1057.6
     - -12.7
     - 0
     - 390 router markers
     - 91,715.1 with the tiles
   * - `clean_r7 <clean_r7.rst>`_
     - ewu_tile
     - ECO (sign-off: PASS)
     - +0.93
     - 0
     - +11.3
     - 0
     - DRC pass
     - 3,248.1
   * - `clean_r7 <clean_r7.rst>`_
     - ewu_top
     - route, extracted
     - +6.6
     - 0
     - +1.6
     - 0
     - 0 router markers
     - 91,696.2 with the tiles
   * - `clean_r7 <clean_r7.rst>`_
     - ewu_top
     - first ECO (sign-off: one routing spacing fault)
     - +15.7
     - 0
     - +7.8
     - 0
     - 0 router markers, 1 sign-off routing marker
     - 3,176.2 own
   * - `clean_r7 <clean_r7.rst>`_
     - ewu_top
     - ECO (sign-off: PASS)
     - +16.1
     - 0
     - +7.8
     - 0
     - 0 router markers, DRC pass
     - 3,176.2 own
   * - `clean_r8 <clean_r8.rst>`_
     - ewu_tile
     - ECO (sign-off and release: PASS)
     - +0.93
     - 0
     - +11.3
     - 0
     - DRC pass
     - 3,248.1
   * - `clean_r8 <clean_r8.rst>`_
     - ewu_top
     - ECO (sign-off and release: PASS)
     - +16.1
     - 0
     - +7.8
     - 0
     - 0 router markers, DRC pass
     - 3,176.2 own
   * - `tile_r2 <tile_r2.rst>`_
     - ewu_tile
     - route, extracted
     - -3.9
     - -5.8
     - +10.4
     - 0
     - 0 router markers
     - 3,335.2
   * - `tile_r2 <tile_r2.rst>`_
     - ewu_tile
     - ECO (sign-off timing: port skew 50.1 ps over 50)
     - +0.57
     - 0
     - +14.7
     - 0
     - 0 router markers
     - 3,313.6
   * - `tile_r2 <tile_r2.rst>`_
     - ewu_tile
     - ECO, lockups a level up (sign-off timing: setup -1.8)
     - -1.8
     - -4.5
     - +13.8
     - 0
     - 0 router markers after a retry in a new session
     - 3,314.4
   * - `tile_r2 <tile_r2.rst>`_
     - ewu_tile
     - ECO, setup margin 3 ps (sign-off timing: PASS)
     - +0.075
     - 0
     - +13.8
     - 0
     - 0 router markers after a retry in a new session
     - not read
   * - `top_r8 <top_r8.rst>`_
     - ewu_top
     - route, extracted
     - +10.1
     - 0
     - +0.8
     - 0
     - 0 router markers
     - not read
   * - `top_r8 <top_r8.rst>`_
     - ewu_top
     - ECO at 4 threads, retry in a new session after DRT-1231
     - +12.1
     - 0
     - +9.3
     - 0
     - 0 router markers
     - not read
   * - `clean_r9 <clean_r9.rst>`_
     - ewu_tile
     - ECO (sign-off and release: PASS)
     - +0.075
     - 0
     - +13.8
     - 0
     - 0 router markers, DRC pass
     - 3,314.4
   * - `clean_r9 <clean_r9.rst>`_
     - ewu_top
     - ECO (sign-off: PASS)
     - +7.8
     - 0
     - +7.8
     - 0
     - 0 router markers, DRC pass
     - 3,160.4 own
   * - `top_r9 <top_r9.rst>`_
     - ewu_top
     - ECO at 4 threads, strip tap judged by the total skew (sign-off: PASS)
     - +11.9
     - 0
     - +8.2
     - 0
     - 0 router markers, DRC pass
     - 3,160.7 own
   * - `clean_r10 <clean_r10.rst>`_
     - ewu_tile
     - ECO, frozen outline held by the flow (sign-off and release: PASS)
     - +0.075
     - 0
     - +13.8
     - 0
     - 0 router markers, DRC pass
     - 3,314.4
   * - `clean_r10 <clean_r10.rst>`_
     - ewu_top
     - ECO, with the pending START in the fabric control (sign-off: PASS)
     - +32.9
     - 0
     - +1.0
     - 0
     - 0 router markers, DRC pass
     - 3,177.6 own

The bench runs that decided something are recorded in `bench_r1.rst
<bench_r1.rst>`_, `bench_r2.rst <bench_r2.rst>`_, `bench_r3.rst
<bench_r3.rst>`_ (tile ports checked from the top-level testbench, refused by
sign-off) and `bench_r4.rst <bench_r4.rst>`_ (the tile's own testbench as its
sign-off bench), `bench_r5.rst <bench_r5.rst>`_ (every NaN that reaches the
requantizer is 0x7FC00000) and `bench_r6.rst <bench_r6.rst>`_ (a START
handshaked as the core leaves reset, with the RTL change after freeze). The proofs of the FMA's anticipator bound, its zero
total with the +1 and its NaN encoding are recorded in `prove_lza.rst
<prove_lza.rst>`_.
