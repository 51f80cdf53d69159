=====================================================
bench_r5: every NaN that reaches the requantizer
=====================================================

The requantizer (``ewu_requant``) tells NaN from Inf by the exponent field
and bit 22 alone, and so do the result buffer's chain flag and the lane's
``fma_nan``. This is enough because the FMA packs every NaN result as
0x7FC00000 and the element decoder returns the same value for every NaN
element and for scale 0xFF. Until this run that rested on reading the RTL.

Check
=====

The tile unit bench (tests/unit/tile/tb_tile.v) now checks two points in
every lane of its column of eight tiles, on every falling edge of the clock:

.. list-table::
   :header-rows: 1

   * - point
     - when
     - claim
   * - FMA output (``u_lane.fma_result``)
     - ``fma_valid``, which writes the result buffer
     - a NaN is 0x7FC00000
   * - requantizer input (``u_requant.result``)
     - ``align_valid``, which loads the requantizer
     - a NaN is 0x7FC00000

Both points count the NaNs that they see, and the run fails if either count
is zero. Results that are not valid never reach the buffer, so they are not
checked.

tests/unit/tile/gen_vectors.py adds eight jobs that reach NaN by every route
that the tile has:

.. list-table::
   :header-rows: 1

   * - job
     - alpha
     - NaN from
   * - a×b, E5M2
     - any
     - Inf × 0 in each of the 16 slots in turn, scale 0xFF on a and on b, and
       blocks mixed from zeros, Infs, every E5M2 NaN code and finite elements
   * - α·a+b, E5M2
     - +Inf
     - Inf × 0 and Inf − Inf in alternate slots, and mixed blocks
   * - α·a+b, E5M2
     - 1.5
     - Inf − Inf through the product, and mixed blocks
   * - α·a+b, E5M2
     - 0
     - 0 × Inf, and mixed blocks
   * - α·a+b, E4M3
     - 0x7F800001, 0xFFBFFFFF, 0x7FFFFFFF, 0xFFC00001
     - a NaN alpha with a payload, in every element

The decoder returns only 0x7FC00000, so alpha is the one FMA operand that
can carry another payload into the tile. The jobs that were there before
already held NaN elements, scale 0xFF and an alpha of 0x7FC00000.

Results
=======

``tests/unit/tile/run.sh``, the same command that ``make ci`` runs:

.. code-block:: text

    tile vectors: 42 jobs, 2083 blocks in .../build/tile/bench/vectors
    tile: 1587 NaN results left the FMAs and 1575 entered the requantizers
    tile: 4166 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - vectors
     - jobs
     - blocks
     - NaN at the FMA outputs
     - NaN at the requantizers
     - checks passed
     - run time
   * - before
     - 34
     - 1,987
     - 1,049
     - 1,045
     - 3,974
     - 36 s
   * - after
     - 42
     - 2,083
     - 1,587
     - 1,575
     - 4,166
     - 40 s

The "before" row is the new testbench on the earlier vectors. The run time is
the whole script, mostly the Verilator build, and the simulation itself takes
0.22 s. The FMA outputs count 12 more NaNs than the requantizers, because the
junk blocks sent before each reset write the buffer and are never read.

Planted NaN
===========

``tests/unit/tile/run.sh --nan-fault`` builds the same testbench and runs it
with ``+nan_fault``. The testbench then forces 0x7FA00000, a NaN with bit 22
clear, onto the FMA output of row 0 lane 0 for the first job with a NaN
alpha, and releases it after that job. The option passes only when the
testbench fails and both checks report the planted value:

.. code-block:: text

    tile: MISMATCH cycle 2806: FMA NaN not canonical
    tile:   row 0 lane 0 FMA result 7fa00000
    tile: MISMATCH cycle 2815: requantizer NaN not canonical
    tile:   row 0 lane 0 requantizer input 7fa00000
    tile: 4166 passed, 6 failed
    tile nan-fault: PASS, both NaN checks failed on the planted NaN

In that job every lane returns NaN, so the block's X is 0xFF and the codes are
zero either way. Only the two NaN checks see the fault.

Other NaN encodings
===================

The requantizer was run once on a hand-written vector file of NaNs in other
encodings, in every output format and with X of 0x00, 0x7F, 0x86, 0xFE and
0xFF (150 vectors, all as expected). The file is not part of the repository,
and the requantizer bench is unchanged, because no such value reaches the
requantizer.

.. list-table::
   :header-rows: 1

   * - input
     - code
   * - NaN with bit 22 set, any sign and payload (0x7FC00001, 0xFFC00000,
       0x7FFFFFFF)
     - 0, as for 0x7FC00000
   * - NaN with bit 22 clear (0x7F800001, 0x7FA00000, 0xFFBFFFFF)
     - read as Inf, so the largest code with the sign, or 0 when X is 0xFF

The FMA unit bench compares every result bit for bit with the reference model,
whose only NaN is 0x7FC00000. Its 316,533 vectors give 7,169 NaN results,
among them 2,315 vectors with a NaN operand other than 0x7FC00000, and 91
Inf × 0 and 32 Inf − Inf vectors without a NaN operand. It passed unchanged
(316,533 passed, 0 failed).

Not checked
===========

At the FMA output the claim is also proved, on the whole FMA
(prove_lza.rst, canonical NaN). The path through the result buffer to the
requantizer rests on simulation of these vectors. The top-level testbench and
the sign-off bench were not rerun, because neither changed. ``--nan-fault`` is
not part of ``make ci``.
