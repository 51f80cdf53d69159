======================================
bench_r2: a testbench of the tile alone
======================================

In the tile's full sign-off run of tile_r1, the top-level testbench caught 30
of 30 drawn mutants in the tile but only 12 of 20 in its control logic, against
the bar of 14. All eight survivors hold a valid or a clock-gate enable at 1, or
drop a valid's reset:

.. code-block:: text

    rtl/tile/ewu_tile.v:137           x_register_valid stuck at 1
    rtl/tile/ewu_tile.v:138           '~rst' stuck at 1 in 'x_valid & ~rst'
    rtl/tile/ewu_tile.v:137           align_valid stuck at 1
    rtl/tile/ewu_tile.v:139           rst stuck at 0 in the logic of align_valid
    rtl/tile/ewu_fma.v:21             lane[0] stage2_valid stuck at 1
    rtl/tile/ewu_fma.v:21             lane[0] stage3_valid stuck at 1
    rtl/tile/ewu_fma.v:22             lane[0] stage2_valid stuck at 1 in the logic of stage3_valid
    rtl/tile/ewu_result_buffer.v:30   lane[1] write_valid stuck at 1 in entry 19's gate enable

None of them can change a port of the top. The top reads result slot 0 only in
the cycle after it loads, writes every buffer entry again after a core reset
before it reads it, and clears its X register two cycles before the tiles'
``rst`` rises, so no X overlaps a tile reset.

``tb/ewu_tile_tb.sv`` drives one tile and checks its ports in every cycle
against a small model of its pipeline, buffer, X path and chain: the four
feedthroughs, the chain output (valid in every cycle, index and maximum when
valid) and result slot 0, which must hold except two cycles after an X that no
``rst`` cleared. Blocks run in MUL mode with B = 1.0, so the expected codes are
the A elements. Its three runs are a sweep of resets of 1, 3 and 30 cycles at
every offset of a block's way through the tile, with blocks and X offered in
every reset cycle (``+test=reset_sweep``), and random traffic with random
resets in row 7 and in a middle row. The interface's tile section now states
the two rules that these checks rest on.

Results
=======

``signoff run signoff/ewu_tile.toml --only bench,mutants`` with the tile bench
as ``[[extra_bench]]``: bench 14 of 14 items, mutants 30 of 30 and 20 of 20 in
control logic. The sweep alone catches all eight survivors. Each check of the
bench was seen to fail, on the mutants by hand and on a copy of the tile with a
fault in each feedthrough. The full sign-off run of the tile's ECO layout
repeated the count.

Open
====

An extra bench does not count at a release. By the top-level testbench alone
the control count stays at 12 of 20 (60%), which the release bar of 70% does
not meet.
