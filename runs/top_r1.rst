========================================
top_r1: top placement and its clock tree
========================================

The top was synthesized with the tiles as black boxes from the views of the
tile after its clock tree, floorplanned at 200.880 x 602.370 um with the
sixteen tiles in two columns of eight, and placed with repair at SS and FF,
with the flow of commit 348e757.

Placement
=========

The top's own logic is 12,181 cells and 2,016 um2 after synthesis. Placement
closed at SS with 28.2 ps to spare and at FF with 9.9 ps of hold. The
picture (``ewu_top_place.png``) shows the strip full at its east end, where
the output FIFO and packer sit, and part of that logic placed in the first
two row channels on the east side. The channels carry the column wires on
M5 only, so this costs no crossing tracks, but the strip is tight.

Clock tree
==========

The scripted trunk feeds a tap near row 0 for the strip and the tile clock
pins. The tree builder then built each gated branch of the strip (launch,
capture, output FIFO entries, X FIFO entries, skids) as a tree of its own
below the tap, and nothing balanced them against the tile pins::

     712.22 source latency col0_bc_in[32]$_DFF_P_/CLK ^
    -338.26 target latency u_tile_c1_r4/core_clk ^
    --------------
     380.01 setup skew

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (SS)
     - hold WNS (SS / FF)
     - strip insertion SS / FF
   * - placement
     - +28.2
     - +37.2 / +9.9
     - ideal
   * - clock tree
     - -206.7
     - -122.2 / -110.5
     - 661 / 423 ps

Hold repair then ran out of buffers (RSZ-0060), so the run was stopped
there. The strip's gated branches need to be built first and the tile pins'
leaves delayed to match them, taking the tiles' own insertion from their
timing views into account. Routing and sign-off of the top were not run.
