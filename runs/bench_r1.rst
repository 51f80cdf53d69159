====================================
bench_r1: mutants of the first bench
====================================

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

The tile's own mutant run (``signoff run signoff/ewu_tile.toml --only mutants``),
which tests the tile where it stands in the top's bench, then drew five more
FMA mutants that survived::

    survived rtl/tile/ewu_fma_lzc.v:22 lane[0] ... node_count[294] stuck at 0
    survived rtl/tile/ewu_fma_booth_row.v:20 lane[1] ... partial[8].u_row.select_two stuck at 0 (pin A, bit 1 of 26)
    survived rtl/tile/ewu_fma_lzc.v:22 lane[0] ... leaves[63] inverted
    survived rtl/tile/ewu_fma.v:356 lane[1] ... stage2_total_plus_one[7] stuck at 0
    survived rtl/tile/ewu_fma.v:399 lane[1] ... kept_low, bit 2 of the constant 23 inverted

None of the sets put the pattern that each needs into an element. The Booth
mutant clears only the lowest bit of the doubled row, so it shows only for a
digit of +-2 in row 8, which a decoded subnormal multiplier gives, times an odd
multiplicand, which only alpha or a saturated operand gives. The two counter
mutants need a leading one at window bit 13, or at bit 33 with the anticipator
one bit high. The incremented sum must have its round bit in window bit 7, and
the ``kept_low`` mutant drops magnitude bit 28 from the sticky bit only at
normalization counts of 20 to 23, where the addend leads the sum.

Nine jobs with 13 blocks were added to the special set as a second table of
corners, built like the first. Each block was first run on one ``ewu_fma`` in
Verilator against a mutated copy of the RTL, and with the model's requantizer
it changes the output beat in all 32 element positions. The first Booth blocks
used multiplicands of 1.0 and 1.5, whose lowest bit is 0, and still survived
the tile run, because that copy had cleared the whole select instead of bit 1
of it. The special run now ends
at 12 µs of simulated time instead of 11 µs. The twelve runs took 13.6 s on a
loaded machine, where each of them took about twice its earlier wall time, so
that figure does not compare with the ones above.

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
   * - tile, before
     - 25 of 30
     - 12 of 20
     - 8.8 s
   * - tile, after
     - 30 of 30
     - 12 of 20
     - 13.6 s

Two control mutants still survive: the reset value of the FMA's fourth-stage
valid (``ewu_fma.v:22``), which enables the result buffer write, and the
reset of the requantizer's second-stage valid (``ewu_tile.v:139``), which
enables the result register. From reading the RTL, each can only write one
stale value after a reset, into a buffer entry that is written again before
it is read, or into a result register that the top does not capture without
its own valid. No run was made to confirm this, and no port shows the
difference in the runs, so both stay listed as weaknesses of the bench.

The tile run's control draw is still 12 of 20, below its bar of 14. Its eight
survivors hold a pipeline or X register valid of the tile at 1 or drop a
valid's reset, which is the same kind as the two above, and they were not
worked on in this round.
