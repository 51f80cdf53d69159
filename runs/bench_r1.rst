===================================
bench_r1: mutants of the first bench
===================================

The first complete bench (twelve runs, 9 s of simulation together) passed
on the RTL, and ``signoff run signoff/ewu_top.toml --only mutants`` caught
26 of 30 mutants over all modules and 18 of 20 in control logic. The
survivors over all modules were all in the FMA::

    survived rtl/tile/ewu_fma.v:246 u_tile_c0_r1.lane[0] ... stage1_far inverted
    survived rtl/tile/ewu_fma_lzc.v:21 u_tile_c0_r6.lane[1] ... leaves[74] stuck at 1
    survived rtl/tile/ewu_fma_increment.v:22 u_tile_c1_r0.lane[0] ... all_ones[44] inverted
    survived rtl/tile/ewu_fma_adder.v:35 u_tile_c1_r1.lane[0] ... propagate_here stuck at 1

The FMA's unit bench catches all four, but the vector sets never put the
patterns that reach them (near-path cancellation, a leading-zero count past
bit 24, a rounding carry through bit 9 of the low part, a saturated operand
times an E5M2 subnormal) into every element position. 24 blocks in 17 jobs
were added to the special set, each with one pattern in all 32 elements and
landing on an output tie or moving the shared exponent.

.. list-table::
   :header-rows: 1

   * - run
     - over all modules
     - control logic
     - simulation time of the twelve runs
   * - before
     - 26 of 30
     - 18 of 20
     - 9.1 s
   * - after
     - 30 of 30
     - 18 of 20
     - 6.6 s

Two control mutants still survive: the reset value of the FMA's fourth-stage
valid (``ewu_fma.v:22``), which enables the result buffer write, and the
reset of the requantizer's second-stage valid (``ewu_tile.v:139``), which
enables the result register. From reading the RTL, each can only write one
stale value after a reset, into a buffer entry that is written again before
it is read, or into a result register that the top does not capture without
its own valid. No run was made to confirm this, and no port shows the
difference in the runs, so both stay listed as weaknesses of the bench.
