===========================================
bench_r4: the tile testbench as its bench
===========================================

A release counts only the bench that the design file names, and
``designs/ewu_tile.json`` named the top-level testbench, which tests the tile
where it stands in the top. By that bench alone the tile's control draw stayed
at 12 of 20 against the bar of 14 (bench_r3). The tile testbench of bench_r2
caught the other eight, but only as an ``[[extra_bench]]``. Port monitors
inside the top were refused by the design check.

Fix
===

``tb/ewu_tile_tb.sv`` now drives one tile with any operand data, format, mode
and alpha, and checks every port in every cycle against a model written from
the tile section of the Lachute-EWU interface specification (Tile ports and
Tile timing). The lane arithmetic (decode, FMA, requantizer) is in
``tb/ewu_tile_tb_arith.sv``, written from the Arithmetic section of the
Lachute-EWU specification and the reference model. It was first compared with
``model/ewu_model.py`` on 200,000 random operand sets, with alpha, scales and
X of every kind, and agreed on every one. That comparison was run once beside
the repository and is not part of it.

In every cycle the testbench checks the four feedthroughs, the valid bit of
``north_max_out`` (and its index, maximum and NaN flag while it is valid), and
result slot 0, which must hold except in the load after an x that no ``rst``
cleared, and must then carry the modelled codes. A load whose ``out_fmt``
changed between the x cycle and the next is undefined, so its value is learned
instead. Every setting is taken from the cycle of its block, so the traffic
changes them from cycle to cycle.

.. list-table::
   :header-rows: 1

   * - run
     - content
   * - ``test=workload``
     - the workload set, each block as 16 pairs of elements at one pair a cycle,
       each read back with the block's X from the reference output; the codes
       are compared with the reference output beat and the block maximum from
       the chain with its X
   * - ``test=special``, ``test=special +row=3``
     - the special set in row 7 and in a middle row, where each pair extends the
       chain output of the pair before it through the same tile
   * - ``test=cases +row=5``
     - the formats, random and chain sets in a middle row
   * - ``test=traffic``, ``test=special_traffic``
     - 12,000 cycles of random blocks, x and chain inputs in row 7 and in middle
       rows, arbitrary X, cancelling AXPY pairs, and resets of 1 to 32 cycles;
       the special runs draw elements, scales and alpha mostly from NaN, Inf,
       zeros, the largest and smallest values and the extreme scales
   * - ``test=reset_sweep``, ``test=reset_sweep +row=1``
     - ``rst`` of 1, 3 and 32 cycles from cycle ``n`` to ``n+8`` of a block and
       from ``m-1`` to ``m+3`` of an x and a chain input, with blocks, x and
       chain inputs offered in every reset cycle

``designs/ewu_tile.json`` names this testbench as the tile's bench, with no
``instance``, so the tile stands once as ``dut``. The top-level testbench runs
as the tile's ``[[extra_bench]]`` and tests all sixteen tiles in the top, as
before.

Results
=======

The tile's run after the change:

.. code-block:: text

    PASS  design       14 of 14 items passed, 12 s
    PASS  bench        12 of 12 items passed, 378 s
    PASS  coverage     3 of 3 items passed, 378 s
            note: lines: 100.0% by the design's own bench alone, which is what binds at a release
            note: branches: 100.0% by the design's own bench alone, which is what binds at a release
    PASS  mutants      2 of 2 items passed, 421 s
            note: all: 100.0% by the design's own bench alone, which is what binds at a release
            note: control: 100.0% by the design's own bench alone, which is what binds at a release

.. list-table::
   :header-rows: 1

   * - figure
     - before, top-level bench alone
     - before, with the extra bench
     - after, tile bench alone
     - after, with the extra bench
   * - bench items
     - 14 of 14
     - 14 of 14
     - 12 of 12
     - 12 of 12
   * - lines
     - 100% (234 of 234)
     - 100% (234 of 234)
     - 100% (223 of 223)
     - 100% (223 of 223)
   * - branches
     - 99.2% (127 of 128)
     - 99.2% (127 of 128)
     - 100% (124 of 124)
     - 100% (124 of 124)
   * - mutants, all modules
     - 30 of 30
     - 30 of 30
     - 30 of 30
     - 30 of 30
   * - mutants, control logic
     - 12 of 20
     - 20 of 20
     - 20 of 20
     - 20 of 20
   * - simulation time of the bench
     - 6.9 s
     -
     - 1.4 s
     -

