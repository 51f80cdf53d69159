========================================================
bench_r3: tile port monitors in the top-level testbench
========================================================

A release run counts only the bench that a design file names, and
``designs/ewu_tile.json`` names the top-level testbench. The tile testbench of
bench_r2 is an ``[[extra_bench]]``, so at a release the tile's control draw
falls back to what the top-level testbench catches. A run of the tile's
configuration without its ``[[extra_bench]]`` block repeated the figure of
bench_r2:

.. code-block:: text

    FAIL  mutants      1 of 2 items passed, 327 s
            fail control: 60 % (at least 70), 12 of 20 caught (0 others proved equivalent)

The eight survivors are those of bench_r2. No port of the top shows them,
because the top captures result slot 0 only in the cycle after a load.

Monitors
========

A monitor was bound to each of the sixteen tiles by hierarchical reference to
the pins of its instance (``dut.u_tile_c0_r0`` to ``dut.u_tile_c1_r7``). Each
one modelled its tile from the tile's own inputs: the block pipeline, the
20-entry buffer, the X path, the result register and the chain, with the lane
arithmetic (decode, FMA and requantizer) written from the Arithmetic section
of the specification. In every cycle it checked the four feedthroughs, the
chain output (valid in every cycle, index, maximum and NaN flag when valid)
and result slot 0, which must hold except after an x that no ``rst`` cleared
and must then load the modelled codes. The port timing that these checks rest
on was not written down, so the tile section of the interface specification
gained a subsection, Tile timing. The core reset run also got a sweep of 25
core resets, 0 to 24 cycles after the first handshake of a full stream.

All twelve runs passed with the monitors, the special set included, so the
arithmetic model agreed with the RTL on every block that they ran. Each check
was seen to fail on a fault in a copy of the RTL built beside the repository:

.. list-table::
   :header-rows: 1

   * - check
     - fault
     - first message
   * - result slot 0 holds
     - X register valid held at 1, requantizer valid held at 1, ``rst``
       dropped from the requantizer valid
     - ``result slot 0 is 7e7e, expected 0000``
   * - result slot 0 codes
     - code bit 0 set for an E2M1 code of 3
     - ``result slot 0 is 0002, expected 0003``
   * - chain valid
     - ``rst`` dropped from the chain valid
     - ``chain valid is 1, expected 0``
   * - chain index
     - index bit 0 flipped in row 7
     - ``chain index 1, expected 0``
   * - chain maximum
     - maximum bit 0 flipped for a maximum of 130 in rows 0 to 6
     - ``chain maximum 83 nan 0, expected 82 nan 0``
   * - feedthroughs
     - one bit of each of the four feedthroughs flipped
     - ``south_op_out is not north slots 1 to 7`` and the other three

Results
=======

.. list-table::
   :header-rows: 1

   * - run
     - bench
     - all modules
     - control logic
   * - tile without extra bench, bench as before
     - 14 of 14
     - 30 of 30
     - 12 of 20
   * - tile without extra bench, with monitors
     - 14 of 14
     - 30 of 30
     - 15 of 20
   * - top, with monitors
     - 16 of 16
     - error
     - error
   * - top, bench as before
     - 16 of 16
     - 30 of 30
     - 19 of 20

With the monitors the tile's draw lost survivors 92 (X register valid held at
1, caught by ``test=random,seed=3``), 98 (requantizer valid held at 1, the same
run) and 99 (``rst`` dropped from the requantizer valid, caught by
``test=both_resets,seed=11``). The core reset run caught 99 as well. The other
five cannot be seen at a tile port in the top. Survivor 96 needs ``x_valid``
and ``rst`` in one cycle, but the top loads its X valid and its ``rst``
register from the same synchronized reset at the same edge, so ``x_valid`` is 0
in every cycle in which ``rst`` is 1. Survivors 94, 103 and 108 hold an FMA
stage valid at 1, and 97 holds the write enable of entry 19. They write an
entry with the block that a ``rst`` aborted, or write an entry again with the
data that it already holds. After a core reset the top starts its write and
read indexes at 0 again, so every entry is written before an x or the chain
reads it.

What failed
===========

The monitors break the sign-off's rule that a bench does not reach inside the
design. The design check of both configurations failed on it, and the top's
mutant run could not build its bench, because the mutated copy of the top is
flattened and has no tile instance left to name:

.. code-block:: text

    FAIL  design       13 of 14 items passed, 16 s
            fail bench/inside: 176 places where the bench reaches inside the design: tb/ewu_tb.sv:158 dut.u_tile_c0_r0, ...
    ERROR mutants      0 of 1 items passed, 214 s
            error run: the bench does not build: %Error: tb/ewu_tb.sv:158:30: Can't find definition of 'u_tile_c0_r0' in dotted scope/variable: 'dut.u_tile_c0_r0'

The monitors and the reset sweep were therefore taken out again, and the
top-level testbench is as it was before this round. On it the top's own run
(design, bench and mutants) passed, with the survivor of earlier rounds, the
reset value of an FMA's fourth-stage valid:

.. code-block:: text

    PASS  mutants      2 of 2 items passed, 808 s
            note: survivor 99 (control): rtl/tile/ewu_fma.v:22: bit 0 of a constant inverted in 'if (rst) begin', in the logic of u_tile_c0_r2.lane[1].u_lane.u_fma.stage4_valid

The Tile timing subsection stays, because the model of the tile testbench
rests on the same timing.

Open
====

The tile's control count at a release stays at 12 of 20 against the bar of 14.
Three of the eight survivors can only be seen at the tile's pins, and five not
even there while the tile sits in the top. Only a bench of the tile's own,
named in its design file, can count them at a release. That bench would then
also have to carry the datapath mutants and the coverage that the top-level
testbench gives the tile now.

Gate-level simulation and coverage were not run with the monitors, and no
release run was made.
