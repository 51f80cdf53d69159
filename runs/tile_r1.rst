====================================
tile_r1: first full pass of the tile
====================================

The tile was synthesized, placed, clock-treed, routed and streamed to GDS
with the flow of commit 348e757 (the placement figures were repeated after
that commit's clean-up and came out the same). OpenROAD ran at 8 threads.

Synthesis and lane count
========================

Yosys mapped the tile to 21,121 cells and 2,710 um2, of which 2,621 flops
take 764 um2. One lane costs about 10,000 cells, so LANES = 2 is nearest the
planned 24,000 cells and keeps one block a cycle. The outline is
90.288 x 61.020 um (1.48:1), which puts the synthesized area at 52.0% of the
core.

Placement and routing
=====================

Scan swap, port buffers and taps take utilization to 58%, placement leaves
57.0% and the clock tree 60.5%. Global routing ended with no overflow, and
detailed routing went from 10,210 markers after the first pass to 0::

    [INFO DRT-0199]   Number of violations = 10210.
    [INFO DRT-0199]   Number of violations = 2188.
    [INFO DRT-0199]   Number of violations = 1845.
    [INFO DRT-0199]   Number of violations = 14.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (SS)
     - TNS (SS)
     - hold WNS (FF)
     - insertion SS / FF
     - SLVT
   * - placement
     - -0.7
     - -7.0
     - +6.1
     - ideal
     - 3.8%
   * - clock tree
     - -0.4
     - -1.5
     - +6.0
     - 232 / 136 ps
     - 3.6%
   * - route, extracted
     - -6.6
     - -106.1
     - +3.5
     - 224 / 133 ps
     - 2.7%

Cause of the remaining miss
===========================

Every failing path is a feedthrough. The operand and broadcast inputs and
the result return cross the tile through two buffers, and the pair needs
about 76 to 82 ps against the crossing budget of 75 ps::

    705.0  947.7 v input external delay
     33.7  982.7 v port_in_north_op_in_165/Y (BUFx4_ASAP7_75t_SL)
     46.1 1028.9 v port_out_south_op_out_133/Y (BUFx6f_ASAP7_75t_SL)

The first buffer drives the whole 61 um of M5 down the tile (14.8 fF). A
single stronger buffer at the north pin, or a repeater placed at the middle
of the wire, is the next thing to try, as a scripted ECO on the routed
database. Hold at FF is 3.5 ps, short of the 6 ps that the tile keeps for
flat timing.

Not checked
===========

The tile's insertion (224 ps at SS) is over the architecture's share of
150 ps; the sum with the top still has to stay under 595 ps. No sign-off run,
IR drop, DRC or LVS was run on this database.