The line and branch counts fell because ``rtl/lib/ewu_sync.v`` and
``rtl/lib/ewu_reset_sync.v``, which the tile's file list names, are not
instantiated by the tile, and only the top elaborates them. One mutant of the
draw (an adder's group propagate) is proved equivalent, as before. Of the
other 50, the result slot check caught 34, the chain maximum and NaN check 13,
the chain valid check 2 (``operand_valid`` stuck at 0, ``~rst`` inverted in
its logic) and the chain index check 1 (``chain_end`` stuck at 1 in the index
multiplexer).

The checks that no mutant reaches were each seen to fail on a bad input. The
feedthrough faults were in a copy of the RTL in the build folder, and the bad
case sets were copies of the special set with one output code changed, the X
of an all-zero block changed (its codes do not depend on X) and one job
enlarged past the testbench's arrays:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - first message
   * - ``south_op_out``
     - bit 223 flipped with ``north_op_in[0]``
     - ``south_op_out is not north slots 1 to 7``
   * - ``south_bc_out``
     - bit 40 flipped with ``blk_valid``
     - ``south_bc_out is not north_bc_in``
   * - ``north_res_out`` slots 1 to 7
     - bit 16 flipped with ``south_res_in[1]``
     - ``north result slots 1 to 7 are not south_res_in``
   * - ``north_scan_ret_out``
     - bit 0 flipped with ``blk_valid``
     - ``north_scan_ret_out is not south_scan_ret_in``
   * - reference codes
     - one code of the special set changed
     - ``result slot 0 is 0000, the reference model gives 0001``
   * - reference X
     - X of special block 4 set to 5
     - ``block 4 of special: X 0 from the chain, the reference model gives 5``
   * - case set size
     - a job of 2304 blocks
     - ``case set larger than the testbench holds``
   * - checks that did not run
     - ``+cycles=0``
     - ``some checks did not run``
   * - watchdog
     - ``+cycles=90000``
     - ``watchdog: the test ran past its step limit``
   * - test name
     - ``+test=bogus``
     - ``unknown test bogus``

Commands
========

.. code-block:: text

    signoff run signoff/ewu_tile.toml --only design,bench,coverage,mutants --out build/signoff/tilebench_before -j 4
    signoff run signoff/ewu_tile.toml --only design,bench,coverage,mutants --out build/signoff/tilebench_2 -j 4
    signoff run signoff/ewu_top.toml --only design,bench --out build/signoff/tilebench_top -j 4
    signoff run signoff/ewu_tile.toml --only gatesim --out build/signoff/tilebench_gates -j 4
    signoff run signoff/ewu_tile.toml --only design,bench --out build/signoff/tilebench_final -j 4

The top passed design (14 of 14) and bench (16 of 16). The last tile run
repeated design and bench after an unused declaration was removed from the
testbench. The tile's gate-level
simulation passed all 20 items, every run on the synthesized and on the final
netlist from three random starts and from all ones. A copy of the tile's
configuration without the ``[[extra_bench]]`` block, run with
``--only bench,coverage,mutants``, gave the same figures as the notes above.

What was not run
================

``signoff run --release`` does not accept ``--only`` (``SIGNOFF ERROR: a
release runs every check: drop --only``), and a whole release run was not
made. The release figures above are the run's own notes and the run without
the extra bench.

The testbench leaves some things unchecked. ``south_scan_out`` is tied low in
the RTL and becomes a scan chain output in the netlist, so it is not compared.
``scan_en`` stays 0, ``out_fmt`` 3 and buffer indexes 20 to 31 are never
driven, because the top never drives them. The fields of ``north_max_out``
are not compared while its valid bit is 0, as the interface specification
leaves them undefined. A mutant that changes only those fields would survive.
None of the present draw does that.

The tile's run no longer prints the figures ``bench_elements_per_ns`` and
``bench_latency_cycles``, which came from the top-level testbench. The tile's
rows for them in ``runs/signoff.csv`` no longer have a source. The tile's
power is now taken from ``test=workload`` of this testbench, so its figure will
move at the next whole run and must be recorded again.
