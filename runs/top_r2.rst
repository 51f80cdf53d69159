=================================
top_r2: rebuilt top clock tree
=================================

Cause of the first tree's failure
=================================

In top_r1 the sinks were handed to the tree builder as a list of clock
roots below the strip tap (``CTS-0001 Running TritonCTS with user-specified
clock roots: clock_strip_tap_net ... u_xdispatch.g_entry[9].entry_clk``).
Each gated branch was then built and balanced on its own, no delay buffers
went in, and a gated strip register sat about ten buffers below row 0's
leaf. The strip's registers spread from 552 to 786 ps at SS.

Fix
===

``flow/ewu_top/cts.tcl`` now takes the tile clock pins off the clock net,
lets the tree builder build the strip and fabric trees through every clock
gate as in the tile (``CTS-0036 inserted 19 delay buffers``), and only then
inserts the scripted H-tree, so the trunk is not buffered again. The strip
tap is a twin of the node that feeds rows 0 to 3, one level above row 0's
leaf, because the strip's own tree is about 90 ps deeper than the tile's.
The first trunk repeater sits under the clock pin, and late leaf buffers are
raised one level. The run below was made with ``make ewu_top-cts`` at commit
079de59 and repeated the figures of the trial runs exactly.

.. list-table::
   :header-rows: 1

   * - figure
     - top_r1
     - top_r2
   * - strip mean insertion, SS / FF
     - 661.0 / 423.0 ps
     - 592.6 / 396.2 ps
   * - strip registers, SS
     - 552 to 786 ps
     - 550 to 645 ps
   * - tile clock pins, SS
     - 361 to 363 ps
     - 355 to 361 ps
   * - flat insertion at SS (project's check-clock)
     - not measured
     - 559.8 to 655.7 ps, skew 95.9 ps
   * - flat insertion at FF
     - not measured
     - 371.9 to 436.8 ps, skew 64.9 ps
   * - strip minus row 0, flat SS / FF
     - not measured
     - +1.1 / +2.0 ps
   * - setup WNS / TNS at SS after repair
     - aborted
     - -107.7 / -197.6 ps
   * - hold WNS at SS / FF
     - -122.2 / -110.5 ps
     - +10.8 / -0.5 ps

Remaining misses
================

The worst setup path runs from ``m_axis_tready`` into the enable of the
output head's clock gate. The gate's clock pin arrives at 399 ps, 234 ps
before the mean arrival that the port budget counts from, because its branch
carries 265 flops. Four more registers of the output FIFO miss by 11 to
45 ps. A load enable in place of the gate was tried at placement and was
worse, since ``tready`` then needs a buffer tree across 265 flops spread
along the strip's east end:

.. list-table::
   :header-rows: 1

   * - output head
     - WNS at SS, placed
     - WNS at SS, after the tree
   * - clock gate
     - +28.2 ps
     - -107.7 ps
   * - load enable
     - -30.9 ps
     - not run
   * - load enable, next values formed ahead of the port
     - -68.1 ps
     - not run

The gate was kept. The head has to be rebuilt so that ``tready`` moves only
a read pointer and a valid flag, with the data leaving through a mux whose
select is registered. Flat insertion at SS reaches 655.7 ps against 595 ps
(the strip's late tail and row 0's registers), one hold path misses by
0.5 ps at FF, and a few scan-enable pins are 2 to 4 ps over their slew
limit. The top was not routed.
